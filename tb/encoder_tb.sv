// ============================================================================
// encoder_tb.sv : self-checking bench of the encoder partition
// ============================================================================

module encoder_tb;

  localparam int  STALL        = 256;
  localparam int  RESET_CYCLES = 16;
  localparam int  RESET_ACTS   = 3;
  localparam int  CLEAR_CYCLES = 130;
  localparam int  QUIET_CYCLES = 3000;
  localparam int  RISE_MARGIN  = 1000;
  localparam int  CLEAR_MARGIN = 2000;
  localparam int  RECORDS      = 66;

  // ==========================================================================
  // Clock, cycle count and run options
  // ==========================================================================

  logic   clk;
  longint cycle;
  real    period_ns;
  string  test;
  string  root;
  string  folder;
  longint watchdog;

  initial begin
    watchdog = 200000;
  end

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.7143;
    end
    clk = 1'b0;
    forever begin
      #(period_ns * 0.5 * 1ns);
      clk = ~clk;
    end
  end

  initial begin
    cycle = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         rst_n;
  logic [79:0]  vin_data  [4];
  logic         vin_valid [4];
  logic         vin_sof   [4];
  logic         vin_ready [4];
  logic         wr_valid;
  logic         wr_desc;
  logic [1:0]   wr_bank;
  logic [10:0]  wr_addr;
  logic [255:0] wr_data;
  logic         wr_row_done;
  logic [1:0]   wr_row_input;
  logic [8:0]   wr_row_index;
  logic [7:0]   wr_row_tag;
  logic         wr_row_last;
  logic [6:0]   cfg_width;
  logic [8:0]   cfg_height;
  logic         cfg_store_ready;
  logic [3:0]   sts_stalled;
  logic [11:0]  scan_out;

  encoder dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (12'h000),
    .scan_out        (scan_out),
    .vin0_data       (vin_data[0]),
    .vin0_valid      (vin_valid[0]),
    .vin0_sof        (vin_sof[0]),
    .vin0_ready      (vin_ready[0]),
    .vin1_data       (vin_data[1]),
    .vin1_valid      (vin_valid[1]),
    .vin1_sof        (vin_sof[1]),
    .vin1_ready      (vin_ready[1]),
    .vin2_data       (vin_data[2]),
    .vin2_valid      (vin_valid[2]),
    .vin2_sof        (vin_sof[2]),
    .vin2_ready      (vin_ready[2]),
    .vin3_data       (vin_data[3]),
    .vin3_valid      (vin_valid[3]),
    .vin3_sof        (vin_sof[3]),
    .vin3_ready      (vin_ready[3]),
    .wr_valid        (wr_valid),
    .wr_desc         (wr_desc),
    .wr_bank         (wr_bank),
    .wr_addr         (wr_addr),
    .wr_data         (wr_data),
    .wr_row_done     (wr_row_done),
    .wr_row_input    (wr_row_input),
    .wr_row_index    (wr_row_index),
    .wr_row_tag      (wr_row_tag),
    .wr_row_last     (wr_row_last),
    .cfg_width       (cfg_width),
    .cfg_height      (cfg_height),
    .cfg_store_ready (cfg_store_ready),
    .sts_stalled     (sts_stalled)
  );

  // ==========================================================================
  // Sources and store
  // ==========================================================================

  bit     start;
  bit     restart;
  int     junk_beats [4];
  bit     tail       [4];
  bit     gaps;
  bit     hold_last;
  bit     cut;
  int     twice_at   [4];
  int     twice_gap  [4];
  int     sof_frames [4];
  int     loose_from [4];
  int     inserted   [4];
  bit     timed;
  bit     rotation;
  bit     active     [4];
  bit     finished   [4];
  int     source_errors [4];
  int     longest_slice [4];
  int     slices_timed  [4];
  longint fill_start    [4];
  longint fill_cleared  [4];
  longint tail_start    [4];

  for (genvar i = 0; i < 4; i++) begin : source
    encoder_tb_source #(.INDEX(i)) port (
      .clk                (clk),
      .cycle              (cycle),
      .start              (start),
      .restart            (restart),
      .junk_beats         (junk_beats[i]),
      .tail               (tail[i]),
      .gaps               (gaps),
      .hold_last          (hold_last),
      .cut                (cut),
      .twice_at           (twice_at[i]),
      .twice_gap          (twice_gap[i]),
      .sof_frames         (sof_frames[i]),
      .timed              (timed),
      .data               (vin_data[i]),
      .valid              (vin_valid[i]),
      .sof                (vin_sof[i]),
      .ready              (vin_ready[i]),
      .active             (active[i]),
      .finished           (finished[i]),
      .errors             (source_errors[i]),
      .longest_slice      (longest_slice[i]),
      .slices_timed       (slices_timed[i]),
      .fill_start         (fill_start[i]),
      .fill_cleared_after (fill_cleared[i]),
      .tail_start         (tail_start[i])
    );
  end

  bit       store_clear;
  bit       sof_start [4][0:RECORDS-1];
  bit [3:0] active_mask;
  bit [3:0] tail_mask;
  bit       complete;
  int       store_errors;
  int       writes;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      active_mask[i] = active[i];
      tail_mask[i]   = tail[i];
    end
  end

  encoder_tb_store #(
    .MAX_SLICES (RECORDS - 2),
    .TAIL       (2)
  ) store (
    .clk          (clk),
    .clear        (store_clear),
    .wr_valid     (wr_valid),
    .wr_desc      (wr_desc),
    .wr_bank      (wr_bank),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .wr_row_done  (wr_row_done),
    .wr_row_input (wr_row_input),
    .wr_row_index (wr_row_index),
    .wr_row_tag   (wr_row_tag),
    .wr_row_last  (wr_row_last),
    .active       (active_mask),
    .tail         (tail_mask),
    .loose_from   (loose_from),
    .inserted     (inserted),
    .sof_start    (sof_start),
    .complete     (complete),
    .errors       (store_errors),
    .writes       (writes)
  );

  // ==========================================================================
  // Bench errors
  // ==========================================================================

  int     errors;
  int     reported;
  string  first_error;
  longint first_error_cycle = -1;

  function automatic void fail(input string text);
    if (first_error_cycle < 0) begin
      first_error       = text;
      first_error_cycle = cycle;
    end
    errors++;
    if (reported < 40) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
    reported++;
  endfunction

  function automatic int total_errors();
    int total;
    total = errors + store_errors;
    for (int i = 0; i < 4; i++) begin
      total += source_errors[i];
    end
    return total;
  endfunction

  function automatic void verdict();
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else if (first_error_cycle >= 0) begin
      $display("BENCH FAIL: %0d errors, first at cycle %0d: %s", total_errors(), first_error_cycle, first_error);
    end else begin
      $display("BENCH FAIL: %0d errors in the sources or the store", total_errors());
    end
  endfunction

  // ==========================================================================
  // Ports held quiet in reset and until the store is ready
  // ==========================================================================

  int reset_age;
  bit held;

  initial begin
    errors    = 0;
    reported  = 0;
    reset_age = 0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_age <= reset_age + 1;
    end else if (cfg_store_ready) begin
      reset_age <= 0;
    end
  end

  assign held = reset_age >= RESET_ACTS && !cfg_store_ready;

  always @(posedge clk) begin
    if (held) begin
      for (int i = 0; i < 4; i++) begin
        if (vin_ready[i] !== 1'b0) begin
          fail($sformatf("vin%0d_ready is %b before the store is ready", i, vin_ready[i]));
        end
      end
      if (wr_valid !== 1'b0 || wr_row_done !== 1'b0) begin
        fail($sformatf("write port active before the store is ready (wr_valid %b, wr_row_done %b)",
                       wr_valid, wr_row_done));
      end
      if (rst_n && sts_stalled !== 4'b0000) begin
        fail($sformatf("sts_stalled is %b after reset", sts_stalled));
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && reset_age == 0 && cfg_store_ready
        && $isunknown({wr_valid, wr_row_done, sts_stalled, vin_ready[0], vin_ready[1], vin_ready[2], vin_ready[3]})) begin
      fail("write port, ready or stalled outputs unknown after reset");
    end
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  always @(posedge clk) begin
    if (cycle == watchdog + QUIET_CYCLES + 1000) begin
      fail($sformatf("watchdog: test %s still running", test));
      verdict();
      $finish;
    end
  end

  // ==========================================================================
  // Stalled flags
  // ==========================================================================

  logic   [3:0] stalled_before;
  bit           rise_allowed [4];
  bit           rise_seen    [4];
  longint       fill_known   [4];

  initial begin
    stalled_before = '0;
    for (int i = 0; i < 4; i++) begin
      rise_allowed[i] = 1'b0;
      rise_seen[i]    = 1'b0;
      fill_known[i]   = -1;
    end
  end

  // One rise of the flag per fill, no earlier than 256 idle cycles into the
  // slice, and one fall once the next slice has been taken whole
  always @(posedge clk) begin
    stalled_before <= sts_stalled;
    for (int i = 0; i < 4; i++) begin
      if (fill_start[i] != fill_known[i]) begin
        fill_known[i]   <= fill_start[i];
        rise_allowed[i] <= fill_start[i] >= 0;
        rise_seen[i]    <= 1'b0;
      end
      if (reset_age > 0 || !cfg_store_ready || tail_start[i] >= 0) begin
        continue;
      end
      if (sts_stalled[i] === 1'b1 && stalled_before[i] === 1'b0) begin
        if (!rise_allowed[i] || cycle < fill_start[i] + STALL) begin
          fail($sformatf("sts_stalled[%0d] set without %0d idle cycles in a slice", i, STALL));
        end else begin
          $display("cycle %0d: input %0d stalled, %0d cycles after its last beat", cycle, i,
                   cycle - fill_start[i]);
        end
        rise_allowed[i] <= 1'b0;
        rise_seen[i]    <= 1'b1;
      end
      if (sts_stalled[i] === 1'b0 && stalled_before[i] === 1'b1) begin
        if (fill_cleared[i] < 0 || cycle <= fill_cleared[i]) begin
          fail($sformatf("sts_stalled[%0d] cleared before a normal slice completed", i));
        end else begin
          $display("cycle %0d: input %0d no longer stalled, %0d cycles after its next slice", cycle, i,
                   cycle - fill_cleared[i]);
        end
      end
      if (fill_start[i] >= 0 && !rise_seen[i] && cycle == fill_start[i] + STALL + RISE_MARGIN) begin
        fail($sformatf("sts_stalled[%0d] not set %0d cycles after a stall", i, STALL + RISE_MARGIN));
      end
      if (fill_cleared[i] >= 0 && sts_stalled[i] !== 1'b0 && cycle == fill_cleared[i] + CLEAR_MARGIN) begin
        fail($sformatf("sts_stalled[%0d] still set %0d cycles after a normal slice", i, CLEAR_MARGIN));
      end
    end
  end

  // ==========================================================================
  // One input at a time
  // ==========================================================================

  // The ingress as the sources see it. A beat opens or continues a slice,
  // unless the input waits for sof or still drops the rest of a filled
  // slice. A slice with no beat for STALL cycles counts as filled.
  int slice_beats [4];
  int drop_beats  [4];
  bit wait_sof    [4];
  int quiet       [4];
  int held_cut    [4];
  bit streaming   [4];
  bit cut_slice   [4];
  int last_start;
  int next_start;
  int opened [4];

  // The port passes on with the last ready of a slice, a ready with 191
  // beats in that follows no refused ready. When the source withholds the
  // last beat there, the next input may take up to EARLY_BEATS beats before
  // it, and its ready may stay low until EARLY_RESUME cycles after that
  // slice has ended. A sof beat taken after the last ready lets one slice of
  // the next input in ahead of the slice that the sof beat starts.
  localparam int EARLY_BEATS  = 2;
  localparam int EARLY_RESUME = 2;

  bit     refused    [4];
  bit     passed     [4];
  int     early      [4];
  int     holder;
  longint holder_end;
  bit     holder_fill;
  bit     late_sof   [4];
  int     late_next  [4];
  bit     late_held  [4];
  bit     overtaken;
  int     early_slices;
  int     late_slices;

  initial begin
    early_slices = 0;
    late_slices  = 0;
  end

  function automatic bit in_turn(input int i);
    return active[i] && !finished[i] && (junk_beats[i] == 0 || opened[i] > 0);
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      last_start  = -1;
      holder      = -1;
      holder_end  = -1;
      holder_fill = 1'b0;
    end

    // Slice still open after its last ready, as it stood before this edge.
    // The grey beat of a fill leaves a cycle after the stall count ends.
    if (holder >= 0 && (!passed[holder] || slice_beats[holder] == 0)) begin
      holder      = -1;
      holder_end  = cycle - 1 + longint'(holder_fill);
      holder_fill = 1'b0;
    end
    for (int i = 0; i < 4; i++) begin
      if (rst_n && holder < 0 && passed[i] && slice_beats[i] > 0) begin
        holder = i;
      end
    end

    for (int i = 0; i < 4; i++) begin
      if (!rst_n) begin
        refused[i]     = 1'b0;
        passed[i]      = 1'b0;
        late_sof[i]    = 1'b0;
        late_next[i]   = -1;
        late_held[i]   = 1'b0;
        early[i]       = 0;
        slice_beats[i] = 0;
        drop_beats[i]  = 0;
        wait_sof[i]    = 1'b1;
        quiet[i]       = 0;
        held_cut[i]    = 0;
        streaming[i]   = 1'b0;
        cut_slice[i]   = 1'b0;
        opened[i]      = 0;
        continue;
      end

      // The last ready of a slice, and a ready that found no beat
      if (vin_ready[i] === 1'b1 && slice_beats[i] == 191 && !refused[i]) begin
        passed[i] = 1'b1;
      end
      refused[i] = vin_ready[i] === 1'b1 && vin_valid[i] !== 1'b1 && slice_beats[i] > 0;

      // Early beats wait in the port while the slice before is open
      if (early[i] > 0 && early[i] == slice_beats[i] && !cut_slice[i] && vin_valid[i] === 1'b1 && vin_ready[i] !== 1'b1
          && holder < 0 && cycle > holder_end + EARLY_RESUME) begin
        fail($sformatf("input %0d: ready still low %0d cycles after the slice before it ended (beat %0d)",
                       i, cycle - holder_end, slice_beats[i]));
        early[i] = 0;
      end

      // Ready must hold while a slice streams. After a sof beat that cuts a
      // slice, the port holds that beat and the next one while the choice of
      // the filled slice is pending, so ready may fall only before the third,
      // and for less than the 256 cycles of a stall.
      if (vin_valid[i] !== 1'b1 || vin_ready[i] !== 1'b1) begin
        if (vin_valid[i] === 1'b1 && streaming[i] && !(cut_slice[i] && slice_beats[i] < 3)
            && !(early[i] == slice_beats[i] && (holder >= 0 && holder != i || cycle <= holder_end + EARLY_RESUME))) begin
          fail($sformatf("input %0d: ready fell inside a slice (beat %0d)", i, slice_beats[i]));
        end
        overtaken = 1'b0;
        for (int j = 0; j < 4; j++) begin
          overtaken |= late_sof[j] && late_held[j] && late_next[j] == i;
        end
        held_cut[i] = vin_valid[i] === 1'b1 && cut_slice[i] && slice_beats[i] > 0 && !overtaken ? held_cut[i] + 1 : 0;
        if (held_cut[i] == STALL) begin
          fail($sformatf("input %0d: ready low for %0d cycles with beat %0d of a slice started by sof offered",
                         i, STALL, slice_beats[i]));
        end
        streaming[i] = 1'b0;

        // Beats that wait in the port for another input's slice are no stall
        if (early[i] > 0 && early[i] == slice_beats[i] && holder >= 0 && holder != i || overtaken) begin
          quiet[i] = 0;
        end else if (slice_beats[i] > 0) begin
          quiet[i]++;
          if (quiet[i] == STALL) begin
            holder_fill    = i == holder;
            drop_beats[i]  = 192 - slice_beats[i];
            slice_beats[i] = 0;
            cut_slice[i]   = 1'b0;
            passed[i]      = 1'b0;
            early[i]       = 0;
            late_sof[i]    = 1'b0;
          end
        end
        continue;
      end

      // Beat taken
      quiet[i]     = 0;
      held_cut[i]  = 0;
      streaming[i] = 1'b0;
      if (vin_sof[i] === 1'b1) begin
        for (int j = 0; j < 4; j++) begin
          if (late_sof[j] && late_next[j] == i && slice_beats[i] > 0) begin
            late_held[j] = 1'b1;
          end
        end
        late_sof[i]    = slice_beats[i] > 0 && passed[i];
        late_slices   += late_sof[i];
        late_next[i]   = -1;
        late_held[i]   = 1'b0;
        cut_slice[i]   = slice_beats[i] > 0;
        slice_beats[i] = 0;
        passed[i]      = 1'b0;
        early[i]       = 0;
        drop_beats[i]  = 0;
        wait_sof[i]    = 1'b0;
      end else if (wait_sof[i] || drop_beats[i] > 0) begin
        if (!wait_sof[i]) begin
          drop_beats[i]--;
        end
        continue;
      end
      if (holder >= 0 && holder != i) begin
        if (early[i] == 0 && slice_beats[i] > 0) begin
          fail($sformatf("input %0d: beat %0d taken while the slice of input %0d waits for its last beat",
                         i, slice_beats[i], holder));
        end
        early[i]++;
        early_slices += early[i] == 1;
        if (early[i] == EARLY_BEATS + 1) begin
          fail($sformatf("input %0d: %0d beats taken before the last beat of input %0d",
                         i, early[i], holder));
        end
      end else if (slice_beats[i] == 0) begin
        early[i] = 0;
      end

      // A slice started by sof after the last ready of the slice before
      // waits with two beats while one slice of the next input goes first.
      // When that slice is cut by sof as well, the waiting slice goes next.
      for (int j = 0; j < 4; j++) begin
        if (j == i || slice_beats[j] == 0 || j == holder && passed[j] || i == holder && early[j] > 0
            || late_sof[i] && slice_beats[i] <= 1
            || late_sof[i] && late_held[i] && late_next[i] == j && slice_beats[j] <= 2) begin
          continue;
        end
        if (late_sof[j] && slice_beats[j] <= 2
            && (late_next[j] < 0 || late_next[j] == i && (late_held[j] ? slice_beats[i] <= 1 : slice_beats[i] > 0))) begin
          late_next[j] = i;
        end else begin
          fail($sformatf("input %0d: beat taken while the slice of input %0d has %0d of 192 beats",
                         i, j, slice_beats[j]));
        end
      end

      // With every source always valid the inputs take turns in index order.
      // An input that discards beats first joins with its first slice, and
      // one whose stream has ended leaves. A slice started by a sof beat
      // inside a slice takes no turn, so the order goes on from the input
      // that held the turn before it.
      if (slice_beats[i] == 0 && !(vin_sof[i] === 1'b1 && cut_slice[i])) begin
        if (rotation && last_start >= 0 && in_turn(i)) begin
          next_start = (last_start + 1) % 4;
          while (!in_turn(next_start)) begin
            next_start = (next_start + 1) % 4;
          end
          if (i != next_start) begin
            fail($sformatf("input %0d: slice started after one of input %0d, expected input %0d",
                           i, last_start, next_start));
          end
        end
        last_start = i;
      end
      if (slice_beats[i] == 0) begin
        if (opened[i] < RECORDS) begin
          sof_start[i][opened[i]] = vin_sof[i] === 1'b1;
        end
        opened[i]++;
      end
      slice_beats[i]++;
      if (slice_beats[i] == 192) begin
        slice_beats[i] = 0;
        cut_slice[i]   = 1'b0;
        passed[i]      = 1'b0;
        early[i]       = 0;
      end
      if (slice_beats[i] == 0) begin
        late_sof[i] = 1'b0;
      end
      streaming[i] = slice_beats[i] > 0;
    end
  end

  // ==========================================================================
  // Reset in mid-traffic
  // ==========================================================================

  task automatic core_reset();
    rst_n           = 1'b0;
    restart         = 1'b1;
    cfg_store_ready = 1'b0;
    repeat (RESET_ACTS - 1) @(negedge clk);
    store_clear = 1'b1;
    @(negedge clk);
    store_clear = 1'b0;
    repeat (RESET_CYCLES - RESET_ACTS) @(negedge clk);
    rst_n   = 1'b1;
    restart = 1'b0;
    repeat (CLEAR_CYCLES) @(negedge clk);
    cfg_store_ready = 1'b1;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  function automatic bit sources_finished();
    for (int i = 0; i < 4; i++) begin
      if (active[i] && !finished[i]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  initial begin
    int     longest;
    int     timed_slices;
    longint reset_at;

    rst_n           = 1'b0;
    start           = 1'b0;
    restart         = 1'b0;
    store_clear     = 1'b1;
    cfg_store_ready = 1'b0;
    gaps            = 1'b0;
    hold_last       = 1'b0;
    cut             = 1'b0;
    timed           = 1'b0;
    for (int i = 0; i < 4; i++) begin
      junk_beats[i] = 0;
      tail[i]       = 1'b0;
      twice_at[i]   = -1;
      twice_gap[i]  = 0;
      sof_frames[i] = 1;
      loose_from[i] = RECORDS;
      inserted[i]   = 0;
    end

    // Run options
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("set=%s", folder)) begin
      folder = "workload";
    end
    if (!$value$plusargs("cases=%s", root)) begin
      root = "tests/cases";
    end
    if (test != "workload") begin
      junk_beats[0] = test == "single" ? 100 : 0;
      junk_beats[1] = 37;
      junk_beats[3] = 200;
    end
    gaps      = test == "scales";
    hold_last = test == "stall";
    cut       = test == "cut";
    for (int i = 0; i < 4; i++) begin
      tail[i] = test == "stall";
    end

    // A sof beat at beat 26 of a slice starts a frame one beat long (input
    // 1, slice 33), two beats long (input 3, slice 30), or two frames one
    // beat long (input 2, slice 31), and the next sof beat cuts each. Input
    // 2 then has two slices opened by sof waiting when the first of them is
    // granted, and a third sof beat arrives before the second. The set coded
    // none of these slices, and the slices after them follow another last
    // choice, so they are checked for form only.
    if (test == "sof_twice") begin
      twice_gap[1]  = 1;
      twice_gap[2]  = 1;
      twice_gap[3]  = 2;
      sof_frames[2] = 2;
      loose_from[1] = 33;
      loose_from[2] = 31;
      loose_from[3] = 30;
      for (int i = 1; i < 4; i++) begin
        twice_at[i] = loose_from[i] * 192 + 26;
        inserted[i] = sof_frames[i];
      end
    end

    // Slice time is judged only where every source is always valid, and
    // the turn order only where no source also pauses
    timed    = test != "scales" && test != "stall" && test != "cut";
    rotation = test == "workload" || test == "sof_twice";

    #1;
    cfg_width  = 7'(store.width);
    cfg_height = 9'(store.height);
    $display("encoder bench: test %s, set %s (W %0d, H %0d, %0d slices per input), clock %.4f ns",
             test, folder, store.width, store.height, store.slices, period_ns);
    if (!active[0] && !active[1] && !active[2] && !active[3]) begin
      $display("BENCH FAIL: no input vectors in %s/%s", root, folder);
      $finish;
    end

    // Core reset and descriptor clear. Nothing from the design is judged,
    // and no beat is offered, before the reset has acted.
    repeat (RESET_ACTS + 1) @(negedge clk);
    start = 1'b1;
    repeat (RESET_CYCLES - RESET_ACTS - 1) @(negedge clk);
    store_clear = 1'b0;
    rst_n       = 1'b1;
    repeat (CLEAR_CYCLES) @(negedge clk);
    cfg_store_ready = 1'b1;

    if (test == "reset") begin
      reset_at = cycle + 4000 + longint'($urandom_range(191));
      wait (cycle >= reset_at);
      @(negedge clk);
      $display("core reset at cycle %0d after %0d writes", cycle, writes);
      core_reset();
    end

    // Traffic until every slice and row is written
    wait (complete && sources_finished() || cycle >= watchdog);
    if (cycle >= watchdog) begin
      fail($sformatf("watchdog:%s", store.progress()));
    end else begin
      $display("all slices written at cycle %0d (%0d writes)", cycle, writes);
      repeat (QUIET_CYCLES) @(negedge clk);
      store.check_contents();
      for (int i = 0; i < 4; i++) begin
        if (active[i] && sts_stalled[i] !== 1'b0) begin
          fail($sformatf("sts_stalled[%0d] set at the end", i));
        end
      end
    end

    // Figures and verdict
    longest = 0;
    timed_slices = 0;
    for (int i = 0; i < 4; i++) begin
      timed_slices += slices_timed[i];
      if (longest_slice[i] > longest) begin
        longest = longest_slice[i];
      end
    end
    if (timed_slices > 0) begin
      $display("FIGURE enc_slice_cycles %0d", longest);
    end
    $display("%0d slices started before the last beat of the slice before, %0d sof beats at a last ready",
             early_slices, late_slices);
    $display("%0d slices timed, %0d errors", timed_slices, total_errors());
    verdict();
    $finish;
  end

endmodule
