// ============================================================================
// splicer_tb.sv : self-checking top-level testbench of the splicer
// ============================================================================

module splicer_tb;

  import splicer_tb_pkg::*;
  import slice_codec_pkg::*;

  // Ports fall quiet 5 clk cycles after a core reset and 2 clk_axi cycles after an AXI reset
  // is asserted. One more cycle allows for the way the bench counts edges.
  localparam int CORE_GRACE   = 6;
  localparam int AXI_GRACE    = 5;
  localparam int AXI_RELEASE  = 3;
  localparam int CLEAR_CYCLES = 128;
  localparam int CLEAR_LIMIT  = 200;
  localparam int RESET_CYCLES = 16;

  // A status read may be 16 cycles old, and a core reset release reaches the top logic at edge 4
  localparam int LOST_CHECK_TIME = 4200;
  localparam int LOST_LATE       = 24;

  localparam logic [11:0] UNMAPPED [7] = '{12'h02C, 12'h03C, 12'h070, 12'h0FC, 12'h10C, 12'h400, 12'hFFC};

  // ==========================================================================
  // Clock, resets and ports
  // ==========================================================================

  real         period_ns  = 0.714;
  logic        clk        = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        axi_rst_n  = 1'b0;
  logic        scan_en    = 1'b0;
  logic        test_mode  = 1'b0;
  logic [53:0] scan_in    = '0;
  logic [53:0] scan_out;
  logic        axi_phase;

  logic [79:0] vin_data  [INPUTS];
  logic        vin_valid [INPUTS];
  logic        vin_sof   [INPUTS];
  logic        vin_ready [INPUTS];
  logic [79:0] vout_data  [OUTPUTS];
  logic        vout_valid [OUTPUTS];
  logic        vout_sof   [OUTPUTS];
  logic        vout_ready [OUTPUTS];

  logic [11:0] awaddr;
  logic        awvalid;
  logic        awready;
  logic [31:0] wdata;
  logic [3:0]  wstrb;
  logic        wvalid;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        bready;
  logic [11:0] araddr;
  logic        arvalid;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        rready;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  splicer dut (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .axi_rst_n     (axi_rst_n),
    .vin0_data     (vin_data[0]),
    .vin0_valid    (vin_valid[0]),
    .vin0_sof      (vin_sof[0]),
    .vin0_ready    (vin_ready[0]),
    .vin1_data     (vin_data[1]),
    .vin1_valid    (vin_valid[1]),
    .vin1_sof      (vin_sof[1]),
    .vin1_ready    (vin_ready[1]),
    .vin2_data     (vin_data[2]),
    .vin2_valid    (vin_valid[2]),
    .vin2_sof      (vin_sof[2]),
    .vin2_ready    (vin_ready[2]),
    .vin3_data     (vin_data[3]),
    .vin3_valid    (vin_valid[3]),
    .vin3_sof      (vin_sof[3]),
    .vin3_ready    (vin_ready[3]),
    .vout0_data    (vout_data[0]),
    .vout0_valid   (vout_valid[0]),
    .vout0_sof     (vout_sof[0]),
    .vout0_ready   (vout_ready[0]),
    .vout1_data    (vout_data[1]),
    .vout1_valid   (vout_valid[1]),
    .vout1_sof     (vout_sof[1]),
    .vout1_ready   (vout_ready[1]),
    .vout2_data    (vout_data[2]),
    .vout2_valid   (vout_valid[2]),
    .vout2_sof     (vout_sof[2]),
    .vout2_ready   (vout_ready[2]),
    .vout3_data    (vout_data[3]),
    .vout3_valid   (vout_valid[3]),
    .vout3_sof     (vout_sof[3]),
    .vout3_ready   (vout_ready[3]),
    .s_axi_awaddr  (awaddr),
    .s_axi_awvalid (awvalid),
    .s_axi_awready (awready),
    .s_axi_wdata   (wdata),
    .s_axi_wstrb   (wstrb),
    .s_axi_wvalid  (wvalid),
    .s_axi_wready  (wready),
    .s_axi_bresp   (bresp),
    .s_axi_bvalid  (bvalid),
    .s_axi_bready  (bready),
    .s_axi_araddr  (araddr),
    .s_axi_arvalid (arvalid),
    .s_axi_arready (arready),
    .s_axi_rdata   (rdata),
    .s_axi_rresp   (rresp),
    .s_axi_rvalid  (rvalid),
    .s_axi_rready  (rready),
    .axi_phase     (axi_phase),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Bench components
  // ==========================================================================

  axi_lite_master u_axi (
    .clk       (clk),
    .axi_phase (axi_phase),
    .awaddr    (awaddr),
    .awvalid   (awvalid),
    .awready   (awready),
    .wdata     (wdata),
    .wstrb     (wstrb),
    .wvalid    (wvalid),
    .wready    (wready),
    .bresp     (bresp),
    .bvalid    (bvalid),
    .bready    (bready),
    .araddr    (araddr),
    .arvalid   (arvalid),
    .arready   (arready),
    .rdata     (rdata),
    .rresp     (rresp),
    .rvalid    (rvalid),
    .rready    (rready)
  );

  // The ports and unknown values are judged from the cycle in which the power-up reset has
  // reached every flop, through the reset and its release.
  logic ports_armed = 1'b0;
  logic axi_armed   = 1'b0;
  logic axi_quiet   = 1'b0;

  axi_lite_monitor u_axi_monitor (
    .clk       (clk),
    .axi_phase (axi_phase),
    .armed     (axi_armed),
    .in_reset  (axi_quiet),
    .awvalid   (awvalid),
    .awready   (awready),
    .wvalid    (wvalid),
    .wready    (wready),
    .bresp     (bresp),
    .bvalid    (bvalid),
    .bready    (bready),
    .arvalid   (arvalid),
    .arready   (arready),
    .rdata     (rdata),
    .rresp     (rresp),
    .rvalid    (rvalid),
    .rready    (rready)
  );

  for (genvar i = 0; i < INPUTS; i++) begin : g_input
    video_source #(.INDEX(i)) u_source (
      .clk   (clk),
      .data  (vin_data[i]),
      .valid (vin_valid[i]),
      .sof   (vin_sof[i]),
      .ready (vin_ready[i])
    );
  end

  for (genvar o = 0; o < OUTPUTS; o++) begin : g_output
    video_sink #(.INDEX(o)) u_sink (
      .clk   (clk),
      .data  (vout_data[o]),
      .valid (vout_valid[o]),
      .sof   (vout_sof[o]),
      .ready (vout_ready[o])
    );
  end

  // ==========================================================================
  // Cycle count and watchdog
  // ==========================================================================

  longint watchdog = 400000;

  always @(negedge clk) begin
    cycle++;
    if (cycle >= watchdog) begin
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog));
      report();
    end
  end

  function automatic void report();
    for (int o = 0; o < OUTPUTS; o++) begin
      note($sformatf("output %0d: %0d frames, %0d rows, %0d beats, %0d grey window slices, %0d instance changes",
                     o, output_frames[o], output_rows[o], output_beats[o], output_grey[o], output_resyncs[o]));
    end
    note($sformatf("input slices up to %0d cycles long, started up to %0d cycles apart", enc_slice_span,
                   enc_slice_cycles));
    note($sformatf("output slices of a row up to %0d cycles apart with ready high (limit %0d for one slice)",
                   dec_slice_cycles, slice_limit));
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, first: %s", error_count, first_error);
    end
    $finish;
  endfunction

  // ==========================================================================
  // Ports in reset
  // ==========================================================================

  longint core_asserted = 0;
  longint axi_asserted  = 0;
  longint axi_released  = 0;
  longint both_asserted = 0;
  logic   phase_before  = 1'b0;

  always @(posedge clk) begin
    if (!core_rst_n && !axi_rst_n) begin
      both_asserted = cycle;
    end
    axi_quiet = (!axi_rst_n && cycle - axi_asserted >= AXI_GRACE) ||
                (axi_rst_n && cycle - axi_released < AXI_RELEASE);

    if (axi_armed) begin
      for (int p = 0; p < 4; p++) begin
        assert ($isunknown({vin_ready[p], vout_valid[p]}) == 0)
          else fail($sformatf("ready of input %0d or valid of output %0d unknown", p, p));
        if (vout_valid[p] === 1'b1) begin
          assert ($isunknown(vout_sof[p]) == 0)
            else fail($sformatf("sof of output %0d unknown while valid", p));
        end
      end

      // The divided clock keeps its phase unless both resets are asserted
      assert ($isunknown(axi_phase) == 0)
        else fail("axi_phase unknown");
      if (cycle - both_asserted > 8) begin
        assert (axi_phase !== phase_before)
          else fail("axi_phase did not toggle");
      end
    end

    if (ports_armed) begin
      // Nothing is taken or offered while the core is in reset or clearing the store
      if (!core_rst_n && cycle - core_asserted >= CORE_GRACE) begin
        for (int p = 0; p < 4; p++) begin
          assert (vin_ready[p] !== 1'b1)
            else fail($sformatf("input %0d ready while the core is in reset", p));
          assert (vout_valid[p] !== 1'b1)
            else fail($sformatf("output %0d valid while the core is in reset", p));
        end
      end
      if (core_rst_n && cycle - core_release < CLEAR_CYCLES) begin
        for (int p = 0; p < 4; p++) begin
          assert (vin_ready[p] !== 1'b1)
            else fail($sformatf("input %0d ready before the descriptor clear can have ended", p));
        end
      end
    end
    phase_before = axi_phase;
  end

  // ==========================================================================
  // Helpers
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // Every register access goes through the master's one serving process
  task automatic axi_access(int kind, logic [11:0] address, logic [31:0] data, logic [3:0] strobes,
                            bit immediate, output logic [31:0] result, output bit ok);
    int ticket;
    ticket = u_axi.ticket_next;
    u_axi.ticket_next++;
    wait (u_axi.ticket_serving == ticket);
    u_axi.request_kind      = kind;
    u_axi.request_address   = address;
    u_axi.request_data      = data;
    u_axi.request_strobes   = strobes;
    u_axi.request_immediate = immediate;
    u_axi.request_count++;
    wait (u_axi.answer_count == u_axi.request_count);
    result = u_axi.answer_data;
    ok     = u_axi.answer_ok;
    u_axi.ticket_serving++;
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] value, bit immediate = 1'b0,
                           logic [3:0] strobes = 4'hF);
    logic [31:0] unused;
    bit          ok;
    axi_access(1, address, value, strobes, immediate, unused, ok);
    if (ok && strobes == 4'hF) begin
      mirror_write(address, value);
    end
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] value, input bit immediate = 1'b0);
    bit ok;
    axi_access(2, address, 32'd0, 4'hF, immediate, value, ok);
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
    end
  endtask

  task automatic set_window(int o, int w, bit enable, int source, int x0, int x1, int sx, int y0, int y1);
    reg_write(window_address(o, w, 1), {10'd0, 6'(sx), 2'd0, 6'(x1), 2'd0, 6'(x0)});
    reg_write(window_address(o, w, 2), {7'd0, 9'(y1), 7'd0, 9'(y0)});
    reg_write(window_address(o, w, 0), {26'd0, 2'(source), 3'd0, enable});
  endtask

  task automatic set_frame(int width, int height);
    reg_write(REG_FRAME, {7'd0, 9'(height), 9'd0, 7'(width)});
  endtask

  task automatic set_timing(int lost, int vblank, int tolerance);
    reg_write(REG_LOST_TIME, 32'(lost));
    reg_write(REG_VBLANK_TIME, 32'(vblank));
    reg_write(REG_TOLERANCE, 32'(tolerance));
  endtask

  // ==========================================================================
  // Vector sets
  // ==========================================================================

  string       cases      = "tests/cases";
  logic [83:0] load_wide  [MAX_OUTPUT];
  logic [79:0] load_beats [MAX_BEATS];
  logic [4:0]  load_scale [MAX_SLICES];
  logic [31:0] load_words [256];
  logic [63:0] load_pause [MAX_PAUSES];

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_set(string name);
    string folder;
    string path;
    int    count;

    folder = {cases, "/", name, "/"};
    path = {folder, "params.hex"};
    if (!file_exists(path)) begin
      fail($sformatf("vector set %s is missing (%s)", name, path));
      report();
    end
    for (int n = 0; n < 256; n++) begin
      load_words[n] = '1;
    end
    $readmemh(path, load_words);
    set_width  = int'(load_words[0]);
    set_height = int'(load_words[1]);
    set_frames = int'(load_words[2]);
    count      = int'(load_words[3]);
    if (count > MAX_SLICES || set_width * set_height * set_frames != count) begin
      fail($sformatf("vector set %s: %0d slices for %0d x %0d x %0d", name, count, set_width, set_height, set_frames));
      report();
    end

    // Streams
    for (int i = 0; i < INPUTS; i++) begin
      stream_slices[i] = 0;
      path = $sformatf("%svin%0d.hex", folder, i);
      if (file_exists(path)) begin
        for (int n = 0; n < count * BEATS; n++) begin
          load_wide[n] = '1;
        end
        $readmemh(path, load_wide);
        for (int n = 0; n < count * BEATS; n++) begin
          stream_beat[i][n] = load_wide[n];
          if (load_wide[n][83:81] != 3'b000) begin
            fail($sformatf("vector set %s: vin%0d.hex is short (%0d beats)", name, i, n));
            report();
          end
          if (load_wide[n][80] != (n % (set_width * set_height * BEATS) == 0)) begin
            fail($sformatf("vector set %s: vin%0d.hex beat %0d has sof %0d", name, i, n, load_wide[n][80]));
          end
        end
        $readmemh($sformatf("%sdec%0d.hex", folder, i), load_beats);
        for (int n = 0; n < count * BEATS; n++) begin
          stream_decoded[i][n] = load_beats[n];
        end
        $readmemh($sformatf("%sscale%0d.hex", folder, i), load_scale);
        for (int n = 0; n < count; n++) begin
          stream_scale[i][n] = load_scale[n];
          stream_fill[i][n]  = BEATS;
        end
        stream_slices[i] = count;

        // Pauses, and the slices the model filled because of them
        pause_count[i] = 0;
        path = $sformatf("%spause%0d.hex", folder, i);
        if (file_exists(path)) begin
          for (int n = 0; n < MAX_PAUSES; n++) begin
            load_pause[n] = '1;
          end
          $readmemh(path, load_pause);
          while (pause_count[i] < MAX_PAUSES && load_pause[pause_count[i]] != '1) begin
            pause_skip[i][pause_count[i]]   = load_pause[pause_count[i]][63:60] != 0;
            pause_beat[i][pause_count[i]]   = int'(load_pause[pause_count[i]][59:32]);
            pause_cycles[i][pause_count[i]] = int'(load_pause[pause_count[i]][31:0]);
            if (pause_cycles[i][pause_count[i]] >= STALL_CYCLES && pause_beat[i][pause_count[i]] % BEATS > 0) begin
              stream_fill[i][pause_beat[i][pause_count[i]] / BEATS] = pause_beat[i][pause_count[i]] % BEATS;
            end
            pause_count[i]++;
          end
        end
      end
    end

    // Composed outputs of the set's windows
    for (int o = 0; o < OUTPUTS; o++) begin
      vout_length[o] = 0;
      path = $sformatf("%svout%0d.hex", folder, o);
      if (file_exists(path)) begin
        for (int n = 0; n < MAX_OUTPUT; n++) begin
          load_wide[n] = '1;
        end
        $readmemh(path, load_wide);
        while (vout_length[o] < MAX_OUTPUT && load_wide[vout_length[o]][83:81] == 3'b000) begin
          vout_beat[o][vout_length[o]] = load_wide[vout_length[o]];
          vout_length[o]++;
        end
      end
    end

    // Standard register writes
    set_register_count = 0;
    path = {folder, "regs_addr.hex"};
    if (file_exists(path)) begin
      for (int n = 0; n < 256; n++) begin
        load_words[n] = '1;
      end
      $readmemh(path, load_words);
      while (set_register_count < 256 && load_words[set_register_count] != '1) begin
        set_register_address[set_register_count] = load_words[set_register_count][11:0];
        set_register_count++;
      end
      $readmemh({folder, "regs_data.hex"}, load_words);
      for (int n = 0; n < set_register_count; n++) begin
        set_register_data[n] = load_words[n];
      end
    end
    note($sformatf("set %s: W %0d H %0d frames %0d, %0d slices per input", name, set_width, set_height,
                   set_frames, count));
  endtask

  task automatic apply_set_registers();
    for (int n = 0; n < set_register_count; n++) begin
      reg_write(set_register_address[n], set_register_data[n]);
    end
  endtask

  // The bench's own slice coder must agree with the model before it stands in for it
  task automatic check_codec(int stream, int slices);
    slice_t samples;
    slice_t decoded;
    int     scale;
    int     last;
    last = SCALE_RESET;
    for (int s = 0; s < slices && s < stream_slices[stream]; s++) begin
      for (int b = 0; b < BEATS; b++) begin
        samples[b] = stream_beat[stream][s * BEATS + b][79:0];
      end
      code_slice(samples, last, decoded, scale);
      if (scale != int'(stream_scale[stream][s])) begin
        fail($sformatf("bench coder picks scale %0d for stream %0d slice %0d, the model %0d", scale, stream, s,
                       stream_scale[stream][s]));
        return;
      end
      for (int b = 0; b < BEATS; b++) begin
        if (decoded[b] !== stream_decoded[stream][s * BEATS + b]) begin
          fail($sformatf("bench coder differs from the model at stream %0d slice %0d beat %0d", stream, s, b));
          return;
        end
      end
      last = scale;
    end
  endtask

  // ==========================================================================
  // Sources and sinks
  // ==========================================================================

  // Play a stream on input i from a position, to the end of the stream when beats is negative
  task automatic play(int i, int stream, int position, int beats, bit frame_start = 1'b1);
    source_stream[i]    = stream;
    source_position[i]  = position % (stream_slices[stream] * BEATS);
    source_remaining[i] = beats;
    source_sof_next[i]  = frame_start;
    source_jump_from[i] = -1;
    if (source_position[i] == 0) begin
      source_next_pause[i] = 0;
    end
    source_play[i]      = 1'b1;
  endtask

  task automatic stop_at(int i, int position);
    source_remaining[i] = position - source_position[i];
    if (source_remaining[i] == 0) begin
      source_play[i] = 1'b0;
    end
  endtask

  task automatic wait_inputs_idle(logic [3:0] mask, longint limit);
    longint start;
    bit     busy;
    start = cycle;
    do begin
      @(negedge clk);
      busy = 1'b0;
      for (int i = 0; i < INPUTS; i++) begin
        if (mask[i] && (source_play[i] || source_junk[i] > 0)) begin
          busy = 1'b1;
        end
      end
      if (cycle - start > limit) begin
        fail($sformatf("inputs %b still sending after %0d cycles", mask, limit));
        report();
      end
    end while (busy);
  endtask

  task automatic wait_rows(logic [3:0] mask, int rows, longint limit);
    longint start;
    bit     short;
    start = cycle;
    do begin
      @(negedge clk);
      short = 1'b0;
      for (int o = 0; o < OUTPUTS; o++) begin
        if (mask[o] && output_rows[o] < rows) begin
          short = 1'b1;
        end
      end
      if (cycle - start > limit) begin
        for (int o = 0; o < OUTPUTS; o++) begin
          if (mask[o] && output_rows[o] < rows) begin
            fail($sformatf("output %0d stopped after %0d of %0d rows", o, output_rows[o], rows));
          end
        end
        report();
      end
    end while (short);
  endtask

  task automatic hold_outputs(logic [3:0] mask, bit hold);
    if (mask[0]) g_output[0].u_sink.hold = hold;
    if (mask[1]) g_output[1].u_sink.hold = hold;
    if (mask[2]) g_output[2].u_sink.hold = hold;
    if (mask[3]) g_output[3].u_sink.hold = hold;
  endtask

  task automatic ready_chance(int unsigned percent);
    g_output[0].u_sink.ready_chance = percent;
    g_output[1].u_sink.ready_chance = percent;
    g_output[2].u_sink.ready_chance = percent;
    g_output[3].u_sink.ready_chance = percent;
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic assert_core();
    note("core reset asserted");
    core_rst_n    = 1'b0;
    core_reset    = 1'b1;
    core_asserted = cycle;
    for (int i = 0; i < INPUTS; i++) begin
      input_reset(i);
      taken_after_reset[i] = 0;
    end
  endtask

  task automatic release_core();
    core_rst_n   = 1'b1;
    core_reset   = 1'b0;
    core_release = cycle;
  endtask

  task automatic assert_axi();
    note("AXI reset asserted");
    axi_rst_n    = 1'b0;
    axi_reset    = 1'b1;
    axi_asserted = cycle;
    mirror_reset();
  endtask

  task automatic release_axi();
    axi_rst_n    = 1'b1;
    axi_reset    = 1'b0;
    axi_released = cycle;
  endtask

  // Both resets from power-up, then the store clear
  task automatic startup();
    logic [31:0] value;
    for (int i = 0; i < INPUTS; i++) begin
      source_play[i]      = 1'b0;
      source_junk[i]      = 0;
      source_jump_from[i] = -1;
      source_stream[i]    = i;
      source_position[i]  = 0;
      encoder_fills[i]    = 0;
    end
    for (int o = 0; o < OUTPUTS; o++) begin
      output_rows[o]    = 0;
      output_frames[o]  = 0;
      output_grey[o]    = 0;
      output_resyncs[o] = 0;
      output_last[o]    = 0;
      vout_check[o]     = 1'b0;
    end
    scoreboard_strict();

    wait_cycles(4);
    assert_core();
    assert_axi();
    wait_cycles(CORE_GRACE);
    ports_armed = 1'b1;
    axi_armed   = 1'b1;
    wait_cycles(RESET_CYCLES);
    release_core();
    release_axi();
    wait_cycles(8);
    reg_expect(REG_ID, ID_VALUE, "identification");
    read_lanes();
    wait_store_ready();

    // LOST_TIME is at its reset value, so no input can be lost yet
    reg_expect(REG_IN_STATUS, 32'd0, "input status after both resets");
  endtask

  task automatic wait_store_ready();
    logic [31:0] value;
    longint      start;
    start = cycle;
    do begin
      reg_read(REG_STORE, value);
      if (cycle - start > 2000) begin
        fail("store never reports ready after the core reset");
        report();
      end
    end while (value[0] !== 1'b1);
  endtask

  // ==========================================================================
  // Status registers
  // ==========================================================================

  task automatic expect_counters(logic [3:0] overrun_mask, string what, logic [3:0] free_mask = 4'b0000);
    logic [31:0] value;
    for (int d = 0; d < OUTPUTS; d++) begin
      reg_read(REG_OVERRUNS + 12'(4 * d), value);
      if (free_mask[d]) begin
        continue;
      end
      if (overrun_mask[d] && value[15:0] == 0) begin
        fail($sformatf("%s: decoder %0d counted no overrun", what, d));
      end
      if (!overrun_mask[d] && value[15:0] != 0) begin
        fail($sformatf("%s: decoder %0d counted %0d overruns", what, d, value[15:0]));
      end
    end
  endtask

  task automatic read_status(output logic [3:0] stalled, output logic [3:0] lost, output logic [3:0] done);
    logic [31:0] value;
    reg_read(REG_IN_STATUS, value);
    stalled = value[3:0];
    lost    = value[7:4];
    done    = value[11:8];
  endtask

  // ==========================================================================
  // Figures
  // ==========================================================================

  int dec_lanes = 0;

  task automatic read_lanes();
    logic [31:0] value;
    reg_read(REG_PARAMS, value);
    dec_lanes = int'(value[3:0]);
    if (dec_lanes < 4 || dec_lanes > 8) begin
      fail($sformatf("PARAMS gives %0d decoder lanes", dec_lanes));
    end else begin
      slice_limit = BEATS * ((8 + dec_lanes - 1) / dec_lanes);
    end
  endtask

  // One probe per decoder and bank, with the inputs idle and the outputs disabled
  task automatic measure_latency();
    logic [31:0] value;
    logic [31:0] expected_value;
    int          largest;
    int          latency;

    reg_write(REG_OUT_ENABLE, 32'd0);
    wait_cycles(400);
    reg_write(REG_LAT_CLEAR, 32'd1);
    wait_cycles(16);
    for (int d = 0; d < OUTPUTS; d++) begin
      reg_expect(REG_LATENCY + 12'(4 * d), 32'd0, "latency monitor after clear");
    end

    largest = 0;
    for (int d = 0; d < OUTPUTS; d++) begin
      expected_value = 32'd0;
      for (int b = 0; b < BANKS; b++) begin
        reg_write(REG_PROBE, {26'd0, 2'(b), 2'd0, 2'(d)});
        wait_cycles(48);
        reg_read(REG_LATENCY + 12'(4 * d), value);
        latency = int'(value[8 * b +: 8]);
        if (latency == 0 || latency > 10) begin
          fail($sformatf("decoder %0d bank %0d: read latency %0d cycles", d, b, latency));
        end
        expected_value[8 * b +: 8] = value[8 * b +: 8];
        if (value !== expected_value) begin
          fail($sformatf("probe of decoder %0d bank %0d changed another monitor (%h)", d, b, value));
        end
        if (latency > largest) begin
          largest = latency;
        end
      end
    end
    for (int d = 0; d < OUTPUTS; d++) begin
      reg_read(REG_LATENCY + 12'(4 * d), value);
      note($sformatf("latency of decoder %0d by bank: %0d %0d %0d %0d", d, value[7:0], value[15:8],
                     value[23:16], value[31:24]));
    end
    $display("FIGURE read_latency_cycles %0d", largest);
  endtask

  // ==========================================================================
  // Run building blocks
  // ==========================================================================

  int stream_count = 0;
  int stream_list [INPUTS];

  function automatic logic [3:0] set_inputs();
    logic [3:0] mask;
    stream_count = 0;
    for (int i = 0; i < INPUTS; i++) begin
      mask[i] = stream_slices[i] > 0;
      if (mask[i]) begin
        stream_list[stream_count] = i;
        stream_count++;
      end
    end
    return mask;
  endfunction

  // An enabled window of the set that shows an input with no stream
  function automatic bit set_uses_idle_input(logic [3:0] inputs);
    for (int n = 0; n < set_register_count; n++) begin
      if (set_register_address[n] >= REG_WINDOW && set_register_address[n][3:2] == 2'd0 &&
          set_register_data[n][0] && !inputs[set_register_data[n][5:4]]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic set_watchdog(longint cycles);
    watchdog = cycle + cycles;
  endtask

  // Two windows side by side on output o
  task automatic split_output(int o, int left, int right, int split);
    set_window(o, 0, 1'b1, left, 0, split - 1, 0, 0, 511);
    set_window(o, 1, 1'b1, right, split, 63, split, 0, 511);
  endtask

  // A row gap lets the outputs keep up with fewer than four inputs at full rate,
  // because a decoder of 4 lanes takes twice as long for a slice as the encoder.
  task automatic pace_inputs(logic [3:0] mask, int width);
    longint natural;
    longint needed;
    natural = longint'($countones(mask) * width * BEATS);
    needed  = longint'(width * slice_limit + 256);
    for (int i = 0; i < INPUTS; i++) begin
      source_row_gap[i] = mask[i] && needed > natural ? int'(needed - natural) : 0;
    end
  endtask

  task automatic play_all(logic [3:0] mask, bit loop);
    pace_inputs(mask, frame_width);
    for (int i = 0; i < INPUTS; i++) begin
      if (mask[i]) begin
        source_loop[i] = loop;
        input_live[i]  = 1'b1;
        play(i, stream_list[i % stream_count], 0, -1);
      end
    end
  endtask

  task automatic stop_all();
    for (int i = 0; i < INPUTS; i++) begin
      source_play[i] = 1'b0;
      source_loop[i] = 1'b0;
      input_live[i]  = 1'b0;
    end
  endtask

  task automatic expect_outputs_complete(logic [3:0] enabled);
    for (int o = 0; o < OUTPUTS; o++) begin
      if (vout_check[o] && output_beats[o] < vout_length[o]) begin
        fail($sformatf("output %0d gave %0d of the model's %0d beats", o, output_beats[o], vout_length[o]));
      end
    end
  endtask

  // Register block contents as the mirror holds them
  task automatic expect_configuration(string what);
    reg_expect(REG_FRAME, {7'd0, 9'(frame_height), 9'd0, 7'(frame_width)}, what);
    reg_expect(REG_OUT_ENABLE, {28'd0, output_enable}, what);
    for (int o = 0; o < OUTPUTS; o++) begin
      reg_expect(window_address(o, 0, 0), {26'd0, window_register[o][0].source, 3'd0, window_register[o][0].enable}, what);
    end
  endtask

  // Core reset in mid-traffic, after which input i plays stream list entry i + shift from its start
  task automatic core_reset_in_traffic(logic [3:0] inputs, int shift, int cycles);
    logic [31:0] value;
    bit          ok;
    @(negedge clk);
    assert_core();
    for (int i = 0; i < INPUTS; i++) begin
      if (inputs[i]) begin
        source_loop[i] = 1'b1;
        play(i, stream_list[(i + shift) % stream_count], 0, -1);
        source_junk[i] = 20 + 5 * i;
      end
    end
    wait_cycles(cycles);
    u_axi.axi_setup_point();
    release_core();

    // Access in the first cycle after the reset ends
    reg_read(REG_STORE, value, 1'b1);
    if (value[0] !== 1'b0) begin
      fail("store reads ready right after a core reset");
    end
    reg_expect(REG_IN_STATUS, 32'd0, "input status right after a core reset");
    for (int d = 0; d < OUTPUTS; d++) begin
      reg_expect(REG_OVERRUNS + 12'(4 * d), 32'd0, "overruns after a core reset");
      reg_expect(REG_RETRIES + 12'(4 * d), 32'd0, "retries after a core reset");
      reg_expect(REG_LATENCY + 12'(4 * d), 32'd0, "latency after a core reset");
    end
    expect_taken_after_clear(inputs);
  endtask

  // Inputs held valid through a core reset are taken once the descriptor clear ends
  task automatic expect_taken_after_clear(logic [3:0] inputs);
    longint first;
    while (cycle - core_release <= CLEAR_LIMIT + 8) begin
      @(negedge clk);
    end
    first = 0;
    for (int i = 0; i < INPUTS; i++) begin
      if (inputs[i] && taken_after_reset[i] != 0 && (first == 0 || taken_after_reset[i] < first)) begin
        first = taken_after_reset[i];
      end
    end
    if (first == 0 || first - core_release > CLEAR_LIMIT) begin
      fail($sformatf("no input beat taken within %0d cycles of a core reset release", CLEAR_LIMIT));
    end
  endtask

  function automatic longint row_cycles(int inputs, int width);
    return longint'(inputs * width * BEATS);
  endfunction

  // ==========================================================================
  // Runs on the model's configuration
  // ==========================================================================

  task automatic run_set(string name, int unsigned chance);
    logic [3:0] inputs;
    logic [3:0] enabled;
    longint     row;
    longint     rows;

    inputs = set_inputs();
    row    = row_cycles(stream_count, set_width);
    rows   = set_height * set_frames;
    set_watchdog(rows * row * 3 + 20000);
    if (set_uses_idle_input(inputs)) begin
      set_timing(int'(2 * row + 1000), int'(row), 64);
    end else begin
      set_timing(int'(8 * row), int'(8 * row), int'(row));
    end
    apply_set_registers();
    enabled = output_enable;
    for (int o = 0; o < OUTPUTS; o++) begin
      vout_check[o] = enabled[o] && vout_length[o] > 0;
    end
    ready_chance(chance);

    play_all(inputs, 1'b0);
    wait_inputs_idle(inputs, rows * row * 2 + 5000);
    wait_rows(enabled, int'(rows), 4 * row + 5000);
    expect_outputs_complete(enabled);
    expect_counters(4'b0000, name);
    for (int i = 0; i < INPUTS; i++) begin
      if (encoder_fills[i] != 0) begin
        fail($sformatf("input %0d: the bench saw a slice filled with grey", i));
      end
    end
  endtask

  task automatic workload_figures();
    longint span;
    span = ingress_last - ingress_first + 1;
    note($sformatf("ingress took %0d slices in %0d cycles", ingress_slices, span));
    if (span * 100 > longint'(ingress_slices) * BEATS * 101) begin
      fail($sformatf("four inputs always valid: %0d slices took %0d cycles", ingress_slices, span));
    end
    if (enc_slice_span != BEATS) begin
      fail($sformatf("a slice took %0d cycles to enter, %0d expected", enc_slice_span, BEATS));
    end
    if (enc_slice_cycles != BEATS) begin
      fail($sformatf("with four inputs always valid, slices started up to %0d cycles apart", enc_slice_cycles));
    end
    if (dec_slice_cycles < BEATS) begin
      fail($sformatf("no two slices of an output row %0d or more cycles apart with ready high", BEATS));
    end
    $display("FIGURE enc_slice_cycles %0d", enc_slice_cycles);
    $display("FIGURE dec_slice_cycles %0d", dec_slice_cycles);
    $display("FIGURE dec_lanes %0d", dec_lanes);
    measure_latency();
  endtask

  // Power-up from random state: the plusargs of this run randomize every flop and memory
  task automatic run_random_start();
    logic [3:0] inputs;
    logic [3:0] enabled;
    longint     row;
    longint     rows;

    inputs = set_inputs();
    row    = row_cycles(stream_count, set_width);
    rows   = set_height * set_frames;
    set_watchdog(rows * row * 3 + 20000);

    // Reset values
    reg_expect(REG_FRAME, FRAME_RESET, "frame after reset");
    reg_expect(REG_LOST_TIME, LOST_RESET, "lost time after reset");
    reg_expect(REG_VBLANK_TIME, VBLANK_RESET, "blanking time after reset");
    reg_expect(REG_TOLERANCE, TOLERANCE_RESET, "tolerance after reset");
    reg_expect(REG_OUT_ENABLE, 32'd0, "output enable after reset");
    reg_expect(REG_IN_STATUS, 32'd0, "input status after reset");
    for (int d = 0; d < OUTPUTS; d++) begin
      reg_expect(REG_OVERRUNS + 12'(4 * d), 32'd0, "overruns after reset");
      reg_expect(REG_RETRIES + 12'(4 * d), 32'd0, "retries after reset");
      reg_expect(REG_LATENCY + 12'(4 * d), 32'd0, "latency after reset");
      for (int w = 0; w < WINDOWS; w++) begin
        reg_expect(window_address(d, w, 0), 32'd0, "window control after reset");
        reg_expect(window_address(d, w, 1), 32'd0, "window columns after reset");
        reg_expect(window_address(d, w, 2), 32'd0, "window rows after reset");
      end
    end

    // Every output shows one input whole, so the check rests on the slots alone
    set_frame(set_width, set_height);
    set_timing(int'(8 * row), int'(8 * row), int'(row));
    for (int o = 0; o < OUTPUTS; o++) begin
      set_window(o, 0, 1'b1, o, 0, 63, 0, 0, 511);
    end
    reg_write(REG_OUT_ENABLE, 32'hF);
    enabled = output_enable;
    play_all(inputs, 1'b0);
    wait_inputs_idle(inputs, rows * row * 2 + 5000);
    wait_rows(enabled, int'(rows), 4 * row + 5000);
    expect_counters(4'b0000, "random start");
  endtask

  // ==========================================================================
  // Scale 2 from a last choice of 1
  // ==========================================================================

  // No slice of the model's sets is coded at scale 2. After a core reset,
  // input 0 sends slices 0, 0, 0 and 4 of the single set's stream, whose
  // choices go 10, 4, 1 and then 2, as the reference model gives them. The
  // row goes out on every output that shows input 0, checked against the
  // bench's coder.
  localparam int SCALE_TWO_PLAN [4] = '{0, 0, 0, 4};

  task automatic scale_two_row();
    int base [OUTPUTS];

    check_codec(stream_list[0], 2);
    for (int o = 0; o < OUTPUTS; o++) begin
      vout_check[o] = 1'b0;
    end
    @(negedge clk);
    assert_core();
    wait_cycles(RESET_CYCLES);
    release_core();
    wait_store_ready();
    for (int o = 0; o < OUTPUTS; o++) begin
      base[o] = output_rows[o];
    end
    input_live[0] = 1'b1;
    for (int k = 0; k < 4; k++) begin
      play(0, stream_list[0], SCALE_TWO_PLAN[k] * BEATS, BEATS, k == 0);
      wait_inputs_idle(4'b0001, 4 * BEATS);
    end
    wait_cycles(LAG_MARGIN);
    if (encoder_scale[0] != 2) begin
      fail($sformatf("the bench's coder took scale %0d for the last slice of the plan, not 2", encoder_scale[0]));
    end
    for (int o = 0; o < OUTPUTS; o++) begin
      while (output_enable[o] && output_rows[o] < base[o] + 1) begin
        @(negedge clk);
      end
    end
    stop_all();
    expect_counters(4'b0000, "scale 2 row");
  endtask

  // ==========================================================================
  // Frame wraps and a core reset against the model
  // ==========================================================================

  task automatic run_wrap();
    logic [3:0] inputs;
    logic [3:0] enabled;
    longint     row;
    int         rows;
    int         base [OUTPUTS];

    inputs = set_inputs();
    row    = row_cycles(stream_count, set_width);
    rows   = set_height * set_frames;
    set_watchdog(longint'(rows + 3 * set_height + 4) * row * 3 + 30000);
    set_timing(int'(8 * row), int'(8 * row), int'(row));
    apply_set_registers();
    enabled = output_enable;
    for (int o = 0; o < OUTPUTS; o++) begin
      vout_check[o] = enabled[o] && vout_length[o] > 0;
    end
    check_codec(stream_list[0], 2);

    // Two frame wraps, then a core reset in the middle of a row
    play_all(inputs, 1'b1);
    wait_rows(enabled, 2 * set_height + 1, longint'(2 * set_height + 2) * row + 5000);
    while (sink_column[0] != set_width / 2 || !sink_in_frame[0]) begin
      @(negedge clk);
    end
    for (int o = 0; o < OUTPUTS; o++) begin
      vout_check[o] = 1'b0;
    end

    // Each input takes another stream after the reset, so a slot left from before it shows
    core_reset_in_traffic(inputs, 1, RESET_CYCLES);
    for (int o = 0; o < OUTPUTS; o++) begin
      base[o] = output_rows[o];
    end
    wait_store_ready();
    for (int o = 0; o < OUTPUTS; o++) begin
      while (enabled[o] && output_rows[o] < base[o] + 2 * set_height + 1) begin
        @(negedge clk);
      end
    end
    stop_all();
    expect_counters(4'b0000, "wrap");
  endtask

  // ==========================================================================
  // Egress backpressure
  // ==========================================================================

  // Row 0 is written while the outputs are disabled, and then all four
  // decoders start it at the same edge with the inputs idle. Every bank then
  // sees four equal bursts of reads and no write. Round robin grants each
  // decoder once in every four grants at a bank, so the decoders' longest
  // latencies there differ by at most three refusals of 2 cycles.
  task automatic expect_fair_banks(longint row, int width);
    logic [31:0] value;
    int          latency [OUTPUTS][BANKS];
    int          low;
    int          high;
    longint      start;

    for (int i = 0; i < 2; i++) begin
      input_live[i] = 1'b1;
      play(i, stream_list[i % stream_count], 0, width * BEATS);
    end
    wait_inputs_idle(4'b0011, 4 * row);
    start = cycle;
    do begin
      reg_read(REG_IN_STATUS, value);
      if (cycle - start > 4 * row) begin
        fail("row 0 never completed at inputs 0 and 1");
        report();
      end
    end while (value[9:8] != 2'b11);

    reg_write(REG_LAT_CLEAR, 32'd1);
    wait_cycles(32);
    reg_write(REG_OUT_ENABLE, 32'hF);
    wait_rows(4'hF, 1, 2 * row);
    for (int d = 0; d < OUTPUTS; d++) begin
      reg_read(REG_LATENCY + 12'(4 * d), value);
      for (int b = 0; b < BANKS; b++) begin
        latency[d][b] = int'(value[8 * b +: 8]);
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      low  = latency[0][b];
      high = latency[0][b];
      for (int d = 1; d < OUTPUTS; d++) begin
        low  = latency[d][b] < low ? latency[d][b] : low;
        high = latency[d][b] > high ? latency[d][b] : high;
      end
      note($sformatf("bank %0d: longest latencies %0d %0d %0d %0d under equal bursts", b, latency[0][b],
                     latency[1][b], latency[2][b], latency[3][b]));
      if (low < 8 || high - low > 6) begin
        fail($sformatf("bank %0d: longest latencies %0d %0d %0d %0d under equal bursts, round robin allows 6 apart",
                       b, latency[0][b], latency[1][b], latency[2][b], latency[3][b]));
      end
    end
  endtask

  // Eight slices a row, so that a held row still has slices to fetch
  localparam int BACKPRESSURE_WIDTH = 8;

  task automatic run_backpressure();
    logic [3:0] inputs;
    longint     row;
    int         held_index;
    int         sent_before [2];
    int         base [OUTPUTS];
    bit         settled [OUTPUTS];
    bit         waiting;

    void'(set_inputs());
    inputs = 4'b0011;
    row    = row_cycles(2, BACKPRESSURE_WIDTH);
    set_watchdog(24 * row + 20000);
    set_frame(BACKPRESSURE_WIDTH, 4);
    set_timing(int'(10 * row), int'(10 * row), int'(row / 2));
    split_output(0, 0, 1, 2);
    split_output(1, 1, 0, 1);
    split_output(2, 0, 1, 3);
    split_output(3, 1, 0, 2);
    check_codec(stream_list[0], 3);
    check_codec(stream_list[1 % stream_count], 3);
    expect_fair_banks(row, BACKPRESSURE_WIDTH);

    // Egress ready always high, the inputs going on from row 1
    pace_inputs(inputs, BACKPRESSURE_WIDTH);
    for (int i = 0; i < 2; i++) begin
      source_loop[i] = 1'b1;
      play(i, stream_list[i % stream_count], BACKPRESSURE_WIDTH * BEATS, -1, 1'b0);
    end
    wait_rows(4'hF, 3, 5 * row + 5000);
    expect_counters(4'b0000, "egress ready always high");

    // Outputs 0 and 1 held from column 1 of row Y until inputs 0 and 1 have
    // sent row Y + 4, the next row of the same index. By then the scan has
    // issued columns 1 to 4, so column 5 is read after its slot has been
    // written again, and its overrun leaves a grey staging slot that every
    // lane must pass. Row Y + 1 then finds the inputs 3 rows on and waits for
    // the next frame. At 2 rows on it would be overwritten, and the output
    // would stay about one row behind for many rows, since a grey row takes as
    // long as any other.
    while (sink_column[0] != 1) begin
      @(negedge clk);
    end
    for (int o = 0; o < 2; o++) begin
      resync_allowed[o] = 1'b1;
      lag_check[o]      = 1'b0;
      for (int i = 0; i < INPUTS; i++) begin
        grey_allowed[o][i] = 1'b1;
      end
    end
    held_index = sink_row[0];
    for (int i = 0; i < 2; i++) begin
      sent_before[i] = rows_sent[i];
    end
    hold_outputs(4'b0011, 1'b1);
    for (int i = 0; i < 2; i++) begin
      while (rows_sent[i] == sent_before[i] || row_index[i][rows_sent[i] - 1] != held_index) begin
        @(negedge clk);
      end
    end
    wait_cycles(LAG_MARGIN);
    hold_outputs(4'b0011, 1'b0);
    for (int o = 0; o < OUTPUTS; o++) begin
      base[o]    = output_rows[o];
      settled[o] = o >= 2;
    end

    // Back in step after the interrupted row and two more
    do begin
      @(negedge clk);
      waiting = 1'b0;
      for (int o = 0; o < 2; o++) begin
        if (!settled[o] && output_rows[o] >= base[o] + 3) begin
          settled[o]        = 1'b1;
          resync_allowed[o] = 1'b0;
          lag_check[o]      = 1'b1;
          for (int i = 0; i < INPUTS; i++) begin
            grey_allowed[o][i] = 1'b0;
          end
        end
        if (!settled[o]) begin
          waiting = 1'b1;
        end
      end
    end while (waiting);
    for (int o = 0; o < OUTPUTS; o++) begin
      base[o] = output_rows[o];
    end
    for (int o = 0; o < OUTPUTS; o++) begin
      while (output_rows[o] < base[o] + 3) begin
        @(negedge clk);
      end
    end
    stop_all();
    // A held output meets an overwritten row or waits for the next input
    // frame, depending on the row in which the hold starts, so outputs 0 and 1
    // may count overruns or none. Being back in step is what is judged.
    expect_counters(4'b0000, "three rows held on outputs 0 and 1", 4'b0011);
    note($sformatf("grey slices %0d %0d %0d %0d, instance changes %0d %0d", output_grey[0], output_grey[1],
                   output_grey[2], output_grey[3], output_resyncs[0], output_resyncs[1]));
  endtask

  // ==========================================================================
  // Ingress stalls
  // ==========================================================================

  logic [3:0] stalled_seen = 4'h0;
  bit         polling      = 1'b0;

  task automatic poll_stalled();
    logic [3:0] stalled;
    logic [3:0] lost;
    logic [3:0] done;
    while (polling) begin
      read_status(stalled, lost, done);
      stalled_seen |= stalled;
    end
  endtask

  task automatic run_stall();
    logic [3:0] inputs;
    logic [3:0] enabled;
    logic [3:0] stalled;
    logic [3:0] lost;
    logic [3:0] done;
    longint     row;
    int         frame;
    int         jump;

    inputs = set_inputs();
    row    = row_cycles(stream_count, set_width);
    frame  = set_width * set_height * BEATS;
    set_watchdog(set_frames * set_height * row * 3 + 30000);
    set_timing(int'(8 * row), int'(8 * row), int'(row));
    apply_set_registers();
    enabled = output_enable;
    for (int o = 0; o < OUTPUTS; o++) begin
      vout_check[o] = enabled[o] && vout_length[o] > 0;
    end
    for (int s = 0; s < stream_count; s++) begin
      check_codec(stream_list[s], 2);
    end

    // The set's pauses, plus a frame start in the middle of the last slice of frame 0 on input 1
    jump = frame - BEATS + 80;
    for (int i = 0; i < INPUTS; i++) begin
      source_pauses[i] = 1'b1;
    end
    play_all(inputs, 1'b0);
    source_jump_from[1] = jump;
    source_jump_to[1]   = frame;
    vout_check[1]       = 1'b0;
    polling = 1'b1;
    fork
      poll_stalled();
      begin
        wait_inputs_idle(inputs, set_frames * set_height * row * 2 + 5000);
        wait_rows(enabled, set_height * set_frames, 4 * row + 5000);
        polling = 1'b0;
      end
    join

    expect_outputs_complete(enabled);
    expect_counters(4'b0000, "stall");
    read_status(stalled, lost, done);
    if (stalled != 4'b0000 || lost != 4'b0000 || done != inputs) begin
      fail($sformatf("input status stalled %b lost %b done %b at the end", stalled, lost, done));
    end
    for (int i = 0; i < INPUTS; i++) begin
      int planned;
      planned = i == 1 ? 1 : 0;
      for (int n = 0; n < pause_count[i]; n++) begin
        if (pause_cycles[i][n] >= STALL_CYCLES && pause_beat[i][n] % BEATS > 0) begin
          planned++;
        end
      end
      if (encoder_fills[i] != planned) begin
        fail($sformatf("input %0d: %0d slices filled, %0d planned", i, encoder_fills[i], planned));
      end
      // A sof inside a slice fills it without marking the input stalled
      if (planned - (i == 1 ? 1 : 0) > 0 && !stalled_seen[i]) begin
        fail($sformatf("input %0d never read as stalled", i));
      end
    end
  endtask

  // ==========================================================================
  // Lost inputs and vertical blanking
  // ==========================================================================

  task automatic run_lost();
    logic [3:0] stalled;
    logic [3:0] lost;
    logic [3:0] done;
    longint     row;
    longint     start;
    longint     baseline;
    int         frame;
    int         lost_time;
    int         blank_time;
    int         tolerance;
    int         base [OUTPUTS];

    void'(set_inputs());
    row        = row_cycles(2, 4);
    frame      = 4 * 3 * BEATS;
    lost_time  = 2500;
    blank_time = 2000;
    tolerance  = 400;
    set_watchdog(30 * row + 30000);
    set_frame(4, 3);
    set_timing(lost_time, blank_time, tolerance);
    split_output(0, 0, 1, 2);
    split_output(1, 1, 0, 2);
    set_window(2, 0, 1'b1, 0, 0, 63, 0, 0, 511);
    split_output(3, 1, 0, 3);
    reg_write(REG_OUT_ENABLE, 32'hF);
    check_codec(stream_list[0], 3);

    // Frame 0, then blanking longer than the lost time but shorter than both times together
    input_live[0] = 1'b1;
    input_live[1] = 1'b1;
    pace_inputs(4'b0011, 4);
    play(0, stream_list[0], 0, frame);
    play(1, stream_list[1 % stream_count], 0, frame);
    wait_inputs_idle(4'b0011, 10 * row);
    start = cycle;
    while (cycle - start < 2000) begin
      read_status(stalled, lost, done);
      if (lost[1:0] != 2'b00) begin
        fail($sformatf("inputs %b marked lost during vertical blanking", lost));
      end
      wait_cycles(300);
    end
    baseline = 0;
    for (int o = 0; o < OUTPUTS; o++) begin
      if (latency_max[o] > baseline) begin
        baseline = latency_max[o];
      end
      output_last[o] = 0;
    end
    note($sformatf("rows start up to %0d cycles after the last input row", baseline));

    // Frame 1: input 1 is unplugged after row 0, and later rows keep coming
    row_gap_limit = 4 * slice_limit + 256 + tolerance + 400;
    source_loop[0] = 1'b1;
    play(0, stream_list[0], frame, 5 * frame);
    play(1, stream_list[1 % stream_count], frame, 4 * BEATS);
    while (source_play[1]) begin
      read_status(stalled, lost, done);
      if (lost[1:0] != 2'b00) begin
        fail($sformatf("inputs %b marked lost in the first row after vertical blanking", lost));
      end
    end
    input_live[1] = 1'b0;
    pace_inputs(4'b0001, 4);
    start = cycle;
    do begin
      read_status(stalled, lost, done);
      if (cycle - start > lost_time + 2 * row) begin
        fail("unplugged input 1 never marked lost");
        report();
      end
    end while (!lost[1]);
    if (lost[0]) begin
      fail("input 0 marked lost while it sends");
    end

    // Once input 1 is lost, rows start without waiting for it
    latency_from = cycle;
    for (int o = 0; o < OUTPUTS; o++) begin
      base[o]        = output_rows[o];
      latency_max[o] = 0;
    end
    for (int o = 0; o < OUTPUTS; o++) begin
      while (output_rows[o] < base[o] + 4) begin
        @(negedge clk);
      end
      if (latency_max[o] > baseline + tolerance / 2) begin
        fail($sformatf("output %0d rows start %0d cycles after input 0, with input 1 lost", o, latency_max[o]));
      end
    end

    // Input 0 ends at a frame end: lost only after both times
    input_live[0] = 1'b0;
    stop_at(0, ((source_position[0] + frame - 1) / frame) * frame);
    wait_inputs_idle(4'b0001, 4 * row);
    row_gap_limit = 0;
    wait_cycles(lost_time + blank_time - 1000);
    read_status(stalled, lost, done);
    if (lost[0]) begin
      fail("input 0 marked lost before the lost and blanking times after its last row");
    end
    wait_cycles(2000);
    read_status(stalled, lost, done);
    if (!lost[0]) begin
      fail("input 0 not marked lost after the lost and blanking times");
    end
  endtask

  // ==========================================================================
  // Window and size registers written in mid-frame
  // ==========================================================================

  function automatic bit outputs_at(logic [3:0] mask, int frames, int row);
    for (int o = 0; o < OUTPUTS; o++) begin
      if (mask[o] && !(output_frames[o] == frames && sink_in_frame[o] && sink_row[o] == row)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic wait_outputs_at(logic [3:0] mask, int frames, int row, longint limit);
    longint start;
    start = cycle;
    while (!outputs_at(mask, frames, row)) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("outputs %b never reached frame %0d row %0d together", mask, frames, row));
        report();
      end
    end
  endtask

  task automatic wait_outputs_in_row(logic [3:0] mask, int row, longint limit);
    longint start;
    bit     there;
    start = cycle;
    do begin
      @(negedge clk);
      there = 1'b1;
      for (int o = 0; o < OUTPUTS; o++) begin
        if (mask[o] && !(sink_in_frame[o] && sink_row[o] == row)) begin
          there = 1'b0;
        end
      end
      if (cycle - start > limit) begin
        fail($sformatf("outputs %b never in row %0d together", mask, row));
        report();
      end
    end while (!there);
  endtask

  task automatic run_windows();
    longint row;
    int     frame;

    void'(set_inputs());
    row   = row_cycles(2, 4);
    frame = 4 * 3 * BEATS;
    set_watchdog(30 * row + 30000);
    set_frame(4, 3);
    set_timing(int'(10 * row), int'(10 * row), int'(row / 2));
    check_codec(stream_list[0], 3);
    check_codec(stream_list[1 % stream_count], 3);

    // Frame 0: splits, a row split, grey columns and a hidden lower window. Every row of
    // every output shows a live input and every frame uses both, so outputs stay in step.
    split_output(0, 0, 1, 2);
    set_window(1, 0, 1'b1, 1, 0, 3, 0, 0, 0);
    set_window(1, 1, 1'b1, 0, 0, 3, 0, 1, 2);
    set_window(2, 0, 1'b1, 0, 1, 2, 2, 0, 2);
    set_window(2, 1, 1'b1, 1, 0, 0, 3, 0, 2);
    set_window(3, 0, 1'b1, 1, 0, 3, 1, 0, 1);
    set_window(3, 1, 1'b1, 0, 0, 3, 0, 0, 2);
    reg_write(REG_OUT_ENABLE, 32'hF);
    play_all(4'b0011, 1'b1);

    // Rewritten in row 1 of frame 0, in use from frame 1. Output 0 moves its
    // right window from window 1 to window 2, so its window enables change too.
    wait_outputs_at(4'hF, 0, 1, 4 * row);
    set_window(0, 0, 1'b1, 1, 0, 0, 0, 0, 511);
    set_window(0, 2, 1'b1, 0, 1, 63, 1, 0, 511);
    reg_write(window_address(0, 1, 0), 32'd0);
    set_window(1, 0, 1'b1, 0, 0, 1, 2, 0, 2);
    set_window(1, 1, 1'b1, 1, 2, 3, 0, 0, 2);
    set_window(2, 0, 1'b1, 1, 0, 3, 0, 1, 2);
    set_window(2, 1, 1'b1, 0, 0, 1, 0, 0, 0);
    set_window(3, 0, 1'b1, 0, 2, 3, 0, 0, 2);
    set_window(3, 1, 1'b1, 1, 0, 3, 0, 0, 2);

    // Output 2 disabled in row 1 of frame 1, so frame 1 is its last
    wait_outputs_at(4'hF, 1, 1, 4 * row);
    reg_write(REG_OUT_ENABLE, 32'hB);

    // New frame size written in the last row of frame 2 while the inputs wait between frames
    stop_at(0, 3 * frame);
    stop_at(1, 3 * frame);
    wait_inputs_idle(4'b0011, 6 * row);
    wait_outputs_at(4'b1011, 2, 2, 4 * row);
    hold_outputs(4'b1011, 1'b1);
    set_frame(2, 2);
    set_window(0, 0, 1'b1, 0, 0, 0, 1, 0, 511);
    set_window(0, 1, 1'b1, 1, 1, 1, 0, 0, 511);
    set_window(1, 0, 1'b1, 1, 0, 1, 0, 0, 0);
    set_window(1, 1, 1'b1, 0, 0, 1, 0, 1, 1);
    set_window(3, 0, 1'b1, 0, 0, 5, 0, 0, 0);
    set_window(3, 1, 1'b1, 1, 0, 1, 0, 0, 1);
    hold_outputs(4'b1011, 1'b0);
    pace_inputs(4'b0011, 2);
    play(0, stream_list[0], 3 * frame, 2 * 4 * BEATS);
    play(1, stream_list[1 % stream_count], 3 * frame, 2 * 4 * BEATS);
    wait_inputs_idle(4'b0011, 6 * row);
    wait_rows(4'b1011, 13, 6 * row);
    if (output_rows[2] != 6) begin
      fail($sformatf("disabled output 2 showed %0d rows, 6 expected", output_rows[2]));
    end
    expect_counters(4'b0000, "windows");
  endtask

  // ==========================================================================
  // Resets in mid-traffic
  // ==========================================================================

  // The tolerance is one high bit, so that any decoder which loses it stops
  // waiting at once and shows the input that completes a row second as grey.
  task automatic configure_resets_run(longint row);
    set_frame(4, 3);
    set_timing(int'(10 * row), int'(10 * row), 32'h0000_4000);
    split_output(0, 0, 1, 2);
    split_output(1, 1, 0, 1);
    split_output(2, 0, 1, 3);
    split_output(3, 1, 0, 2);
    reg_write(REG_OUT_ENABLE, 32'hF);
  endtask

  task automatic wait_more_rows(int rows, longint limit);
    int base [OUTPUTS];
    longint start;
    for (int o = 0; o < OUTPUTS; o++) begin
      base[o] = output_rows[o];
    end
    start = cycle;
    for (int o = 0; o < OUTPUTS; o++) begin
      while (output_rows[o] < base[o] + rows) begin
        @(negedge clk);
        if (cycle - start > limit) begin
          fail($sformatf("output %0d stopped after %0d rows", o, output_rows[o]));
          report();
        end
      end
    end
  endtask

  task automatic run_resets();
    logic [31:0] value;
    bit          ok;
    longint      row;

    void'(set_inputs());
    row = row_cycles(2, 4);
    set_watchdog(40 * row + 40000);
    configure_resets_run(row);
    check_codec(stream_list[0], 3);
    check_codec(stream_list[1 % stream_count], 3);
    play_all(4'b0011, 1'b1);
    wait_rows(4'hF, 2, 4 * row);

    // Core reset alone, in the middle of a row
    while (sink_column[0] != 2) begin
      @(negedge clk);
    end
    core_reset_in_traffic(4'b0011, 0, RESET_CYCLES);
    expect_configuration("register block after a core reset");
    wait_store_ready();
    wait_more_rows(4, 8 * row);
    expect_counters(4'b0000, "after a core reset");

    // AXI reset alone, early in an output frame and inside an input slice
    wait_outputs_in_row(4'hF, 0, 8 * row);
    while (encoder_beat[0] != 40 && encoder_beat[1] != 40) begin
      @(negedge clk);
    end
    assert_axi();
    wait_cycles(RESET_CYCLES);
    u_axi.axi_setup_point();
    release_axi();
    reg_write(REG_FRAME, {7'd0, 9'd3, 9'd0, 7'd4}, 1'b1);
    reg_expect(REG_LOST_TIME, LOST_RESET, "lost time after an AXI reset");
    reg_expect(REG_TOLERANCE, TOLERANCE_RESET, "tolerance after an AXI reset");
    reg_expect(REG_OUT_ENABLE, 32'd0, "output enable after an AXI reset");
    reg_expect(window_address(0, 0, 0), 32'd0, "window control after an AXI reset");
    configure_resets_run(row);
    wait_more_rows(4, 8 * row);
    expect_counters(4'b0000, "after an AXI reset");

    // Both resets together; the inputs start again once the registers are restored
    while (sink_column[1] != 1) begin
      @(negedge clk);
    end
    @(negedge clk);
    assert_core();
    assert_axi();
    stop_all();
    wait_cycles(RESET_CYCLES);
    u_axi.axi_setup_point();
    release_core();
    release_axi();
    reg_read(REG_ID, value, 1'b1);
    if (value !== ID_VALUE) begin
      fail($sformatf("identification reads %h right after both resets", value));
    end
    configure_resets_run(row);
    wait_store_ready();
    for (int i = 0; i < 2; i++) begin
      source_loop[i] = 1'b1;
      input_live[i]  = 1'b1;
      play(i, stream_list[(i + 1) % stream_count], 0, -1);
    end
    wait_more_rows(4, 8 * row);
    stop_all();
    expect_counters(4'b0000, "after both resets");
  endtask

  // ==========================================================================
  // Resets during transfers between clk and clk_axi
  // ==========================================================================

  task automatic expect_masked(logic [11:0] address, logic [31:0] mask, string what);
    reg_write(address, 32'hFFFF_FFFF);
    reg_expect(address, mask, what);
    reg_write(address, 32'd0);
    reg_expect(address, 32'd0, what);
  endtask

  // One byte strobe at a time, then none
  task automatic expect_strobes(logic [11:0] address, logic [31:0] mask, string what);
    logic [31:0] expected;
    reg_write(address, 32'd0);
    expected = 32'd0;
    for (int k = 0; k < 4; k++) begin
      reg_write(address, 32'hFFFF_FFFF, 1'b0, 4'(1 << k));
      expected |= mask & (32'h0000_00FF << (8 * k));
      reg_expect(address, expected, $sformatf("%s after a write of byte %0d alone", what, k));
    end
    reg_write(address, 32'd0, 1'b0, 4'b0000);
    reg_expect(address, mask, $sformatf("%s after a write without strobes", what));
    reg_write(address, 32'd0);
  endtask

  task automatic register_checks();
    logic [31:0] value;
    logic [31:0] seen;
    int          order;
    bit          ok;

    // Implemented bits
    reg_write(REG_FRAME, 32'hFFFF_FFFF);
    reg_expect(REG_FRAME, 32'h01FF_007F, "frame bits");
    expect_masked(REG_LOST_TIME, 32'h00FF_FFFF, "lost time bits");
    expect_masked(REG_VBLANK_TIME, 32'h00FF_FFFF, "blanking time bits");
    expect_masked(REG_TOLERANCE, 32'h00FF_FFFF, "tolerance bits");
    reg_write(REG_OUT_ENABLE, 32'hFFFF_FFF0);
    reg_expect(REG_OUT_ENABLE, 32'd0, "output enable bits");
    for (int o = 0; o < OUTPUTS; o++) begin
      reg_write(window_address(o, o, 0), 32'hFFFF_FFFE);
      reg_expect(window_address(o, o, 0), 32'h0000_0030, "window control bits");
      reg_write(window_address(o, o, 0), 32'd0);
      expect_masked(window_address(o, 3 - o, 1), 32'h003F_3F3F, "window column bits");
      expect_masked(window_address(o, (o + 1) % 4, 2), 32'h01FF_01FF, "window row bits");
    end

    // Byte strobes, and address bits 1:0
    reg_write(REG_TOLERANCE, 32'h0011_2233);
    reg_write(REG_TOLERANCE, 32'hAABB_CCDD, 1'b0, 4'b0010);
    reg_expect(REG_TOLERANCE, 32'h0011_CC33, "tolerance after a write of byte 1");
    reg_write(REG_TOLERANCE, 32'h0066_7788, 1'b0, 4'b0101);
    reg_expect(REG_TOLERANCE, 32'h0066_CC88, "tolerance after a write of bytes 0 and 2");
    reg_write(REG_TOLERANCE + 12'd3, 32'h0000_0042);
    reg_expect(REG_TOLERANCE + 12'd2, 32'h0000_0042, "tolerance written and read at unaligned addresses");

    // Each byte strobe alone, and none, on every kind of register
    expect_strobes(REG_FRAME, 32'h01FF_007F, "frame");
    expect_strobes(REG_LOST_TIME, 32'h00FF_FFFF, "lost time");
    expect_strobes(REG_VBLANK_TIME, 32'h00FF_FFFF, "blanking time");
    expect_strobes(window_address(1, 2, 0), 32'h0000_0031, "window control");
    expect_strobes(window_address(2, 1, 1), 32'h003F_3F3F, "window columns");
    expect_strobes(window_address(3, 0, 2), 32'h01FF_01FF, "window rows");

    // Byte 0 of the output enable would start the outputs, so it stays out
    reg_write(REG_OUT_ENABLE, 32'hFFFF_FFFF, 1'b0, 4'b1110);
    reg_expect(REG_OUT_ENABLE, 32'd0, "output enable after a write without byte 0");

    // Address before data and data before address, each response taken late
    for (int order = 1; order <= 2; order++) begin
      u_axi.write_order    = order;
      u_axi.response_delay = order;
      reg_write(REG_LOST_TIME, 32'h0001_3579 * order);
      reg_write(window_address(order, 3 - order, 2), {7'd0, 9'(100 * order), 7'd0, 9'(order)});
      reg_expect(REG_LOST_TIME, 32'h0001_3579 * order, "lost time after a write with its channels apart");
      reg_expect(window_address(order, 3 - order, 2), {7'd0, 9'(100 * order), 7'd0, 9'(order)},
                 "window rows after a write with its channels apart");
    end
    u_axi.write_order    = 0;
    u_axi.response_delay = 0;

    // Read-only, write-only and unmapped addresses
    reg_write(REG_ID, 32'd0);
    reg_expect(REG_ID, ID_VALUE, "identification after a write");
    reg_read(REG_PARAMS, value);
    reg_write(REG_PARAMS, ~value);
    reg_expect(REG_PARAMS, value, "parameters after a write");
    reg_write(REG_STORE, 32'd0);
    reg_expect(REG_STORE, 32'd1, "store status after a write");
    reg_expect(REG_PROBE, 32'd0, "write-only probe register");
    reg_expect(REG_LAT_CLEAR, 32'd0, "write-only clear register");
    for (int n = 0; n < 7; n++) begin
      reg_write(UNMAPPED[n], 32'hFFFF_FFFF);
      reg_expect(UNMAPPED[n], 32'd0, "unmapped address");
    end

    // Read and write of one register on the same edge
    reg_write(REG_TOLERANCE, 32'h0000_1234);
    axi_access(3, REG_TOLERANCE, 32'h0000_5678, 4'hF, 1'b0, seen, ok);
    order = u_axi.answer_order;
    if (ok) begin
      mirror_write(REG_TOLERANCE, 32'h0000_5678);
      if ((order == 0 && seen !== 32'h0000_1234) || (order == 2 && seen !== 32'h0000_5678) ||
          (order == 1 && seen !== 32'h0000_1234 && seen !== 32'h0000_5678)) begin
        fail($sformatf("read with a write of the same register gave %h (order %0d)", seen, order));
      end
    end
    reg_expect(REG_TOLERANCE, 32'h0000_5678, "tolerance after the same-edge write");
  endtask

  // Grey frames of one slice on every enabled output, since every input is lost
  task automatic configure_crossing_run(logic [3:0] enable);
    set_frame(1, 1);
    set_timing(150, 100, 50);
    for (int o = 0; o < OUTPUTS; o++) begin
      set_window(o, 0, 1'b1, o, 0, 0, 0, 0, 0);
    end
    reg_write(REG_OUT_ENABLE, {28'd0, enable});
  endtask

  // Frames counted over a window of a few slices after the queued ones have drained
  task automatic expect_frames(logic [3:0] enable, string what);
    int frames_seen [OUTPUTS];
    wait_cycles(10 * slice_limit);
    for (int o = 0; o < OUTPUTS; o++) begin
      frames_seen[o] = output_frames[o];
    end
    wait_cycles(4 * slice_limit);
    for (int o = 0; o < OUTPUTS; o++) begin
      if (enable[o] && output_frames[o] < frames_seen[o] + 2) begin
        fail($sformatf("%s: enabled output %0d gave %0d frames", what, o, output_frames[o] - frames_seen[o]));
      end
      if (!enable[o] && output_frames[o] != frames_seen[o]) begin
        fail($sformatf("%s: disabled output %0d gave %0d frames", what, o, output_frames[o] - frames_seen[o]));
      end
    end
  endtask

  // A disabled output shows no frame from its first frame start after a core reset
  task automatic expect_frames_after_reset(logic [3:0] enable, string what);
    int frames_seen [OUTPUTS];
    for (int o = 0; o < OUTPUTS; o++) begin
      frames_seen[o] = output_frames[o];
    end
    wait_cycles(4 * slice_limit);
    for (int o = 0; o < OUTPUTS; o++) begin
      if (enable[o] && output_frames[o] < frames_seen[o] + 2) begin
        fail($sformatf("%s: enabled output %0d gave %0d frames", what, o, output_frames[o] - frames_seen[o]));
      end
      if (!enable[o] && output_frames[o] != frames_seen[o]) begin
        fail($sformatf("%s: disabled output %0d gave %0d frames", what, o, output_frames[o] - frames_seen[o]));
      end
    end
  endtask

  task automatic run_crossing();
    logic [31:0] value;
    logic [3:0]  enable;
    logic [3:0]  lost;
    logic [3:0]  done;
    logic [3:0]  stalled;
    longint      taken;
    string       what;
    int          kind;
    int          offset;

    set_watchdog(150000);
    register_checks();
    config_timing = 1'b0;
    configure_crossing_run(4'hF);
    expect_frames(4'hF, "grey frames with every input lost");

    // Core resets at every cycle of the transfer, then AXI resets over its first cycles
    for (int step = 0; step < 16; step++) begin
      kind   = step < 10 ? 0 : 1;
      offset = step < 10 ? step : 2 * (step - 10);
      enable = 4'(step * 7 + 3);
      what   = $sformatf("%s reset %0d cycles after a write of output enable %b",
                         kind == 0 ? "core" : "AXI", offset, enable);
      note(what);
      taken  = u_axi.write_taken;
      fork
        reg_write(REG_OUT_ENABLE, {28'd0, enable});
        begin
          while (u_axi.write_taken == taken) begin
            @(posedge clk);
          end
          repeat (offset) @(posedge clk);
          @(negedge clk);
          if (kind == 0) begin
            assert_core();
          end else begin
            assert_axi();
          end
          wait_cycles(RESET_CYCLES);
          u_axi.axi_setup_point();
          if (kind == 0) begin
            release_core();
          end else begin
            release_axi();
          end
        end
      join

      if (kind == 0) begin
        // The register block keeps the value, and the core takes it up again
        if (output_enable != enable) begin
          fail($sformatf("%s: write did not complete", what));
        end
        reg_expect(REG_OUT_ENABLE, {28'd0, enable}, what);
        wait_store_ready();
        wait_cycles(160);
        expect_frames_after_reset(enable, what);
      end else begin
        // Reset values reach the core and stop every output, then the restored ones start them
        reg_expect(REG_OUT_ENABLE, 32'd0, what);
        reg_expect(REG_FRAME, FRAME_RESET, what);
        expect_frames(4'h0, what);
        configure_crossing_run(enable);
        expect_frames(enable, what);
      end

      // A probe crosses to the core and its result comes back
      reg_write(REG_LAT_CLEAR, 32'd1);
      reg_write(REG_PROBE, {26'd0, 2'(step), 2'd0, 2'(step + kind)});
      wait_cycles(48);
      reg_read(REG_LATENCY + 12'(4 * ((step + kind) % 4)), value);
      if (value[8 * (step % 4) +: 8] == 0) begin
        fail($sformatf("%s: probe of decoder %0d bank %0d gave no latency", what, (step + kind) % 4, step % 4));
      end
    end
    read_status(stalled, lost, done);
    if (lost != 4'hF || done != 4'h0 || stalled != 4'h0) begin
      fail($sformatf("input status stalled %b lost %b done %b with no input traffic", stalled, lost, done));
    end
    expect_lost_from_release();
  endtask

  // With no row completed since a core reset, the lost time counts from its release
  task automatic expect_lost_from_release();
    logic [31:0] value;
    longint      taken;
    longint      due;

    set_timing(LOST_CHECK_TIME, 100, 50);
    @(negedge clk);
    assert_core();
    wait_cycles(RESET_CYCLES);
    u_axi.axi_setup_point();
    release_core();
    due = core_release + LOST_CHECK_TIME;
    do begin
      reg_read(REG_IN_STATUS, value);
      taken = u_axi.read_taken;
      if (value[7:4] != 4'h0 && value[7:4] != 4'hF) begin
        fail($sformatf("inputs %b lost at %0d cycles after a core reset, the others not", value[7:4],
                       taken - core_release));
        return;
      end
      if (value[7:4] == 4'hF && taken + 2 < due) begin
        fail($sformatf("inputs lost %0d cycles after a core reset, LOST_TIME is %0d", taken - core_release,
                       LOST_CHECK_TIME));
      end
      if (value[7:4] == 4'h0 && taken > due + LOST_LATE) begin
        fail($sformatf("inputs not lost %0d cycles after a core reset, LOST_TIME is %0d", taken - core_release,
                       LOST_CHECK_TIME));
        return;
      end
    end while (value[7:4] != 4'hF);
    note($sformatf("inputs read as lost %0d cycles after the core reset release", taken - core_release));
  endtask

  // ==========================================================================
  // Last tag through a row without the input
  // ==========================================================================

  // At H = 255 a row of the input frame before has a tag step of 2. Output 1
  // shows input 1 in rows 0 and 2 and input 0 alone in row 1, so its last tag
  // of input 1 must step in row 1, or row 2 of input 1 reads as the old one
  // and the output waits for it without end.
  task automatic run_tag_step();
    logic [3:0] inputs;
    longint     row;

    inputs = set_inputs();
    row    = row_cycles(2, set_width);
    set_watchdog(30 * row + 30000);
    set_frame(set_width, 255);
    set_timing(int'(20 * row), int'(20 * row), int'(4 * row));
    set_window(1, 0, 1'b1, 1, 0, 63, 0, 0, 0);
    set_window(1, 1, 1'b1, 0, 0, 63, 0, 1, 1);
    set_window(1, 2, 1'b1, 1, 0, 63, 0, 2, 254);
    reg_write(REG_OUT_ENABLE, 32'h2);

    input_live[0] = 1'b1;
    input_live[1] = 1'b1;
    pace_inputs(4'b0011, set_width);
    play(0, stream_list[0], 0, 6 * set_width * BEATS);
    play(1, stream_list[1 % stream_count], 0, 6 * set_width * BEATS);
    wait_rows(4'b0010, 5, 12 * row);
    wait_inputs_idle(4'b0011, 4 * row);
    expect_counters(4'b0000, "tag step");
  endtask

  // ==========================================================================
  // Decoder placements in step
  // ==========================================================================

  // The four decoders are one partition behind links of equal depth, and a
  // lone decoder meets no read contention, so each one shows the same frame
  // in the same cycles after a core reset. Each output in turn is the only
  // one enabled through a core reset, input 0 plays one frame from the same
  // cycle after the release, and the first beat of every slice must come in
  // the same cycle as on output 0.
  localparam int PLACEMENT_START = 300;

  longint placement_first [OUTPUTS][MAX_SLICES];

  task automatic run_placements();
    logic [3:0] inputs;
    longint     row;
    longint     released;
    longint     start;
    int         slices;
    int         taken;

    inputs = set_inputs();
    row    = row_cycles(1, set_width);
    slices = set_width * set_height;
    set_watchdog(OUTPUTS * (8 * set_height * row + 4000) + 20000);
    set_frame(set_width, set_height);
    set_timing(int'(8 * set_height * row), int'(8 * set_height * row), int'(row));
    for (int o = 0; o < OUTPUTS; o++) begin
      set_window(o, 0, 1'b1, 0, 0, 63, 0, 0, 511);
    end

    for (int o = 0; o < OUTPUTS; o++) begin
      reg_write(REG_OUT_ENABLE, 32'(1 << o));
      @(negedge clk);
      assert_core();
      wait_cycles(RESET_CYCLES);
      release_core();
      released = cycle;
      wait_cycles(PLACEMENT_START);
      input_live[0] = 1'b1;
      pace_inputs(4'b0001, set_width);
      play(0, stream_list[0], 0, slices * BEATS);

      // First beat of every slice, counted from the release
      taken = 0;
      start = cycle;
      while (taken < slices) begin
        @(negedge clk);
        if (output_beats[o] > taken * BEATS) begin
          placement_first[o][taken] = cycle - released;
          taken++;
        end
        if (cycle - start > 8 * set_height * row) begin
          fail($sformatf("output %0d alone showed %0d of %0d slices", o, taken, slices));
          report();
        end
      end
      wait_inputs_idle(4'b0001, 4 * row);
      input_live[0] = 1'b0;
      if (o > 0) begin
        for (int n = 0; n < slices; n++) begin
          if (placement_first[o][n] != placement_first[0][n]) begin
            fail($sformatf("output %0d alone: slice %0d starts %0d cycles after the release, on output 0 %0d",
                           o, n, placement_first[o][n], placement_first[0][n]));
            break;
          end
        end
      end
    end
    note($sformatf("every output alone: first slice %0d cycles and last slice %0d cycles after the release",
                   placement_first[0][0], placement_first[0][slices - 1]));
    expect_counters(4'b0000, "decoder placements");
  endtask

  // ==========================================================================
  // Row start after a one-cycle lost flag
  // ==========================================================================

  // Output 3 shows input 0 alone at W = 1 and H = 16, with vout_ready held
  // from each core reset. When input 0 has sent rows 0 to 7, decoder 3 holds
  // rows 0 to 3 unsent and has started row 4, whose slot row 6 rewrites, so
  // every try counts one overrun for that fetch. The first beat of row 8 is
  // taken LOST_EDGE_GAP cycles after that of row 7, and a LOST_TIME three
  // cycles shorter makes input 0 lost for exactly one cycle, the last before
  // its progress shows row 8. The release of vout_ready sets the cycle in
  // which row 5 starts, with input 0 two rows ahead. A start before the lost
  // flag counts input 0 overwritten, the flag then clears its last tag, and
  // row 6 waits for it. The decoder clears the valid bit one cycle before its
  // row rule sees the flag, so a start in the cycle after the flag still
  // counts input 0 overwritten and must take its last tag again, and row 6
  // then counts a third overrun. A later start counts only row 4's. Each try
  // begins at a core reset, and the latest release that counts row 5's
  // overrun is found by halving.
  localparam int LOST_EDGE_HEIGHT = 16;
  localparam int LOST_EDGE_START  = 200;
  localparam int LOST_EDGE_GAP    = 1200;
  localparam int LOST_EDGE_WAIT   = 900;

  // Cycles from play to the first beat taken
  localparam int LOST_EDGE_LEAD   = 4;

  // Releases on either side of the one that starts row 5 in the cycle after
  // the lost flag, which is 3,048 cycles after the core reset release
  localparam int LOST_EDGE_EARLY  = 2900;
  localparam int LOST_EDGE_LATE   = 3200;

  int lost_edge_tries = 0;

  // Overruns of decoder 3 for one release, in cycles after the core reset release
  task automatic lost_edge_try(int release_at, output int overruns);
    logic [31:0] value;
    longint      released;
    longint      first_row7;

    hold_outputs(4'b1000, 1'b1);
    @(negedge clk);
    assert_core();
    wait_cycles(RESET_CYCLES);
    release_core();
    released = cycle;
    fork
      begin
        wait_cycles(release_at);
        hold_outputs(4'b1000, 1'b0);
      end
      begin
        wait_cycles(LOST_EDGE_START);
        play(0, stream_list[0], 0, 8 * BEATS);
        wait_inputs_idle(4'b0001, 16 * BEATS);
        first_row7 = encoder_first[0];
        while (cycle < first_row7 + LOST_EDGE_GAP - LOST_EDGE_LEAD) begin
          @(negedge clk);
        end
        play(0, stream_list[0], 8 * BEATS, BEATS, 1'b0);
        wait_inputs_idle(4'b0001, 4 * BEATS);
        if (encoder_first[0] != first_row7 + LOST_EDGE_GAP) begin
          fail($sformatf("lost edge: row 8 of input 0 taken %0d cycles after row 7, not %0d",
                         encoder_first[0] - first_row7, LOST_EDGE_GAP));
        end
      end
    join
    while (cycle < released + release_at + LOST_EDGE_WAIT) begin
      @(negedge clk);
    end
    reg_read(REG_OVERRUNS + 12'(4 * 3), value);
    overruns = int'(value[15:0]);
    lost_edge_tries++;
    note($sformatf("lost edge: release at %0d, %0d overruns", release_at, overruns));
  endtask

  task automatic run_lost_edge();
    int low;
    int high;
    int middle;
    int overruns;
    int at_low;

    void'(set_inputs());
    set_watchdog(40 * (LOST_EDGE_LATE + LOST_EDGE_WAIT) + 20000);
    set_frame(1, LOST_EDGE_HEIGHT);
    set_timing(LOST_EDGE_GAP - 3, 1000000, 1000000);
    set_window(3, 0, 1'b1, 0, 0, 63, 0, 0, 511);
    reg_write(REG_OUT_ENABLE, 32'h8);
    grey_allowed[3][0] = 1'b1;
    lag_check[3]       = 1'b0;

    // Row 5 overwritten at the early release and waiting at the late one
    lost_edge_try(LOST_EDGE_EARLY, at_low);
    lost_edge_try(LOST_EDGE_LATE, overruns);
    if (at_low != 2 || overruns != 1) begin
      fail($sformatf("lost edge: %0d overruns with release at %0d and %0d at %0d, expected 2 and 1",
                     at_low, LOST_EDGE_EARLY, overruns, LOST_EDGE_LATE));
      return;
    end

    // Latest release that counts row 5 overwritten
    low  = LOST_EDGE_EARLY;
    high = LOST_EDGE_LATE;
    while (high - low > 1) begin
      middle = (low + high) / 2;
      lost_edge_try(middle, overruns);
      if (overruns >= 2) begin
        low    = middle;
        at_low = overruns;
      end else begin
        high = middle;
      end
    end
    note($sformatf("lost edge: latest release with row 5 overwritten at %0d after %0d tries", low, lost_edge_tries));
    if (at_low != 3) begin
      fail($sformatf("lost edge: the latest release whose row 5 counts an overrun gives %0d, not 3", at_low));
    end
  endtask

  // ==========================================================================
  // FRAME made lower while an output frame is open
  // ==========================================================================

  // Output 0 shows input 0 in rows 0 to 3 and input 1 in rows 4 to 7 at
  // W = 2 and H = 8. It is disabled after two frames, opens a frame of 8 rows
  // with both inputs between frames, and FRAME is then written to H = 4
  // before the inputs go on. Rows 4 to 7 of the open frame are rows that the
  // inputs' new frames lack, so they wait for no input and go out mid-grey
  // without an overrun, and the next frame has 4 rows. The last tags step
  // through those 4 rows, so that frame shows the second input frame after
  // the write, as the scoreboard's row instances follow.
  localparam int LOWER_FRAME_PERIOD = 600;
  localparam int LOWER_FRAME_OPEN   = 300;
  localparam int LOWER_FRAME_RESUME = 50;
  localparam int LOWER_FRAME_NEW    = 6;

  // Output 0 must take a beat within quiet_limit cycles while quiet_check is set
  bit     quiet_check   = 1'b0;
  longint quiet_limit   = 0;
  longint quiet_from    = 0;
  longint quiet_longest = 0;
  int     quiet_beats   = 0;

  always @(negedge clk) begin
    if (!quiet_check || output_beats[0] != quiet_beats) begin
      quiet_beats = output_beats[0];
      quiet_from  = cycle;
    end else begin
      if (cycle - quiet_from > quiet_longest) begin
        quiet_longest = cycle - quiet_from;
      end
      if (cycle - quiet_from > quiet_limit) begin
        fail($sformatf("output 0 took no beat for %0d cycles while the inputs sent (row %0d of frame %0d)",
                       quiet_limit, sink_row[0], output_frames[0]));
        report();
      end
    end
  end

  // One slice of inputs 0 and 1 every LOWER_FRAME_PERIOD cycles, from stream slice first on
  task automatic lower_frame_send(int first, int slices, int frame_slices);
    longint start;
    start = cycle;
    for (int n = 0; n < slices; n++) begin
      while (cycle < start + longint'(n) * LOWER_FRAME_PERIOD) begin
        @(negedge clk);
      end
      for (int i = 0; i < 2; i++) begin
        if (source_play[i]) begin
          fail($sformatf("lower frame: input %0d still sends a slice after %0d cycles", i, LOWER_FRAME_PERIOD));
        end
        play(i, stream_list[i % stream_count], (first + n) * BEATS, BEATS, n % frame_slices == 0);
      end
    end
    wait_inputs_idle(4'b0011, LOWER_FRAME_PERIOD);
  endtask

  task automatic run_lower_frame();
    longint row;
    longint started;
    longint gap_limit;
    int     grey;

    void'(set_inputs());
    row = 2 * LOWER_FRAME_PERIOD;
    set_watchdog(80 * row + 30000);
    set_frame(2, 8);
    set_timing(int'(20 * row), int'(20 * row), int'(4 * row));
    set_window(0, 0, 1'b1, 0, 0, 63, 0, 0, 3);
    set_window(0, 1, 1'b1, 1, 0, 63, 0, 4, 7);
    reg_write(REG_OUT_ENABLE, 32'h1);
    check_codec(stream_list[0], 3);
    check_codec(stream_list[1 % stream_count], 3);
    input_live[0] = 1'b1;
    input_live[1] = 1'b1;

    // In step, the output waits at most for the row after the one it showed
    // last, and after the open frame for row 0 of the second input frame
    // after the write. One input frame of the new height and the bench's lag
    // margin bound both waits.
    quiet_limit = 4 * row + LAG_MARGIN;

    // Two frames of 2 x 8, the output disabled during the second
    quiet_check = 1'b1;
    fork
      lower_frame_send(0, 32, 16);
      begin
        while (!(output_frames[0] == 1 && sink_in_frame[0] && sink_row[0] >= 2)) begin
          @(negedge clk);
        end
        reg_write(REG_OUT_ENABLE, 32'h0);
      end
    join
    quiet_check = 1'b0;
    note($sformatf("lower frame: output 0 at most %0d cycles without a beat at H = 8", quiet_longest));

    // Output 0 between frames with its enable 0
    while (output_frames[0] < 2 || sink_in_frame[0]) begin
      @(negedge clk);
    end
    wait_cycles(200);
    if (output_frames[0] != 2 || output_rows[0] != 16) begin
      fail($sformatf("lower frame: output 0 stands after %0d frames and %0d rows, not 2 and 16",
                     output_frames[0], output_rows[0]));
    end

    // A frame of 8 rows opens, then FRAME goes to H = 4 before the inputs go on
    held_width[0]      = 2;
    held_height[0]     = 8;
    grey_allowed[0][1] = 1'b1;
    grey               = output_grey[0];
    reg_write(REG_OUT_ENABLE, 32'h1);
    wait_cycles(LOWER_FRAME_OPEN);
    set_frame(2, 4);
    wait_cycles(LOWER_FRAME_RESUME);
    quiet_longest = 0;
    quiet_check   = 1'b1;
    fork
      lower_frame_send(32, 8 * LOWER_FRAME_NEW, 8);
      begin
        // Rows 4 to 7 start one row of slices after the row before
        gap_limit = 2 * slice_limit + 64;
        while (!(output_frames[0] == 2 && sink_in_frame[0] && sink_row[0] == 3)) begin
          @(negedge clk);
        end
        started = output_last[0];
        for (int r = 3; r < 8; r++) begin
          while (output_last[0] == started) begin
            @(negedge clk);
          end
          if (r > 3 && output_last[0] - started > gap_limit) begin
            fail($sformatf("lower frame: row %0d of the open frame started %0d cycles after row %0d", r,
                           output_last[0] - started, r - 1));
          end
          started = output_last[0];
        end

        // The open frame ends with 8 rows, rows 4 to 7 mid-grey
        while (output_frames[0] < 3) begin
          @(negedge clk);
        end
        grey_allowed[0][1] = 1'b0;
        if (output_rows[0] != 24) begin
          fail($sformatf("lower frame: output 0 has %0d rows after the open frame, not 24", output_rows[0]));
        end
        if (output_grey[0] - grey != 8) begin
          fail($sformatf("lower frame: the open frame has %0d mid-grey slices, not 8", output_grey[0] - grey));
        end
        reg_expect(REG_OVERRUNS, 32'd0, "overruns after the open frame");
      end
    join
    quiet_check = 1'b0;
    note($sformatf("lower frame: output 0 at most %0d cycles without a beat after the write", quiet_longest));

    // Frames of 4 rows from the second input frame after the write on
    wait_rows(4'b0001, 24 + 4 * (LOWER_FRAME_NEW - 2), 4 * row);
    wait_cycles(int'(2 * row));
    if (output_frames[0] != 3 + LOWER_FRAME_NEW - 2 || output_rows[0] != 24 + 4 * (LOWER_FRAME_NEW - 2)) begin
      fail($sformatf("lower frame: output 0 ends with %0d frames and %0d rows, not %0d and %0d", output_frames[0],
                     output_rows[0], 3 + LOWER_FRAME_NEW - 2, 24 + 4 * (LOWER_FRAME_NEW - 2)));
    end
    expect_counters(4'b0000, "lower frame");
  endtask

  // ==========================================================================
  // FRAME made higher while an output frame is open
  // ==========================================================================

  // Output 0 shows input 0 whole at W = 1 and H = 135. Input 0 sends one
  // frame and stops, output 0 ends its frame and opens the next with
  // H = 135, and FRAME is then written to H = 256 before input 0 goes on
  // with frames of 256 rows. Input 0 at row 134 is one row behind row 0, so
  // the open frame waits for the rows of the new input frame and shows them
  // without an overrun.
  //
  // The rows that the open frame showed have left the band store by the
  // time it ends, so row 0 of the first frame of 256 rows can only show row 0
  // of the next input frame. That row waits up to 122 input rows for it, and
  // the scoreboard is moved to that row instance. The next frame is in step.
  localparam int HIGHER_FRAME_PERIOD = 450;
  localparam int HIGHER_FRAME_OLD    = 135;
  localparam int HIGHER_FRAME_NEW    = 256;
  localparam int HIGHER_FRAME_OPEN   = 100;
  localparam int HIGHER_FRAME_RESUME = 50;

  // One slice of input 0 every HIGHER_FRAME_PERIOD cycles, from stream slice first on
  task automatic higher_frame_send(int first, int slices, int frame_slices);
    longint start;
    start = cycle;
    for (int n = 0; n < slices; n++) begin
      while (cycle < start + longint'(n) * HIGHER_FRAME_PERIOD) begin
        @(negedge clk);
      end
      if (source_play[0]) begin
        fail($sformatf("higher frame: input 0 still sends a slice after %0d cycles", HIGHER_FRAME_PERIOD));
      end
      play(0, stream_list[0], (first + n) * BEATS, BEATS, n % frame_slices == 0);
    end
    wait_inputs_idle(4'b0001, HIGHER_FRAME_PERIOD);
  endtask

  task automatic run_higher_frame();
    longint period;
    longint closed;
    longint waited;
    int     next_first;
    int     rows;

    void'(set_inputs());
    period = HIGHER_FRAME_PERIOD;
    set_watchdog(longint'(HIGHER_FRAME_OLD + 3 * HIGHER_FRAME_NEW + 8) * period + 20000);
    set_frame(1, HIGHER_FRAME_OLD);
    set_window(0, 0, 1'b1, 0, 0, 63, 0, 0, 511);
    reg_write(REG_OUT_ENABLE, 32'h1);
    check_codec(stream_list[0], 3);
    input_live[0] = 1'b1;

    // In step, output 0 waits at most for the row after the one it showed last
    quiet_limit   = 2 * period + LAG_MARGIN;
    quiet_longest = 0;
    quiet_check   = 1'b1;

    // One input frame of 135 rows
    higher_frame_send(0, HIGHER_FRAME_OLD, HIGHER_FRAME_OLD);
    while (output_frames[0] < 1) begin
      @(negedge clk);
    end

    // A frame of 135 rows opens, then FRAME goes to H = 256 before input 0 goes on
    wait_cycles(HIGHER_FRAME_OPEN);
    if (output_beats[0] != HIGHER_FRAME_OLD * BEATS) begin
      fail($sformatf("higher frame: output 0 sent %0d beats of its next frame before the FRAME write",
                     output_beats[0] - HIGHER_FRAME_OLD * BEATS));
    end
    held_width[0]  = 1;
    held_height[0] = HIGHER_FRAME_OLD;
    set_frame(1, HIGHER_FRAME_NEW);
    wait_cycles(HIGHER_FRAME_RESUME);
    fork
      higher_frame_send(HIGHER_FRAME_OLD, 3 * HIGHER_FRAME_NEW, HIGHER_FRAME_NEW);
      begin
        // The open frame ends with 135 rows of the new input frame
        while (output_frames[0] < 2) begin
          @(negedge clk);
        end
        closed      = cycle;
        quiet_check = 1'b0;
        next_first  = HIGHER_FRAME_OLD + HIGHER_FRAME_NEW;
        g_output[0].u_sink.expected[0] = next_first;
        if (output_rows[0] != 2 * HIGHER_FRAME_OLD) begin
          fail($sformatf("higher frame: output 0 has %0d rows after the open frame, not %0d", output_rows[0],
                         2 * HIGHER_FRAME_OLD));
        end
        reg_expect(REG_OVERRUNS, 32'd0, "higher frame: overruns after the open frame");

        // Row 0 of the first frame of 256 rows follows row 0 of the next input frame
        while (output_last[0] < closed) begin
          @(negedge clk);
        end
        waited = output_last[0] - closed;
        if (rows_sent[0] <= next_first) begin
          fail($sformatf("higher frame: the first frame of %0d rows started before row 0 of the next input frame",
                         HIGHER_FRAME_NEW));
        end else if (output_last[0] - row_sent[0][next_first] > LAG_MARGIN) begin
          fail($sformatf("higher frame: the first frame of %0d rows started %0d cycles after its input row",
                         HIGHER_FRAME_NEW, output_last[0] - row_sent[0][next_first]));
        end
        quiet_check = 1'b1;
        note($sformatf("higher frame: the first frame of %0d rows waited %0d cycles for row 0", HIGHER_FRAME_NEW,
                       waited));

        // Within two input frames of its start, then one more frame in step
        while (output_frames[0] < 3) begin
          @(negedge clk);
        end
        if (cycle - closed > 2 * HIGHER_FRAME_NEW * period + LAG_MARGIN) begin
          fail($sformatf("higher frame: the first frame of %0d rows took %0d cycles", HIGHER_FRAME_NEW,
                         cycle - closed));
        end
        while (output_frames[0] < 4) begin
          @(negedge clk);
        end
      end
    join
    quiet_check = 1'b0;
    note($sformatf("higher frame: output 0 at most %0d cycles without a beat outside the wait for row 0",
                   quiet_longest));

    // Nothing more once input 0 has stopped
    wait_cycles(int'(2 * period));
    rows = 2 * HIGHER_FRAME_OLD + 2 * HIGHER_FRAME_NEW;
    if (output_frames[0] != 4 || output_rows[0] != rows || sink_in_frame[0]) begin
      fail($sformatf("higher frame: output 0 ends with %0d frames and %0d rows, not 4 and %0d", output_frames[0],
                     output_rows[0], rows));
    end
    if (output_grey[0] != 0) begin
      fail($sformatf("higher frame: output 0 sent %0d mid-grey slices", output_grey[0]));
    end
    expect_counters(4'b0000, "higher frame");
  endtask

  // ==========================================================================
  // FRAME made lower while an output frame is open, input in step
  // ==========================================================================

  // Output 0 shows input 0 whole at W = 1 and H = 100, and input 0 sends a
  // slice every 1,440 cycles, the slice period of the specification. Input 0
  // stops after one frame, output 0 ends its frame and opens the next with
  // H = 100, and FRAME is then written to H = 20 before input 0 goes on with
  // frames of 20 rows. The open frame shows rows 0 to 19 of the new input
  // frame and sends rows 20 to 99 mid-grey at the decoder's pace, while the
  // input sends about 21 rows more.
  //
  // The frames after it must follow input 0 in step. Row 0 of the first frame
  // of 20 rows shows row 0 of the input frame that holds the input's last
  // row, or of the next one if that row has left the band store, so the
  // scoreboard may move on for that row alone.
  localparam int LOWER_OPEN_PERIOD = 1440;
  localparam int LOWER_OPEN_OLD    = 100;
  localparam int LOWER_OPEN_NEW    = 20;
  localparam int LOWER_OPEN_FRAMES = 6;
  localparam int LOWER_OPEN_WAIT   = 100;
  localparam int LOWER_OPEN_RESUME = 50;

  // One slice of input 0 every LOWER_OPEN_PERIOD cycles, from stream slice first on
  task automatic lower_open_send(int first, int slices, int frame_slices);
    longint start;
    start = cycle;
    for (int n = 0; n < slices; n++) begin
      while (cycle < start + longint'(n) * LOWER_OPEN_PERIOD) begin
        @(negedge clk);
      end
      if (source_play[0]) begin
        fail($sformatf("lower open frame: input 0 still sends a slice after %0d cycles", LOWER_OPEN_PERIOD));
      end
      play(0, stream_list[0], (first + n) * BEATS, BEATS, n % frame_slices == 0);
    end
    wait_inputs_idle(4'b0001, LOWER_OPEN_PERIOD);
  endtask

  task automatic run_lower_frame_open();
    longint period;
    longint closed;
    longint started;
    longint ended;
    longint gap_limit;
    longint frame_limit;
    int     latest;
    int     next_first;
    int     shown;
    int     sent;

    void'(set_inputs());
    period = LOWER_OPEN_PERIOD;
    set_watchdog(longint'(LOWER_OPEN_OLD + LOWER_OPEN_FRAMES * LOWER_OPEN_NEW + 8) * period + 20000);
    set_frame(1, LOWER_OPEN_OLD);
    set_window(0, 0, 1'b1, 0, 0, 63, 0, 0, 511);
    reg_write(REG_OUT_ENABLE, 32'h1);
    check_codec(stream_list[0], 3);
    input_live[0] = 1'b1;

    // In step, output 0 waits at most for the row after the one it showed last
    quiet_limit   = 2 * period + LAG_MARGIN;
    quiet_longest = 0;
    quiet_check   = 1'b1;

    // One input frame of 100 rows
    lower_open_send(0, LOWER_OPEN_OLD, LOWER_OPEN_OLD);
    while (output_frames[0] < 1) begin
      @(negedge clk);
    end

    // A frame of 100 rows opens, then FRAME goes to H = 20 before input 0 goes on
    wait_cycles(LOWER_OPEN_WAIT);
    if (output_beats[0] != LOWER_OPEN_OLD * BEATS) begin
      fail($sformatf("lower open frame: output 0 sent %0d beats of its next frame before the FRAME write",
                     output_beats[0] - LOWER_OPEN_OLD * BEATS));
    end
    held_width[0]      = 1;
    held_height[0]     = LOWER_OPEN_OLD;
    grey_allowed[0][0] = 1'b1;
    set_frame(1, LOWER_OPEN_NEW);
    wait_cycles(LOWER_OPEN_RESUME);

    // Row 0 of the first frame of 20 rows may wait one input frame
    quiet_limit = (LOWER_OPEN_NEW + 2) * period + LAG_MARGIN;
    frame_limit = 2 * LOWER_OPEN_NEW * period + LAG_MARGIN;
    sent        = LOWER_OPEN_OLD + LOWER_OPEN_FRAMES * LOWER_OPEN_NEW;
    fork
      lower_open_send(LOWER_OPEN_OLD, LOWER_OPEN_FRAMES * LOWER_OPEN_NEW, LOWER_OPEN_NEW);
      begin
        // Rows 20 to 99 start one row of slices after the row before
        gap_limit = 2 * slice_limit + 64;
        while (!(output_frames[0] == 1 && sink_in_frame[0] && sink_row[0] == LOWER_OPEN_NEW)) begin
          @(negedge clk);
        end
        started = output_last[0];
        for (int r = LOWER_OPEN_NEW; r < LOWER_OPEN_OLD; r++) begin
          while (output_last[0] == started) begin
            @(negedge clk);
          end
          if (output_last[0] - started > gap_limit) begin
            fail($sformatf("lower open frame: row %0d of the open frame started %0d cycles after row %0d", r,
                           output_last[0] - started, r - 1));
          end
          started = output_last[0];
        end

        // The open frame ends with its own 100 rows, rows 20 to 99 mid-grey
        while (output_frames[0] < 2) begin
          @(negedge clk);
        end
        closed             = cycle;
        grey_allowed[0][0] = 1'b0;
        latest             = rows_sent[0] - 1;
        next_first         = latest - (latest - LOWER_OPEN_OLD) % LOWER_OPEN_NEW;
        g_output[0].u_sink.expected[0] = next_first;
        resync_allowed[0]  = 1'b1;
        if (output_rows[0] != 2 * LOWER_OPEN_OLD) begin
          fail($sformatf("lower open frame: output 0 has %0d rows after the open frame, not %0d", output_rows[0],
                         2 * LOWER_OPEN_OLD));
        end
        if (output_grey[0] != LOWER_OPEN_OLD - LOWER_OPEN_NEW) begin
          fail($sformatf("lower open frame: the open frame has %0d mid-grey slices, not %0d", output_grey[0],
                         LOWER_OPEN_OLD - LOWER_OPEN_NEW));
        end
        reg_expect(REG_OVERRUNS, 32'd0, "lower open frame: overruns after the open frame");

        // Row 0 of the first frame of 20 rows follows its input row
        while (output_last[0] < closed) begin
          @(negedge clk);
        end
        started = output_last[0];
        while (output_rows[0] < 2 * LOWER_OPEN_OLD + 1) begin
          @(negedge clk);
        end
        resync_allowed[0] = 1'b0;
        shown = g_output[0].u_sink.expected[0] - 1;
        note($sformatf("lower open frame: input 0 at row %0d as the open frame ended, row %0d shown after %0d cycles",
                       latest, shown, started - closed));
        if (shown < next_first || started - row_sent[0][shown] > LAG_MARGIN) begin
          fail($sformatf("lower open frame: the first frame of %0d rows shows row %0d, %0d cycles after it was sent",
                         LOWER_OPEN_NEW, shown, started - row_sent[0][shown]));
        end

        // Two frames of 20 rows, each within two input frames of its start
        while (output_frames[0] < 3) begin
          @(negedge clk);
        end
        ended = cycle;
        if (ended - closed > frame_limit) begin
          fail($sformatf("lower open frame: the first frame of %0d rows took %0d cycles", LOWER_OPEN_NEW,
                         ended - closed));
        end
        while (output_frames[0] < 4) begin
          @(negedge clk);
        end
        if (cycle - ended > frame_limit) begin
          fail($sformatf("lower open frame: the second frame of %0d rows took %0d cycles", LOWER_OPEN_NEW,
                         cycle - ended));
        end
      end
    join
    quiet_check = 1'b0;
    note($sformatf("lower open frame: output 0 at most %0d cycles without a beat", quiet_longest));

    // Every input row from that row 0 on, and nothing more once input 0 has stopped
    wait_cycles(int'(2 * period));
    if (output_rows[0] != 2 * LOWER_OPEN_OLD + sent - shown || sink_in_frame[0]) begin
      fail($sformatf("lower open frame: output 0 ends with %0d rows, not %0d", output_rows[0],
                     2 * LOWER_OPEN_OLD + sent - shown));
    end
    if (output_grey[0] != LOWER_OPEN_OLD - LOWER_OPEN_NEW) begin
      fail($sformatf("lower open frame: output 0 sent %0d mid-grey slices, not %0d", output_grey[0],
                     LOWER_OPEN_OLD - LOWER_OPEN_NEW));
    end
    expect_counters(4'b0000, "lower open frame");
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin
    string test;
    string set_name;
    for (int i = 0; i < INPUTS; i++) begin
      source_play[i]       = 1'b0;
      source_junk[i]       = 0;
      source_jump_from[i]  = -1;
      source_remaining[i]  = 0;
      source_position[i]   = 0;
      source_stream[i]     = i;
      source_sof_next[i]   = 1'b1;
      source_frame_left[i] = 1;
      source_loop[i]       = 1'b0;
      source_pauses[i]     = 1'b0;
      source_row_gap[i]    = 0;
      source_next_pause[i] = 0;
      pause_count[i]       = 0;
      stream_slices[i]     = 0;
      taken_after_reset[i] = 0;
      input_live[i]        = 1'b0;
      input_reset(i);
    end
    scoreboard_strict();
    void'($value$plusargs("cases=%s", cases));
    debug = $test$plusargs("debug");
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    note($sformatf("run %s, clock period %0.3f ns", test, period_ns));
    case (test)
      "workload", "single", "onebank", "scales", "wrap", "stall": set_name = test;
      "random_start":                                            set_name = "onebank";
      default:                                                   set_name = "workload";
    endcase
    load_set(set_name);
    startup();

    case (test)
      "workload", "single", "onebank", "scales": run_set(test, test == "onebank" ? 75 : 100);
      "lost_edge":    run_lost_edge();
      "wrap":         run_wrap();
      "backpressure": run_backpressure();
      "stall":        run_stall();
      "resets":       run_resets();
      "random_start": run_random_start();
      "windows":      run_windows();
      "crossing":     run_crossing();
      "lost":         run_lost();
      "tag_step":     run_tag_step();
      "placements":   run_placements();
      "lower_frame":  run_lower_frame();
      "higher_frame": run_higher_frame();
      "lower_frame_open": run_lower_frame_open();
      default: fail($sformatf("unknown run %s", test));
    endcase
    if (test == "workload") begin
      workload_figures();
    end
    if (test == "single") begin
      scale_two_row();
    end
    report();
  end

endmodule
