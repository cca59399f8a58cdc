// ============================================================================
// decoder_tb.sv : self-checking bench of the decoder partition
// ============================================================================

module decoder_tb;

  localparam int BEATS        = 192;
  localparam int WORDS        = 16;
  localparam int MAX_SLICES   = 64;
  localparam int MAX_ROWS     = 1152;
  localparam int RESET_CYCLES = 16;
  localparam int RESET_ACTS   = 3;
  localparam int CLEAR_CYCLES = 130;
  localparam int WRITE_PIPE   = 3;
  localparam int LATE_CYCLES  = 400;
  localparam int QUIET_CYCLES = 1500;
  localparam int PASS_CYCLES  = 60000;
  localparam int TOLERANCE    = 11520;

  // ==========================================================================
  // Clock and cycle count
  // ==========================================================================

  logic   clk;
  longint cycle;
  real    period_ns;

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
  logic         rd_req_valid;
  logic         rd_req_desc;
  logic [1:0]   rd_req_bank;
  logic [10:0]  rd_req_addr;
  logic         rd_req_credit;
  logic         rd_ret_valid;
  logic [255:0] rd_ret_data;
  logic [79:0]  vout_data;
  logic         vout_valid;
  logic         vout_sof;
  logic         vout_ready;
  logic         cfg_enable;
  logic [6:0]   cfg_width;
  logic [8:0]   cfg_height;
  logic         cfg_store_ready;
  logic [3:0]   cfg_win_enable;
  logic [7:0]   cfg_win_input;
  logic [23:0]  cfg_win_x0;
  logic [23:0]  cfg_win_x1;
  logic [23:0]  cfg_win_sx;
  logic [35:0]  cfg_win_y0;
  logic [35:0]  cfg_win_y1;
  logic [35:0]  cfg_in_index;
  logic [31:0]  cfg_in_tag;
  logic [3:0]   cfg_in_done;
  logic [3:0]   cfg_in_lost;
  logic [23:0]  cfg_tolerance;
  logic         cfg_probe;
  logic [1:0]   cfg_probe_bank;
  logic         cfg_lat_clear;
  logic [15:0]  sts_overruns;
  logic [15:0]  sts_retries;
  logic [31:0]  sts_latency;
  logic [3:0]   sts_lanes;
  logic [7:0]   scan_out;

  decoder dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (8'h00),
    .scan_out        (scan_out),
    .rd_req_valid    (rd_req_valid),
    .rd_req_desc     (rd_req_desc),
    .rd_req_bank     (rd_req_bank),
    .rd_req_addr     (rd_req_addr),
    .rd_req_credit   (rd_req_credit),
    .rd_ret_valid    (rd_ret_valid),
    .rd_ret_data     (rd_ret_data),
    .vout_data       (vout_data),
    .vout_valid      (vout_valid),
    .vout_sof        (vout_sof),
    .vout_ready      (vout_ready),
    .cfg_enable      (cfg_enable),
    .cfg_width       (cfg_width),
    .cfg_height      (cfg_height),
    .cfg_store_ready (cfg_store_ready),
    .cfg_win_enable  (cfg_win_enable),
    .cfg_win_input   (cfg_win_input),
    .cfg_win_x0      (cfg_win_x0),
    .cfg_win_x1      (cfg_win_x1),
    .cfg_win_sx      (cfg_win_sx),
    .cfg_win_y0      (cfg_win_y0),
    .cfg_win_y1      (cfg_win_y1),
    .cfg_in_index    (cfg_in_index),
    .cfg_in_tag      (cfg_in_tag),
    .cfg_in_done     (cfg_in_done),
    .cfg_in_lost     (cfg_in_lost),
    .cfg_tolerance   (cfg_tolerance),
    .cfg_probe       (cfg_probe),
    .cfg_probe_bank  (cfg_probe_bank),
    .cfg_lat_clear   (cfg_lat_clear),
    .sts_overruns    (sts_overruns),
    .sts_retries     (sts_retries),
    .sts_latency     (sts_latency),
    .sts_lanes       (sts_lanes)
  );

  // ==========================================================================
  // Band store, responder and display side
  // ==========================================================================

  bit           clear;
  bit           wr_valid;
  bit           wr_desc;
  bit   [1:0]   wr_bank;
  bit   [10:0]  wr_addr;
  logic [255:0] wr_data;
  int           refuse_percent;
  int           extra_delay;
  bit   [3:0]   lost;
  bit           latency_clear;
  int           store_errors;
  int           ready_mode;
  bit           hold_when_empty;
  bit           timed;
  int           slice_cycles;
  int           sink_errors;

  decoder_tb_store store (
    .clk            (clk),
    .cycle          (cycle),
    .clear          (clear),
    .store_ready    (cfg_store_ready),
    .wr_valid       (wr_valid),
    .wr_desc        (wr_desc),
    .wr_bank        (wr_bank),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .rd_req_valid   (rd_req_valid),
    .rd_req_desc    (rd_req_desc),
    .rd_req_bank    (rd_req_bank),
    .rd_req_addr    (rd_req_addr),
    .rd_req_credit  (rd_req_credit),
    .rd_ret_valid   (rd_ret_valid),
    .rd_ret_data    (rd_ret_data),
    .refuse_percent (refuse_percent),
    .extra_delay    (extra_delay),
    .lost           (lost),
    .latency_clear  (latency_clear),
    .errors         (store_errors)
  );

  decoder_tb_sink sink (
    .clk          (clk),
    .cycle        (cycle),
    .clear        (clear),
    .vout_data    (vout_data),
    .vout_valid   (vout_valid),
    .vout_sof     (vout_sof),
    .vout_ready   (vout_ready),
    .ready_mode   (ready_mode),
    .hold_empty   (hold_when_empty),
    .timed        (timed),
    .slice_cycles (slice_cycles),
    .errors       (sink_errors)
  );

  // ==========================================================================
  // Vectors
  // ==========================================================================

  string        test;
  string        root;
  string        folder;
  int           width;
  int           height;
  int           frames;
  int           slices;
  int           rows;
  bit   [3:0]   active;
  logic [255:0] slot_words [0:4*MAX_SLICES*WORDS-1];
  logic [127:0] descs      [0:4*MAX_SLICES-1];
  logic [11:0]  reg_addr   [0:127];
  logic [31:0]  reg_data   [0:127];

  task automatic load_vectors();
    logic [31:0] params [0:3];
    int          handle;

    $readmemh($sformatf("%s/params.hex", folder), params);
    width  = int'(params[0]);
    height = int'(params[1]);
    frames = int'(params[2]);
    slices = int'(params[3]);
    rows   = frames * height;
    active = '0;
    for (int i = 0; i < 4; i++) begin
      handle = $fopen($sformatf("%s/slot%0d.hex", folder, i), "r");
      if (handle != 0) begin
        $fclose(handle);
        active[i] = 1'b1;
        $readmemh($sformatf("%s/slot%0d.hex", folder, i), slot_words, i * MAX_SLICES * WORDS);
        $readmemh($sformatf("%s/desc%0d.hex", folder, i), descs, i * MAX_SLICES);
      end
    end
    for (int n = 0; n < 128; n++) begin
      reg_addr[n] = '1;
    end
    $readmemh($sformatf("%s/regs_addr.hex", folder), reg_addr);
    $readmemh($sformatf("%s/regs_data.hex", folder), reg_data);
  endtask

  // ==========================================================================
  // Windows
  // ==========================================================================

  typedef struct {
    bit enable;
    int source;
    int x0;
    int x1;
    int y0;
    int y1;
    int sx;
  } window_t;

  window_t windows [4];

  function automatic window_t window(input bit enable, input int source, input int x0, input int x1,
                                     input int y0, input int y1, input int sx);
    return '{enable: enable, source: source, x0: x0, x1: x1, y0: y0, y1: y1, sx: sx};
  endfunction

  // Windows of one output as the register list of the set writes them
  task automatic windows_of_output(input int output_index);
    int base;
    int offset;

    for (int w = 0; w < 4; w++) begin
      windows[w] = window(0, 0, 0, 0, 0, 0, 0);
    end
    for (int n = 0; n < 128 && reg_addr[n] !== '1; n++) begin
      if (reg_addr[n] < 12'h100 || int'(reg_addr[n] - 12'h100) / 'h40 != output_index) begin
        continue;
      end
      base   = int'(reg_addr[n] - 12'h100) % 'h40;
      offset = base % 'h10;
      if (offset == 0) begin
        windows[base / 'h10].enable = reg_data[n][0];
        windows[base / 'h10].source = int'(reg_data[n][5:4]);
      end else if (offset == 4) begin
        windows[base / 'h10].x0 = int'(reg_data[n][5:0]);
        windows[base / 'h10].x1 = int'(reg_data[n][13:8]);
        windows[base / 'h10].sx = int'(reg_data[n][21:16]);
      end else if (offset == 8) begin
        windows[base / 'h10].y0 = int'(reg_data[n][8:0]);
        windows[base / 'h10].y1 = int'(reg_data[n][24:16]);
      end
    end
  endtask

  task automatic drive_windows();
    for (int w = 0; w < 4; w++) begin
      cfg_win_enable[w]           = windows[w].enable;
      cfg_win_input[2 * w +: 2]   = 2'(windows[w].source);
      cfg_win_x0[6 * w +: 6]      = 6'(windows[w].x0);
      cfg_win_x1[6 * w +: 6]      = 6'(windows[w].x1);
      cfg_win_sx[6 * w +: 6]      = 6'(windows[w].sx);
      cfg_win_y0[9 * w +: 9]      = 9'(windows[w].y0);
      cfg_win_y1[9 * w +: 9]      = 9'(windows[w].y1);
    end
  endtask

  // ==========================================================================
  // Expected output
  // ==========================================================================

  // Input windows shown mid-grey in a row (lost, late or overwritten), and
  // the column from which a row is mid-grey after a D1/D2 overrun
  bit grey_input [4][MAX_ROWS];
  int grey_from  [MAX_ROWS];

  task automatic clear_expectations();
    for (int g = 0; g < MAX_ROWS; g++) begin
      grey_from[g] = MAX_SLICES;
      for (int i = 0; i < 4; i++) begin
        grey_input[i][g] = !active[i];
      end
    end
  endtask

  // Output row y of a frame shows global input row g, and from column
  // split on global input row later
  task automatic expect_row(input int frame, input int y, input int g, input int split, input int later);
    int source;
    int index;
    int column;
    int shown;

    for (int x = 0; x < width; x++) begin
      source = -1;
      index  = 0;
      shown  = x < split ? g : later;
      for (int w = 0; w < 4; w++) begin
        if (windows[w].enable && x >= windows[w].x0 && x <= windows[w].x1
            && y >= windows[w].y0 && y <= windows[w].y1) begin
          column = windows[w].sx + x - windows[w].x0;
          if (column < width) begin
            source = windows[w].source;
            index  = (shown * width + column) % slices;
          end
          break;
        end
      end
      if (source >= 0 && (grey_input[source][g] || x >= grey_from[g] || shown >= rows)) begin
        source = -1;
      end
      sink.expect_slice(y == 0 && x == 0, frame, y, x, source, index);
    end
  endtask

  // Output frame shows global input rows frame * H to frame * H + H - 1
  task automatic expect_frame(input int frame);
    for (int y = 0; y < height; y++) begin
      expect_row(frame, y, frame * height + y, MAX_SLICES, 0);
    end
  endtask

  // ==========================================================================
  // Encoder side: slot writes and input progress
  // ==========================================================================

  int  pass;
  int  size_row;
  int  write_ahead;
  int  unseen_rows;
  int  gate_row;
  bit  gate_open;
  int  slot_gap;
  int  row_period;
  longint row_due;
  int  rows_written [4];
  int  own_tag      [4];
  bit  skip_row    [4][MAX_ROWS];
  int  late_slice  [4][MAX_ROWS];
  int  late_mode   [4][MAX_ROWS];
  bit  burst_row   [MAX_ROWS];
  bit  hold_row    [MAX_ROWS];
  int  write_after [MAX_ROWS];
  bit  first_row   [4][MAX_ROWS];
  longint completed_at [4][MAX_ROWS];

  task automatic clear_writer();
    for (int i = 0; i < 4; i++) begin
      rows_written[i]  = 0;
      own_tag[i]       = 0;
      for (int g = 0; g < MAX_ROWS; g++) begin
        first_row[i][g]    = 1'b0;
        skip_row[i][g]     = 1'b0;
        late_slice[i][g]   = -1;
        late_mode[i][g]    = 0;
        completed_at[i][g] = -1;
      end
    end
    for (int g = 0; g < MAX_ROWS; g++) begin
      burst_row[g]   = 1'b0;
      hold_row[g]    = 1'b0;
      write_after[g] = 0;
    end
    size_row    = 0;
    write_ahead = 1;
    unseen_rows = 0;
    gate_row    = -1;
    gate_open   = 1'b0;
    row_period  = 0;
    row_due     = 0;
  endtask

  // Waits of the writer end early once a reset has ended its pass, so that
  // the next pass finds the writer free
  task automatic writer_wait(input int my_pass, input int cycles);
    for (int n = 0; n < cycles && pass == my_pass; n++) begin
      @(negedge clk);
    end
  endtask

  task automatic write(input bit is_desc, input int bank, input int address, input logic [255:0] data);
    wr_valid = 1'b1;
    wr_desc  = is_desc;
    wr_bank  = 2'(bank);
    wr_addr  = 11'(address);
    wr_data  = data;
    @(negedge clk);
    wr_valid = 1'b0;
  endtask

  // Parts: 1 first descriptor, 2 words and final descriptor, 3 both. A
  // writer left over from a pass that a reset ended writes nothing more.
  task automatic write_slice(input int my_pass, input int i, input int k, input int tag, input int parts);
    int           x;
    int           bank;
    int           slot;
    logic [127:0] value;

    x     = k % width;
    bank  = x % 4;
    slot  = (i << 5) | ((tag & 1) << 4) | ((x >> 2) & 15);
    value = descs[i * MAX_SLICES + k % slices];
    value[8:1] = 8'(tag);
    if (pass != my_pass) begin
      return;
    end
    if (parts & 1) begin
      write(1'b1, bank, slot, {128'(0), value[127:1], 1'b0});
    end
    if (parts & 2) begin
      for (int w = 0; w < WORDS; w++) begin
        write(1'b0, bank, slot * WORDS + w, slot_words[(i * MAX_SLICES + k % slices) * WORDS + w]);
      end
      write(1'b1, bank, slot, {128'(0), value});
      writer_wait(my_pass, slot_gap);
    end
  endtask

  task automatic report_progress(input int i, input int g, input int tag);
    cfg_in_index[9 * i +: 9] = 9'((g - size_row) % height);
    cfg_in_tag[8 * i +: 8]   = 8'(tag);
    cfg_in_done[i]           = 1'b1;
    lost[i]                  = 1'b0;
    cfg_in_lost[i]           = 1'b0;
  endtask

  task automatic write_row(input int my_pass, input int i, input int g);
    int late;

    late = late_slice[i][g];
    for (int x = 0; x < width; x++) begin
      if (x != late) begin
        write_slice(my_pass, i, g * width + x, own_tag[i], 3);
      end else if (late_mode[i][g] == 1) begin
        write_slice(my_pass, i, g * width + x, own_tag[i], 1);
      end
    end
  endtask

  task automatic complete_row(input int my_pass, input int i, input int g);
    if (pass != my_pass) begin
      return;
    end
    completed_at[i][g] = cycle;
    rows_written[i]++;
    if (!hold_row[g]) begin
      report_progress(i, g, own_tag[i]);
    end
  endtask

  // A slot that progress already counts is written only after the others,
  // or never with late mode 2
  task automatic write_late(input int my_pass, input int i, input int g);
    int late;

    late = late_slice[i][g];
    if (late >= 0 && late_mode[i][g] != 2) begin
      writer_wait(my_pass, LATE_CYCLES);
      write_slice(my_pass, i, g * width + late, own_tag[i], late_mode[i][g] == 1 ? 2 : 3);
    end
  endtask

  // Inputs of one group write their rows and then report them together,
  // as genlocked inputs complete a row within a few slices of each other.
  // Group 0 goes first and group 1 follows 100 cycles later.
  task automatic write_group(input int my_pass, input int g, input int group);
    bit members [4];
    bit any;

    any = 1'b0;
    for (int i = 0; i < 4; i++) begin
      members[i] = active[i] && !skip_row[i][g]
                && (first_row[i][g] ? 0 : 1) == group;
      any |= members[i];
    end
    if (!any) begin
      return;
    end
    for (int i = 0; i < 4; i++) begin
      if (members[i]) begin
        write_row(my_pass, i, g);
      end
    end
    writer_wait(my_pass, WRITE_PIPE);
    for (int i = 0; i < 4; i++) begin
      if (members[i]) begin
        complete_row(my_pass, i, g);
      end
    end
    for (int i = 0; i < 4; i++) begin
      if (members[i] && pass == my_pass) begin
        write_late(my_pass, i, g);
        own_tag[i] = (own_tag[i] + 1) & 255;
      end
    end
    if (group == 0) begin
      writer_wait(my_pass, 100);
    end
  endtask

  // Row g is written once output row g - 1 - write_ahead has gone out, so
  // the decoder has read the row that g overwrites. Input rows that no
  // output frame shows count as gone out, and a row may also wait for a
  // given number of output rows, for the gate of its row to open, or for
  // the row period since the row before began.
  task automatic writer(input int my_pass);
    for (int g = 0; g < rows; g++) begin
      while (pass == my_pass && g == gate_row && !gate_open) begin
        @(negedge clk);
      end
      if (!burst_row[g]) begin
        while (pass == my_pass && sink.rows_done + unseen_rows < g - write_ahead) begin
          @(negedge clk);
        end
      end
      while (pass == my_pass && sink.rows_done < write_after[g]) begin
        @(negedge clk);
      end
      while (pass == my_pass && cycle < row_due) begin
        @(negedge clk);
      end
      row_due = cycle + row_period;
      for (int group = 0; group < 2 && pass == my_pass; group++) begin
        write_group(my_pass, g, group);
      end
      if (pass != my_pass) begin
        return;
      end
    end
  endtask

  // ==========================================================================
  // Bench errors and status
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
    return errors + store_errors + sink_errors;
  endfunction

  // Verdict with the earliest reason that the bench, the store or the sink gave
  function automatic void verdict();
    string  text;
    longint at;

    text = first_error;
    at   = first_error_cycle;
    if (store.first_error_cycle >= 0 && (at < 0 || store.first_error_cycle < at)) begin
      text = store.first_error;
      at   = store.first_error_cycle;
    end
    if (sink.first_error_cycle >= 0 && (at < 0 || sink.first_error_cycle < at)) begin
      text = sink.first_error;
      at   = sink.first_error_cycle;
    end
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else if (at >= 0) begin
      $display("BENCH FAIL: %0d errors, first at cycle %0d: %s", total_errors(), at, text);
    end else begin
      $display("BENCH FAIL: %0d errors", total_errors());
    end
  endfunction

  // Status after the read port has been idle long enough for the monitors
  task automatic check_status(input int overruns, input int retries_min, input int retries_max);
    while (!store.idle()) begin
      @(negedge clk);
    end
    repeat (20) @(negedge clk);
    if (int'(sts_overruns) != overruns) begin
      fail($sformatf("sts_overruns %0d, expected %0d", sts_overruns, overruns));
    end
    if (int'(sts_retries) < retries_min || int'(sts_retries) > retries_max) begin
      fail($sformatf("sts_retries %0d, expected %0d to %0d", sts_retries, retries_min, retries_max));
    end
    for (int b = 0; b < 4; b++) begin
      if (int'(sts_latency[8 * b +: 8]) != store.latency_max[b]) begin
        fail($sformatf("sts_latency bank %0d is %0d, the largest read latency since the clear is %0d",
                       b, sts_latency[8 * b +: 8], store.latency_max[b]));
      end
    end
  endtask

  // ==========================================================================
  // Reset and quiet ports
  // ==========================================================================

  int reset_age;

  initial begin
    reset_age = 0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_age <= reset_age + 1;
    end else if (cfg_store_ready) begin
      reset_age <= 0;
    end
  end

  always @(posedge clk) begin
    if (reset_age >= RESET_ACTS && !cfg_store_ready) begin
      if (vout_valid !== 1'b0) begin
        fail($sformatf("vout_valid is %b in reset or before the store is ready", vout_valid));
      end
      if (rd_req_valid !== 1'b0) begin
        fail($sformatf("rd_req_valid is %b in reset or before the store is ready", rd_req_valid));
      end
    end
    if (rst_n && reset_age == 0 && $isunknown({vout_valid, rd_req_valid})) begin
      fail("vout_valid or rd_req_valid unknown after reset");
    end
  end

  // Core reset of the decoder and of the bench's own top side. Idle inputs
  // are shown lost, as the top reports them long after a reset.
  task automatic core_reset();
    pass++;
    rst_n           = 1'b0;
    cfg_store_ready = 1'b0;
    clear           = 1'b1;
    wr_valid        = 1'b0;
    cfg_in_index    = '0;
    cfg_in_tag      = '0;
    cfg_in_done     = '0;
    lost            = ~active;
    cfg_in_lost     = ~active;
    cfg_probe       = 1'b0;
    cfg_lat_clear   = 1'b0;
    clear_writer();
    clear_expectations();
    repeat (RESET_CYCLES) @(negedge clk);
    clear = 1'b0;
    rst_n = 1'b1;
    repeat (CLEAR_CYCLES) @(negedge clk);
    cfg_store_ready = 1'b1;
  endtask

  // ==========================================================================
  // Idle output and descriptor requests
  // ==========================================================================

  bit     expect_idle;
  longint desc_requests;

  initial begin
    expect_idle   = 1'b0;
    desc_requests = 0;
  end

  always @(posedge clk) begin
    if (expect_idle && vout_valid !== 1'b0) begin
      fail("vout_valid set while the output is disabled");
    end
    if (rd_req_valid === 1'b1 && rd_req_desc === 1'b1) begin
      desc_requests <= desc_requests + 1;
    end
  end

  // ==========================================================================
  // Passes
  // ==========================================================================

  longint pass_start;
  longint pass_cycles;
  int     longest_interval;

  task automatic wait_output(input string what);
    pass_start = cycle;
    while (sink.pending() != 0 && cycle <= pass_start + pass_cycles) begin
      @(negedge clk);
    end
    if (sink.pending() != 0) begin
      fail($sformatf("watchdog in %s: %0d slices not shown, %0d rows out, rows written %0d %0d %0d %0d",
                     what, sink.pending(), sink.rows_done, rows_written[0], rows_written[1],
                     rows_written[2], rows_written[3]));
    end
    repeat (QUIET_CYCLES) @(negedge clk);
    if (sink.longest_interval > longest_interval) begin
      longest_interval = sink.longest_interval;
    end
  endtask

  // One writer process serves every pass, which keeps a single copy of the
  // writer in the compiled bench
  int writer_pass;

  task automatic start_writer();
    writer_pass = pass;
  endtask

  initial begin
    int served;

    writer_pass = 0;
    served      = 0;
    forever begin
      wait (writer_pass != served);
      served = writer_pass;
      writer(served);
    end
  end

  task automatic report_pass(input string what);
    $display("%s: %0d slices, %0d reads, %0d refusals, %0d bubbles, %0d overruns, %0d retries, cycle %0d",
             what, sink.slices_done, store.total_reads, store.refusals, sink.bubbles, sts_overruns,
             sts_retries, cycle);
  endtask

  // One output's windows from the set, every input live and in time
  task automatic standard_pass(input int output_index);
    core_reset();
    windows_of_output(output_index);
    drive_windows();
    cfg_enable = 1'b1;
    for (int f = 0; f < frames; f++) begin
      expect_frame(f);
    end
    sink.compare_file(output_index);
    start_writer();
    wait_output($sformatf("output %0d", output_index));
    check_status(0, 0, 0);
    report_pass($sformatf("output %0d", output_index));
  endtask

  // ==========================================================================
  // Slots built from chosen levels
  // ==========================================================================

  localparam int CRAFT_RUNS   [10] = '{3, 0, 7, 1, 12, 2, 20, 4, 33, 5};
  localparam int CRAFT_LEVELS [12] = '{1025, -1024, 2047, -2100, 4095, -4096, 6000, -8000, 1, -2, 300, -77};

  int craft_levels [8][192];

  // Runs of every length class with levels of up to 13 leading zeros in
  // their codes, so that each lane parses its widest level codes. A sparse
  // set lengthens every run by 24, which leaves room in the slot.
  task automatic craft_substreams(input int seed, input bit sparse);
    int position;
    int run;
    int n;

    for (int s = 0; s < 8; s++) begin
      for (int p = 0; p < 192; p++) begin
        craft_levels[s][p] = 0;
      end
      position = 0;
      n        = seed + 3 * s;
      run      = CRAFT_RUNS[n % 10] + (sparse ? 24 : 0);
      while (position + run < 192) begin
        position += run;
        craft_levels[s][position] = CRAFT_LEVELS[(n * 7 + s) % 12];
        position++;
        n++;
        run = CRAFT_RUNS[n % 10] + (sparse ? 24 : 0);
      end
    end
  endtask

  // DC codes of scale 31 across the 12-bit range, the first one negative
  // when the seed is even. Only position 8b of substream 0 is used.
  task automatic craft_dc_codes(input int seed);
    for (int s = 0; s < 8; s++) begin
      for (int p = 0; p < 192; p++) begin
        craft_levels[s][p] = 0;
      end
    end
    for (int b = 0; b < 24; b++) begin
      craft_levels[0][8 * b] = ((b * 389 + seed * 1187) % 4096) - 2048;
    end
    craft_levels[0][0] = seed % 2 == 0 ? -1000 - seed : 1500 + seed;
  endtask

  // Exp-Golomb code of value at bit position at, MSB first
  function automatic int put_code(ref logic [4095:0] bits, input int at, input int value);
    int size;

    size = 0;
    while ((value + 1) >> (size + 1) != 0) begin
      size++;
    end
    at += size;
    for (int b = size; b >= 0; b--) begin
      bits[at] = ((value + 1) >> b) & 1;
      at++;
    end
    return at;
  endfunction

  // A gap leaves unused bits after the substreams of one parity, which the
  // decoder must pass over, since every substream ends at position 192
  // before its bits run out. Scale 31 takes the DC codes alone.
  task automatic craft_slot(input int i, input int k, input int scale, input int gap);
    logic [4095:0] bits;
    logic [127:0]  value;
    int            at;
    int            run;
    int            level;

    bits  = '0;
    value = '0;
    at    = 0;
    if (scale == 31) begin
      for (int b = 0; b < 24; b++) begin
        for (int n = 0; n < 12; n++) begin
          bits[12 * b + n] = (craft_levels[0][8 * b] >> (11 - n)) & 1;
        end
      end
      for (int s = 1; s < 8; s++) begin
        value[14 + 12 * (s - 1) +: 12] = 12'd288;
      end

      // Bits past the DC codes are set in one of them. The slot format
      // keeps them 0, but at scale 31 the decoder must make every other
      // coefficient 0 whatever the slot holds there.
      for (int n = 288; n < 4096 && k % 4 == 0; n++) begin
        bits[n] = (n * 7) % 5 < 2;
      end
    end
    for (int s = 0; s < 8 && scale != 31; s++) begin
      if (s > 0) begin
        at += (s - 1) % 2 == (k / 2) % 2 ? gap : 0;
        value[14 + 12 * (s - 1) +: 12] = 12'(at);
      end
      run = 0;
      for (int p = 0; p < 192; p++) begin
        level = craft_levels[s][p];
        if (level == 0) begin
          run++;
          continue;
        end
        at  = put_code(bits, at, run);
        at  = put_code(bits, at, 2 * (level < 0 ? -level : level) - 2 + (level < 0 ? 1 : 0));
        run = 0;
      end
      if (run > 0) begin
        at = put_code(bits, at, run);
      end
    end
    if (at > 4096) begin
      fail($sformatf("crafted slot of %0d bits", at));
    end
    if (gap > 0) begin
      $display("crafted slot %0d of input %0d: %0d bits with unused gaps of %0d", k, i, at, gap);
    end
    value[0]    = 1'b1;
    value[13:9] = 5'(scale);
    descs[i * MAX_SLICES + k] = value;
    for (int w = 0; w < WORDS; w++) begin
      slot_words[(i * MAX_SLICES + k) * WORDS + w] = bits[256 * w +: 256];
    end
  endtask

  function automatic int dct_constant(input int k, input int n);
    real angle;
    real scaled;

    if (k == 0) begin
      return 45;
    end
    angle  = real'((2 * n + 1) * k) * 3.14159265358979 / 16.0;
    scaled = 64.0 * $cos(angle);
    return scaled >= 0.0 ? $rtoi(scaled + 0.5) : -$rtoi(0.5 - scaled);
  endfunction

  function automatic longint clamp(input longint value, input longint low, input longint high);
    return value < low ? low : (value > high ? high : value);
  endfunction

  function automatic longint dequantize(input int level, input int scale);
    longint magnitude;
    int     factor [4];

    factor = '{16, 20, 23, 26};
    if (level == 0) begin
      return 0;
    end
    magnitude = (longint'(2 * (level < 0 ? -level : level) + 1) * factor[scale & 3] <<< (scale >> 2)) >>> 5;
    return clamp(level < 0 ? -magnitude : magnitude, -32768, 32767);
  endfunction

  // Dequantized and inverse transformed, as the decoder must show it. The
  // transform is kept out of line because its unrolled loops are large.
  function automatic void craft_block(input int levels [8][8], input int scale, output logic [79:0] beats [8]);
    /*verilator no_inline_task*/
    int     dct         [8][8];
    longint coefficient [8][8];
    longint column      [8][8];
    longint sum;
    longint sample;

    for (int v = 0; v < 8; v++) begin
      for (int c = 0; c < 8; c++) begin
        dct[v][c]         = dct_constant(v, c);
        coefficient[v][c] = dequantize(levels[v][c], scale);
        if (scale == 31) begin
          coefficient[v][c] = v == 0 && c == 0 ? 2 * levels[0][0] : 0;
        end
      end
    end
    for (int r = 0; r < 8; r++) begin
      for (int c = 0; c < 8; c++) begin
        sum = 64;
        for (int v = 0; v < 8; v++) begin
          sum += dct[v][r] * coefficient[v][c];
        end
        column[r][c] = clamp(sum >>> 7, -32768, 32767);
      end
    end
    for (int r = 0; r < 8; r++) begin
      for (int n = 0; n < 8; n++) begin
        sum = 64;
        for (int c = 0; c < 8; c++) begin
          sum += dct[c][n] * column[r][c];
        end
        sample = clamp((sum >>> 7) + 512, 0, 1023);
        beats[r][10 * n +: 10] = 10'(sample);
      end
    end
  endfunction

  // Decoded beats of every block of a crafted slot for the sink
  task automatic craft_expected(input int i, input int k, input int scale);
    int          levels [8][8];
    logic [79:0] beats  [8];

    for (int b = 0; b < 24; b++) begin
      for (int v = 0; v < 8; v++) begin
        for (int c = 0; c < 8; c++) begin
          levels[v][c] = craft_levels[v][8 * b + c];
        end
      end
      craft_block(levels, scale, beats);
      for (int r = 0; r < 8; r++) begin
        sink.dec[((i * MAX_SLICES + k) * BEATS) + 8 * b + r] = beats[r];
      end
    end
  endtask

  // Row 0 of input 0 replaced by slots whose codes reach the widest
  // leading zero counts, at four scales. Row 1 holds slots of scale 31,
  // whose first DC code is negative or large, one with bits set after the
  // DC codes, and slots with 500 unused
  // bits after every other substream, more than the three halves that a
  // feed requests ahead, so the feed is still busy when its substream ends.
  localparam int CRAFT_GAP = 500;

  task automatic crafted_pass();
    int scales [4];

    scales = '{0, 5, 13, 30};
    core_reset();
    frame_size(width, height, 1);
    for (int k = 0; k < width; k++) begin
      craft_substreams(5 * k, 1'b0);
      craft_slot(0, k, scales[k % 4], 0);
      craft_expected(0, k, scales[k % 4]);
    end
    for (int k = width; k < 2 * width; k++) begin
      if (k % 2 == 0) begin
        craft_dc_codes(k);
        craft_slot(0, k, 31, 0);
        craft_expected(0, k, 31);
      end else begin
        craft_substreams(3 * k, 1'b1);
        craft_slot(0, k, scales[k % 4], CRAFT_GAP);
        craft_expected(0, k, scales[k % 4]);
      end
    end
    windows[0] = window(1, 0, 0, 63, 0, 511, 0);
    for (int w = 1; w < 4; w++) begin
      windows[w] = window(0, 0, 0, 0, 0, 0, 0);
    end
    drive_windows();
    cfg_enable = 1'b1;
    expect_frame(0);
    start_writer();
    wait_output("slots of chosen levels");
    check_status(0, 0, 0);
    report_pass("slots of chosen levels");
  endtask

  // ==========================================================================
  // Substreams that end on a half boundary
  // ==========================================================================

  // Every substream holds a level in each of its first and last 16 positions
  // and in every fourth one between, so its lane has few positions of parsed
  // events in hand at a slice boundary. Substream 7 starts on a multiple of
  // 128 bits, so the last half of substream 6 ends with the substream, and
  // substream 6 starts 4 bits before the end of a half, so its lane needs the
  // second half of the next slot as soon as it starts.
  localparam int ENDS_DENSE  = 16;
  localparam int ENDS_OFFSET = 124;

  task automatic craft_ends_levels(input int seed);
    for (int s = 0; s < 8; s++) begin
      for (int p = 0; p < 192; p++) begin
        craft_levels[s][p] = 0;
        if (p < ENDS_DENSE || p >= 192 - ENDS_DENSE || p % 4 == 3) begin
          craft_levels[s][p] = (p * 5 + s * 3 + seed) % 7 == 0 ? -1 : 1;
        end
      end
    end
  endtask

  task automatic craft_ends_slot(input int i, input int k, input int scale);
    logic [4095:0] bits;
    logic [127:0]  value;
    int            at;
    int            run;
    int            level;

    bits  = '0;
    value = '0;
    at    = 0;
    for (int s = 0; s < 8; s++) begin
      if (s == 6) begin
        at += (ENDS_OFFSET - at % 128 + 128) % 128;
      end
      if (s == 7) begin
        at = (at + 127) / 128 * 128;
      end
      if (s > 0) begin
        value[14 + 12 * (s - 1) +: 12] = 12'(at);
      end
      run = 0;
      for (int p = 0; p < 192; p++) begin
        level = craft_levels[s][p];
        if (level == 0) begin
          run++;
          continue;
        end
        at  = put_code(bits, at, run);
        at  = put_code(bits, at, 2 * (level < 0 ? -level : level) - 2 + (level < 0 ? 1 : 0));
        run = 0;
      end
    end
    if (at > 4096) begin
      fail($sformatf("crafted slot of %0d bits", at));
    end
    value[0]    = 1'b1;
    value[13:9] = 5'(scale);
    descs[i * MAX_SLICES + k] = value;
    for (int w = 0; w < WORDS; w++) begin
      slot_words[(i * MAX_SLICES + k) * WORDS + w] = bits[256 * w +: 256];
    end
  endtask

  // Every position of every substream holds a level of 1 or -1, so each lane
  // parses one event per step and never gets ahead of the generator. A step
  // lost at the end of a substream shows as a slice that starts late.
  task automatic dense_slots_pass();
    core_reset();
    frame_size(width, 3, 1);
    for (int k = 0; k < 3 * width; k++) begin
      for (int s = 0; s < 8; s++) begin
        for (int p = 0; p < 192; p++) begin
          craft_levels[s][p] = (p * 5 + s * 3 + k) % 7 == 0 ? -1 : 1;
        end
      end
      craft_slot(0, k, 4 + k % 8, 0);
      craft_expected(0, k, 4 + k % 8);
    end
    windows[0] = window(1, 0, 0, 63, 0, 511, 0);
    for (int w = 1; w < 4; w++) begin
      windows[w] = window(0, 0, 0, 0, 0, 0, 0);
    end
    drive_windows();
    cfg_enable = 1'b1;
    expect_frame(0);
    start_writer();
    wait_output("slots dense in every position");
    check_status(0, 0, 0);
    report_pass("slots dense in every position");
  endtask

  // Slots that the reference model coded from pictures made for them, with a
  // level in every position of every substream or in most of them, each
  // output showing one input. Every slice is timed, and the slowest start of
  // each output is printed.
  task automatic encoded_dense_passes();
    int sink_errors_before;

    for (int o = 0; o < 4; o++) begin
      sink_errors_before = sink_errors;
      standard_pass(o);
      $display("output %0d: slowest slice start %0d cycles after the slice before, %0d sink errors",
               o, sink.longest_interval, sink_errors - sink_errors_before);
    end
  endtask

  // Input 0 written back to back, so that the next slot is staged before a
  // lane ends substream 6 of the one before
  task automatic feed_ends_pass();
    core_reset();
    frame_size(width, 2, 1);
    for (int k = 0; k < 2 * width; k++) begin
      craft_ends_levels(k);
      craft_ends_slot(0, k, 2 + k % 12);
      craft_expected(0, k, 2 + k % 12);
    end
    windows[0] = window(1, 0, 0, 63, 0, 511, 0);
    for (int w = 1; w < 4; w++) begin
      windows[w] = window(0, 0, 0, 0, 0, 0, 0);
    end
    drive_windows();
    cfg_enable = 1'b1;
    expect_frame(0);
    start_writer();
    wait_output("substreams ending on a half boundary");
    check_status(0, 0, 0);
    report_pass("substreams ending on a half boundary");
  endtask

  // ==========================================================================
  // Retries and overruns
  // ==========================================================================

  // Slots written after progress counts them, and D1/D2 faults on return.
  // Rows are written only once the row before has gone out, so the decoder
  // fetches a whole row at once and has later slots in flight at an overrun.
  task automatic retry_pass();
    core_reset();
    windows_of_output(0);
    drive_windows();
    cfg_enable  = 1'b1;
    write_ahead = 0;

    // Never written, half written, and still holding the row two back
    late_slice[0][1] = 2;
    late_mode[0][1]  = 0;
    late_slice[0][4] = 3;
    late_mode[0][4]  = 1;
    late_slice[0][5] = 0;
    late_mode[0][5]  = 0;

    // D1 with a newer tag in row 3 slice 1, D2 invalid in row 6 slice 0
    grey_from[3] = 1;
    grey_from[6] = 0;
    for (int f = 0; f < frames; f++) begin
      expect_frame(f);
    end
    store.arm(1, 1, 16, 3);
    start_writer();
    while (store.injected == 0 && sink.pending() != 0) begin
      @(negedge clk);
    end
    store.arm(2, 0, 0, 6);
    wait_output("retries and D1/D2 overruns");
    check_status(2, 3, 65535);
    if (store.injected != 2) begin
      fail($sformatf("%0d of 2 descriptor faults were read", store.injected));
    end
    report_pass("retries and D1/D2 overruns");
  endtask

  // Rows 2 to 4 written while progress still shows row 1, then reported at
  // once: row 2 is overwritten, rows 3 and 4 are read normally
  task automatic overwrite_pass();
    core_reset();
    windows_of_output(0);
    drive_windows();
    cfg_enable  = 1'b1;
    write_ahead = 0;
    hold_row[2]  = 1'b1;
    hold_row[3]  = 1'b1;
    burst_row[3] = 1'b1;
    burst_row[4] = 1'b1;
    grey_input[0][2] = 1'b1;
    for (int f = 0; f < frames; f++) begin
      expect_frame(f);
    end
    start_writer();
    wait_output("overwritten row");
    check_status(1, 0, 0);
    report_pass("overwritten row");
  endtask

  // Input 0 becomes lost while the decoder retries the last slot of row 2,
  // which is never written, after the slices ahead of it have gone out. The
  // fetch is abandoned and every later row of the input is mid-grey.
  task automatic lost_fetch_pass();
    core_reset();
    windows_of_output(0);
    drive_windows();
    cfg_enable = 1'b1;
    late_slice[0][2] = width - 1;
    late_mode[0][2]  = 2;
    grey_from[2]     = width - 1;
    for (int g = 3; g < rows; g++) begin
      skip_row[0][g]   = 1'b1;
      grey_input[0][g] = 1'b1;
    end
    for (int f = 0; f < frames; f++) begin
      expect_frame(f);
    end
    hold_when_empty = 1'b1;
    start_writer();
    pass_start = cycle;
    while ((sink.slices_done < 3 * width - 1 || sts_retries < 3) && cycle < pass_start + PASS_CYCLES) begin
      @(negedge clk);
    end
    lost[0]        = 1'b1;
    cfg_in_lost[0] = 1'b1;
    wait_output("input lost during a retried fetch");
    check_status(0, 3, 65535);
    report_pass("input lost during a retried fetch");
  endtask

  // An overrun decided in the cycle in which the scan allocates the next
  // slot of the same row. The second descriptor of row 1 slice 1 is held and
  // let go at every cycle of a window around the allocation of slice 2, which
  // follows the last beat of output slice 2.
  localparam int SWEEP_FIRST = -8;
  localparam int SWEEP_LAST  = 4;

  task automatic overrun_sweep_pass();
    longint reference;
    int     injected;

    for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
      core_reset();
      frame_size(width, 3, 1);
      windows_of_output(0);
      drive_windows();
      cfg_enable   = 1'b1;
      grey_from[1] = 1;
      expect_frame(0);
      injected = store.injected;
      store.arm_held(1, 16, 1);
      start_writer();
      while (sink.slices_done < 2) begin
        @(negedge clk);
      end
      reference = cycle;
      while (cycle < reference + slice_cycles + offset) begin
        @(negedge clk);
      end
      store.hold_release = 1'b1;
      wait_output($sformatf("overrun %0d cycles after the allocation reference", offset));
      if (store.injected != injected + 1 || store.held_at < 0 || store.released_at < 0) begin
        fail($sformatf("offset %0d: the second descriptor of row 1 slice 1 was not held", offset));
      end
      cfg_lat_clear = 1'b1;
      latency_clear = 1'b1;
      @(negedge clk);
      cfg_lat_clear = 1'b0;
      latency_clear = 1'b0;
      check_status(1, 0, 0);
    end
    report_pass("overrun as the next slot of its row is allocated");
  endtask

  // A slot cancelled by an overrun in its row stays mid-grey however long
  // its own fetch takes. The D2 of row 1 slice 2, whose D1 is an overrun, is
  // held until slice 3 has issued its D1, and the D2 of slice 3 is then held
  // until slice 2 has gone out and the first slices of row 2 fill every
  // staging slot, so the cancelled slot is then the oldest one.
  task automatic cancel_hold_pass();
    int injected;

    core_reset();
    frame_size(width, 3, 1);
    windows_of_output(0);
    drive_windows();
    cfg_enable   = 1'b1;
    grey_from[1] = 2;
    expect_frame(0);
    injected = store.injected;
    store.arm_held(2, 16, 1);
    start_writer();
    while (store.held_at < 0) begin
      @(negedge clk);
    end
    store.arm_hold_second(3, 16, 1);
    while (!store.inject_d1_seen) begin
      @(negedge clk);
    end
    store.hold_release = 1'b1;
    while (store.injected != injected + 2 || sink.slices_done < width + 3) begin
      @(negedge clk);
    end
    repeat (300) @(negedge clk);
    store.hold_release = 1'b1;
    wait_output("cancelled slot held past the overrun of its row");
    if (store.released_at < 0) begin
      fail("the second descriptor of row 1 slice 3 was not held");
    end
    cfg_lat_clear = 1'b1;
    latency_clear = 1'b1;
    @(negedge clk);
    cfg_lat_clear = 1'b0;
    latency_clear = 1'b0;
    check_status(1, 0, 0);
    report_pass("cancelled slot held past the overrun of its row");
  endtask

  // ==========================================================================
  // Probes and latency monitors
  // ==========================================================================

  task automatic send_probe(input int bank);
    cfg_probe_bank = 2'(bank);
    cfg_probe      = 1'b1;
    @(negedge clk);
    cfg_probe = 1'b0;
  endtask

  task automatic check_latency(input string what);
    repeat (20) @(negedge clk);
    while (!store.idle()) begin
      @(negedge clk);
    end
    repeat (20) @(negedge clk);
    for (int b = 0; b < 4; b++) begin
      if (int'(sts_latency[8 * b +: 8]) != store.latency_max[b]) begin
        fail($sformatf("%s: sts_latency bank %0d is %0d, expected %0d", what, b,
                       sts_latency[8 * b +: 8], store.latency_max[b]));
      end
    end
    $display("%s: sts_latency %0d %0d %0d %0d", what, sts_latency[7:0], sts_latency[15:8],
             sts_latency[23:16], sts_latency[31:24]);
  endtask

  task automatic check_probe_reads(input string what, input longint earlier [4], input int added [4]);
    for (int b = 0; b < 4; b++) begin
      if (store.slot0_desc[b] != earlier[b] + added[b]) begin
        fail($sformatf("%s: %0d probe reads of bank %0d, expected %0d", what,
                       store.slot0_desc[b] - earlier[b], b, added[b]));
      end
    end
  endtask

  task automatic probe_test();
    longint earlier [4];
    int     added  [4];
    longint reads;

    // Idle decoder: one descriptor read of slot 0 per probe
    core_reset();
    cfg_enable = 1'b0;
    repeat (50) @(negedge clk);
    for (int b = 0; b < 4; b++) begin
      earlier[b] = store.slot0_desc[b];
      added[b]  = 1;
      reads     = store.total_reads;
      extra_delay = 3 * b;
      send_probe(b);
      repeat (60) @(negedge clk);
      if (store.total_reads != reads + 1) begin
        fail($sformatf("probe of bank %0d gave %0d reads", b, store.total_reads - reads));
      end
    end
    check_probe_reads("probes of an idle decoder", earlier, added);
    check_latency("after four probes");

    // The monitor keeps the largest value until it is cleared
    extra_delay = 0;
    send_probe(3);
    check_latency("after a faster probe");
    extra_delay = 20;
    send_probe(0);
    check_latency("after a slower probe");
    cfg_lat_clear = 1'b1;
    latency_clear = 1'b1;
    @(negedge clk);
    cfg_lat_clear = 1'b0;
    latency_clear = 1'b0;
    check_latency("after the clear");
    extra_delay = 0;
    send_probe(2);
    check_latency("after a probe of bank 2");

    // Probes while fetching are served once the decoder is idle, and a
    // second probe before then replaces the first
    windows[0] = window(1, 3, 0, 63, 0, 511, 0);
    for (int w = 1; w < 4; w++) begin
      windows[w] = window(0, 0, 0, 0, 0, 0, 0);
    end
    drive_windows();
    cfg_enable  = 1'b1;
    extra_delay = 2;
    for (int f = 0; f < frames; f++) begin
      expect_frame(f);
    end
    start_writer();
    for (int b = 0; b < 4; b++) begin
      earlier[b] = store.slot0_desc[b];
      added[b]  = 0;
    end
    reads = desc_requests;
    while (desc_requests == reads) begin
      @(negedge clk);
    end
    send_probe(1);
    send_probe(3);
    added[3] = 1;
    repeat (2000) @(negedge clk);
    reads = desc_requests;
    while (desc_requests == reads) begin
      @(negedge clk);
    end
    send_probe(0);
    added[0] = 1;
    wait_output("probes while fetching");
    check_probe_reads("probes while fetching", earlier, added);
    check_status(0, 0, 0);
    report_pass("probes while fetching");
  endtask

  // ==========================================================================
  // Windows, enable and frame starts
  // ==========================================================================

  window_t set_a [4];
  window_t set_b [4];
  window_t set_c [4];

  task automatic use_windows(input window_t chosen [4]);
    for (int w = 0; w < 4; w++) begin
      windows[w] = chosen[w];
    end
  endtask

  task automatic windows_test();
    // Frame 0: overlap, a source column past W, and a hidden window
    set_a[0] = window(1, 2, 1, 2, 0, 1, 0);
    set_a[1] = window(1, 3, 2, 3, 2, 2, 3);
    set_a[2] = window(1, 0, 0, 63, 0, 511, 0);
    set_a[3] = window(1, 1, 0, 3, 0, 2, 0);

    // Frame 1: one window, the first row and two columns in no window
    set_b[0] = window(1, 1, 0, 1, 1, 2, 2);
    set_b[1] = window(0, 3, 0, 63, 0, 511, 0);
    set_b[2] = window(0, 2, 0, 63, 0, 511, 0);
    set_b[3] = window(0, 0, 0, 63, 0, 511, 0);

    // Frame 2, after the output was disabled
    set_c[0] = window(1, 3, 0, 3, 0, 0, 0);
    set_c[1] = window(1, 2, 1, 2, 1, 2, 1);
    set_c[2] = window(1, 0, 0, 3, 2, 2, 0);
    set_c[3] = window(0, 1, 0, 63, 0, 511, 0);

    core_reset();
    use_windows(set_a);
    expect_frame(0);
    use_windows(set_b);
    expect_frame(1);
    use_windows(set_c);
    expect_frame(2);
    use_windows(set_a);
    drive_windows();
    cfg_enable = 1'b1;
    start_writer();

    // New windows in the middle of frame 0 apply from frame 1
    while (sink.rows_done < 1) begin
      @(negedge clk);
    end
    use_windows(set_b);
    drive_windows();

    // Disabled once the first beat of frame 1 is out, so frame 1 still goes
    // out whole
    while (sink.rows_done < 3 || sink.beat == 0) begin
      @(negedge clk);
    end
    cfg_enable = 1'b0;
    while (sink.rows_done < 6) begin
      @(negedge clk);
    end
    repeat (4) @(negedge clk);
    expect_idle = 1'b1;
    repeat (2000) @(negedge clk);
    expect_idle = 1'b0;

    // Enabled again with new windows, which start a frame at once
    use_windows(set_c);
    drive_windows();
    cfg_enable = 1'b1;
    wait_output("windows");
    check_status(0, 0, 0);
    report_pass("windows");
  endtask

  // ==========================================================================
  // Late and lost inputs
  // ==========================================================================

  localparam int TOLERANCE_TEST = 1200;
  localparam int START_MARGIN   = 600;

  task automatic check_row_start(input int g, input bit waits);
    longint delay;

    delay = sink.row_start[g] - completed_at[0][g];
    $display("row %0d started %0d cycles after input 0 completed it", g, delay);
    if (waits && (delay < TOLERANCE_TEST || delay > TOLERANCE_TEST + START_MARGIN)) begin
      fail($sformatf("row %0d started %0d cycles after input 0 completed it, expected %0d to %0d",
                     g, delay, TOLERANCE_TEST, TOLERANCE_TEST + START_MARGIN));
    end
    if (!waits && (delay < 0 || delay > START_MARGIN)) begin
      fail($sformatf("row %0d started %0d cycles after its only live input completed it, expected 0 to %0d",
                     g, delay, START_MARGIN));
    end
  endtask

  task automatic lost_test();
    core_reset();
    windows[0] = window(1, 0, 0, 1, 0, 511, 0);
    windows[1] = window(1, 1, 2, 3, 0, 511, 2);
    windows[2] = window(0, 0, 0, 0, 0, 0, 0);
    windows[3] = window(0, 0, 0, 0, 0, 0, 0);
    drive_windows();
    cfg_enable    = 1'b1;
    cfg_tolerance = 24'(TOLERANCE_TEST);
    write_ahead   = 0;

    // Rows are written in bursts so that input 1, back first in frame 2,
    // and input 0 complete that row well within the tolerance
    slot_gap = 0;

    // Input 1 stops for frame 1: late twice, then lost, then back first
    for (int g = 3; g < 6; g++) begin
      skip_row[1][g]   = 1'b1;
      grey_input[1][g] = 1'b1;
    end
    first_row[1][6] = 1'b1;
    for (int f = 0; f < frames; f++) begin
      expect_frame(f);
    end
    start_writer();
    while (sink.slices_done < 4 * width + 2) begin
      @(negedge clk);
    end
    lost[1]        = 1'b1;
    cfg_in_lost[1] = 1'b1;

    // Every input of the output lost: rows start at once, all mid-grey
    while (sink.rows_done < rows) begin
      @(negedge clk);
    end
    repeat (200) @(negedge clk);
    lost[0]         = 1'b1;
    lost[1]         = 1'b1;
    cfg_in_lost     = cfg_in_lost | 4'b0011;
    hold_when_empty = 1'b1;
    expect_frame(frames);
    wait_output("late and lost inputs");
    check_row_start(3, 1'b1);
    check_row_start(4, 1'b1);
    check_row_start(5, 1'b0);
    check_status(0, 0, 0);
    report_pass("late and lost inputs");
  endtask

  // ==========================================================================
  // Core reset in mid-traffic
  // ==========================================================================

  task automatic reset_test();
    core_reset();
    windows_of_output(0);
    drive_windows();
    cfg_enable = 1'b1;
    for (int f = 0; f < frames; f++) begin
      expect_frame(f);
    end
    start_writer();
    while (sink.rows_done < 4 || sink.beat != 100) begin
      @(negedge clk);
    end
    $display("core reset at cycle %0d, in row %0d", cycle, sink.rows_done);
    standard_pass(0);
  endtask

  // ==========================================================================
  // Rows that take nothing from an input
  // ==========================================================================

  localparam int UNSEEN_FRAMES = 33;

  // Frame size of one pass in place of the set's. The set's slices repeat
  // down the frame.
  task automatic frame_size(input int new_width, input int new_height, input int new_frames);
    width      = new_width;
    height     = new_height;
    frames     = new_frames;
    rows       = frames * height;
    sink.width = width;
    cfg_width  = 7'(width);
    cfg_height = 9'(height);
  endtask

  task automatic skip_input(input int i);
    for (int g = 0; g < MAX_ROWS; g++) begin
      skip_row[i][g] = 1'b1;
    end
  endtask

  // At H = 130 input 0 has row 0 alone, lost input 1 rows 1 to 64 and input
  // 2 rows 65 to 129. Input 0 is not waited for in 129 rows, and in frame 1
  // the output passes rows 1 to 64 at once and finds input 2 still near the
  // top of its frame, at a distance that looks ahead by the index alone.
  task automatic skipped_rows_pass();
    core_reset();
    frame_size(1, 130, 2);
    windows[0] = window(1, 0, 0, 0, 0, 0, 0);
    windows[1] = window(1, 1, 0, 0, 1, 64, 0);
    windows[2] = window(1, 2, 0, 0, 65, 129, 0);
    windows[3] = window(0, 0, 0, 0, 0, 0, 0);
    drive_windows();
    lost[1]        = 1'b1;
    cfg_in_lost[1] = 1'b1;
    skip_input(1);
    skip_input(3);
    for (int g = 0; g < MAX_ROWS; g++) begin
      grey_input[1][g] = 1'b1;
    end

    // Rows 2 to 65 are written ahead of the output. The rest of frame 1
    // waits for output row 49 of that frame and then comes at the slice rate.
    for (int g = 2; g <= 65; g++) begin
      burst_row[g]   = 1'b1;
      write_after[g] = 1;
    end
    write_after[height + 1] = height + 50;
    for (int f = 0; f < frames; f++) begin
      expect_frame(f);
    end
    slot_gap    = 0;
    pass_cycles = 400000;
    cfg_enable  = 1'b1;
    start_writer();
    while (sink.rows_done < 130) begin
      @(negedge clk);
    end
    slot_gap = BEATS - 18;
    wait_output("input skipped for 129 rows");
    check_status(0, 0, 0);
    report_pass("input skipped for 129 rows");
  endtask

  // Input 0 writes 33 frames while the output is disabled, which is then
  // enabled as the input completes row H - 1
  task automatic disabled_pass();
    core_reset();
    frame_size(1, 4, UNSEEN_FRAMES + 3);
    windows[0] = window(1, 0, 0, 63, 0, 511, 0);
    for (int w = 1; w < 4; w++) begin
      windows[w] = window(0, 0, 0, 0, 0, 0, 0);
    end
    drive_windows();
    for (int i = 1; i < 4; i++) begin
      skip_input(i);
    end
    write_after[height] = height;
    for (int g = height; g < (UNSEEN_FRAMES + 1) * height; g++) begin
      burst_row[g] = 1'b1;
    end
    expect_frame(0);
    expect_frame(UNSEEN_FRAMES + 1);
    expect_frame(UNSEEN_FRAMES + 2);
    slot_gap    = 0;
    pass_cycles = 100000;
    cfg_enable  = 1'b1;
    start_writer();
    while (sink.rows_done < 1) begin
      @(negedge clk);
    end
    cfg_enable = 1'b0;
    while (sink.rows_done < height) begin
      @(negedge clk);
    end
    repeat (4) @(negedge clk);
    expect_idle = 1'b1;
    while (rows_written[0] < (UNSEEN_FRAMES + 1) * height) begin
      @(negedge clk);
    end
    expect_idle = 1'b0;
    unseen_rows = UNSEEN_FRAMES * height;
    cfg_enable  = 1'b1;
    wait_output("output disabled for 33 input frames");
    check_status(0, 0, 0);
    report_pass("output disabled for 33 input frames");
  endtask

  // Input 1 completes rows 4 to 135 after the tolerance and is late in each,
  // then completes rows with input 0 again
  task automatic late_rows_pass();
    core_reset();
    frame_size(1, 4, 36);
    windows[0] = window(1, 1, 0, 63, 0, 511, 0);
    windows[1] = window(1, 0, 0, 63, 0, 511, 0);
    windows[2] = window(0, 0, 0, 0, 0, 0, 0);
    windows[3] = window(0, 0, 0, 0, 0, 0, 0);
    drive_windows();
    skip_input(2);
    skip_input(3);
    for (int g = 4; g < 136; g++) begin
      first_row[0][g]  = 1'b1;
      grey_input[1][g] = 1'b1;
    end
    for (int f = 0; f < frames; f++) begin
      expect_frame(f);
    end
    write_ahead   = 0;
    slot_gap      = 0;
    pass_cycles   = 300000;
    cfg_tolerance = 24'd50;
    cfg_enable    = 1'b1;
    start_writer();
    wait_output("input late in 132 rows");
    check_status(0, 0, 0);
    cfg_tolerance = 24'(TOLERANCE);
    report_pass("input late in 132 rows");
  endtask

  // ==========================================================================
  // Frame starts
  // ==========================================================================

  localparam int HOLD_CYCLES = 1000;

  longint last_take;
  int     frame_gap;

  initial begin
    last_take = -1;
    frame_gap = -1;
  end

  always @(posedge clk) begin
    if (vout_valid === 1'b1 && vout_ready === 1'b1) begin
      if (vout_sof === 1'b1 && last_take >= 0) begin
        frame_gap <= int'(cycle - last_take);
      end
      last_take <= cycle;
    end
  end

  // Ready held low in the last slice of a frame, which cannot end before
  task automatic hold_last_slice(input int frame);
    while (sink.rows_done < (frame + 1) * height - 1 || sink.beat < 8) begin
      @(negedge clk);
    end
    ready_mode = 3;
    repeat (HOLD_CYCLES) @(negedge clk);
  endtask

  // Input 0 has completed rows 0 to 2 when the output is enabled, so row 0
  // has no last tag and the input is two rows away. The output waits for
  // input row 4 and shows input frame 1 with no row overwritten.
  task automatic no_tag_pass();
    cfg_enable = 1'b0;
    core_reset();
    frame_size(1, 4, 3);
    windows[0] = window(1, 0, 0, 63, 0, 511, 0);
    for (int w = 1; w < 4; w++) begin
      windows[w] = window(0, 0, 0, 0, 0, 0, 0);
    end
    drive_windows();
    for (int i = 1; i < 4; i++) begin
      skip_input(i);
    end
    expect_frame(1);
    expect_frame(2);
    unseen_rows = 1;
    expect_idle = 1'b1;
    start_writer();
    while (rows_written[0] < 3) begin
      @(negedge clk);
    end
    repeat (50) @(negedge clk);
    expect_idle = 1'b0;
    unseen_rows = 3;
    cfg_enable  = 1'b1;
    wait_output("enabled with no last tag, input two rows away");
    check_status(0, 0, 0);
    report_pass("enabled with no last tag, input two rows away");
  endtask

  // Windows written while the last beat of frame 0 is held apply from frame
  // 1, and an enable cleared while the last beat of frame 1 is held stops
  // the output after frame 1. Every input row of frame 1 is complete before
  // frame 0 ends, which gives the cost of a frame start.
  task automatic frame_edge_pass();
    core_reset();
    frame_size(1, 4, 3);
    windows[0] = window(1, 0, 0, 63, 0, 511, 0);
    for (int w = 1; w < 4; w++) begin
      windows[w] = window(0, 0, 0, 0, 0, 0, 0);
    end
    drive_windows();
    for (int i = 1; i < 4; i++) begin
      skip_input(i);
    end
    expect_frame(0);
    frame_gap  = -1;
    cfg_enable = 1'b1;
    start_writer();

    hold_last_slice(0);
    windows[0] = window(1, 0, 0, 63, 0, 1, 0);
    drive_windows();
    expect_frame(1);
    repeat (20) @(negedge clk);
    ready_mode = 0;

    hold_last_slice(1);
    if (frame_gap < 0 || frame_gap >= BEATS) begin
      fail($sformatf("frame 1 started %0d cycles after the last beat of frame 0, limit %0d", frame_gap, BEATS - 1));
    end
    $display("frame 1 started %0d cycles after the last beat of frame 0", frame_gap);
    cfg_enable = 1'b0;
    repeat (20) @(negedge clk);
    ready_mode = 0;
    wait_output("registers written before the last beat of a frame");
    expect_idle = 1'b1;
    repeat (4 * slice_cycles) @(negedge clk);
    expect_idle = 1'b0;
    check_status(0, 0, 0);
    report_pass("registers written before the last beat of a frame");
  endtask

  // ==========================================================================
  // Frame size and enable changed in an open frame
  // ==========================================================================

  localparam int WIDE   = 8;
  localparam int NARROW = 4;

  // Output row of an open frame 8 slices wide that shows global input row g,
  // written since at the current width, so the columns past it are mid-grey
  task automatic expect_narrowed_row(input int frame, input int y, input int g);
    for (int x = 0; x < WIDE; x++) begin
      sink.expect_slice(y == 0 && x == 0, frame, y, x, x < width ? 0 : -1, (g * width + x) % slices);
    end
  endtask

  // Waits for output rows that a stopped output never reaches
  task automatic wait_rows(input int count, input int limit, input string what);
    longint start;

    start = cycle;
    while (sink.rows_done < count && cycle < start + limit) begin
      @(negedge clk);
    end
    if (sink.rows_done < count) begin
      fail($sformatf("%s: %0d of %0d output rows out after %0d cycles, %0d retries", what, sink.rows_done,
                     count, limit, sts_retries));
    end
  endtask

  // FRAME goes from W = 8 to W = 4, and from H = old_height to new_height,
  // just after output frame 1 has started at the old size, while input 0
  // waits between frames after its row old_height - 1. The input then writes
  // rows 4 slots wide, so columns 4 to 7 of its rows keep the tag of the row
  // two back. Frame 1 must still end with columns 4 to 7 mid-grey, and frame
  // 2 takes the new size. At H = 4 to 3, the input's new frames lack output
  // row 3 of frame 1, which goes out mid-grey at once. Row 0 of frame 2 then
  // finds no newer row tag before global input row 10, and the input runs two
  // rows ahead of the output's row count.
  task automatic narrow_pass(input int old_height, input int new_height, input string what);
    int first;

    core_reset();
    frame_size(WIDE, old_height, 3);
    windows[0] = window(1, 0, 0, 63, 0, 511, 0);
    for (int w = 1; w < 4; w++) begin
      windows[w] = window(0, 0, 0, 0, 0, 0, 0);
    end
    drive_windows();
    for (int i = 1; i < 4; i++) begin
      skip_input(i);
    end
    expect_frame(0);
    gate_row    = old_height;
    pass_cycles = 30000;
    cfg_enable  = 1'b1;
    start_writer();
    wait_rows(old_height, 30000, what);
    repeat (20) @(negedge clk);

    // New size once frame 1 has started
    frame_size(NARROW, new_height, 1);
    size_row = old_height;
    first    = old_height;
    for (int y = 0; y < new_height; y++) begin
      expect_narrowed_row(1, y, first + y);
    end
    for (int y = new_height; y < old_height; y++) begin
      for (int x = 0; x < WIDE; x++) begin
        sink.expect_slice(1'b0, 1, y, x, -1, 0);
      end
    end
    first = y_after(old_height, new_height);
    rows  = first + height;
    for (int y = 0; y < height; y++) begin
      expect_row(2, y, first + y, MAX_SLICES, 0);
    end
    gate_open = 1'b1;
    if (old_height > new_height) begin
      wait_rows(2 * old_height - 1, 30000, what);
      unseen_rows = 2 * (old_height - new_height);
    end
    wait_output(what);
    report_pass(what);
  endtask

  // First global input row of frame 2
  function automatic int y_after(input int old_height, input int new_height);
    return old_height == new_height ? 2 * old_height : old_height + 2 * new_height;
  endfunction

  // Output enable low for 400 cycles while vout_ready holds the last slices
  // of frame 1, and 1 again before their last beat. Input 0 then completes
  // rows 0 to 2 of its next frame. Frame 2 must start at once with the last
  // tag of frame 1 still valid, so row 0 finds the input two rows on: it goes
  // out mid-grey and one overrun is counted.
  localparam int PULSE_CYCLES = 400;

  task automatic enable_pulse_pass();
    longint released;

    core_reset();
    frame_size(4, 4, 3);
    windows[0] = window(1, 0, 0, 63, 0, 511, 0);
    for (int w = 1; w < 4; w++) begin
      windows[w] = window(0, 0, 0, 0, 0, 0, 0);
    end
    drive_windows();
    for (int i = 1; i < 4; i++) begin
      skip_input(i);
    end
    gate_row = 2 * height;
    for (int g = 2 * height; g < 2 * height + 3; g++) begin
      burst_row[g] = 1'b1;
    end
    grey_input[0][2 * height] = 1'b1;
    for (int f = 0; f < frames; f++) begin
      expect_frame(f);
    end
    cfg_enable = 1'b1;
    start_writer();

    // Ready low from beat 1 of slice (0, 3) of frame 1, the rest of the row issued
    while (sink.rows_done < 2 * height - 1 || sink.beat < 1) begin
      @(negedge clk);
    end
    ready_mode = 3;
    repeat (600) @(negedge clk);

    // Enable pulse, then rows 0 to 2 of the next input frame
    cfg_enable = 1'b0;
    repeat (PULSE_CYCLES) @(negedge clk);
    cfg_enable = 1'b1;
    repeat (PULSE_CYCLES) @(negedge clk);
    gate_open = 1'b1;
    while (rows_written[0] < 2 * height + 3) begin
      @(negedge clk);
    end
    repeat (20) @(negedge clk);
    $display("enable pulse: vout_ready low for %0d cycles, input 0 at row index %0d", cycle - last_take,
             cfg_in_index[8:0]);

    // Frame 2 starts once the four slices of row 3 are out
    ready_mode = 0;
    released   = cycle;
    while (sink.row_start[2 * height] < 0 && cycle < released + 4 * slice_cycles + START_MARGIN) begin
      @(negedge clk);
    end
    if (sink.row_start[2 * height] < 0) begin
      fail($sformatf("frame 2 row 0 not started %0d cycles after vout_ready rose, with input 0 two rows on",
                     4 * slice_cycles + START_MARGIN));
      return;
    end
    $display("frame 2 row 0 started %0d cycles after vout_ready rose", sink.row_start[2 * height] - released);
    wait_output("enable low in the last slices of a frame");
    check_status(1, 0, 0);
    report_pass("enable low in the last slices of a frame");
  endtask

  // ==========================================================================
  // Frame made lower in an open frame
  // ==========================================================================

  localparam int TALL         = 8;
  localparam int LOW          = 4;
  localparam int LOW_FRAMES   = 3;
  localparam int ROW_PERIOD   = 1500;
  localparam int SLOW_PERIOD  = 3000;
  localparam int STALL_CYCLES = 20000;

  bit     stall_watch;
  int     stall_limit;
  longint stall_since;

  initial begin
    stall_watch = 1'b0;
    stall_limit = STALL_CYCLES;
    stall_since = 0;
  end

  // A row waits at most for 12,000 cycles of input rows (8 rows at 1,500 or
  // 4 at 3,000 cycles), and its first beat for four slices at vout, 13,536
  // cycles in all at 4 lanes. Only cycles with vout_ready high count. Runs
  // with longer input frames raise the limit.
  always @(posedge clk) begin
    if (!stall_watch || sink.pending() == 0 || vout_ready !== 1'b1 || vout_valid === 1'b1) begin
      stall_since <= cycle;
    end else if (cycle == stall_since + stall_limit) begin
      fail($sformatf("no vout beat for %0d cycles with vout_ready high, %0d rows out, rows written %0d %0d",
                     stall_limit, sink.rows_done, rows_written[0], rows_written[1]));
    end
  end

  // Input 0 fills output rows 0 to 3 and input 1 rows 4 to 7 of frames 8 rows
  // high, and both complete a row every 1,500 cycles. The inputs stop after
  // their row 7, and FRAME goes to H = 4 just after output frame 2 has
  // started. Frame 2 shows the new rows 0 to 3 of input 0, and its rows 4 to
  // 7, which the new frames lack, go out mid-grey with no overrun. Frame 3
  // has 4 rows, and its row 0 waits for global input row 24, because rows 4
  // to 7 of frame 2 stepped the last tag of input 0 on to 23.
  task automatic tall_then_low();
    core_reset();
    frame_size(2, TALL, 2);
    rows       = 2 * TALL + (LOW_FRAMES + 2) * LOW;
    windows[0] = window(1, 0, 0, 63, 0, LOW - 1, 0);
    windows[1] = window(1, 1, 0, 63, LOW, TALL - 1, 0);
    windows[2] = window(0, 0, 0, 0, 0, 0, 0);
    windows[3] = window(0, 0, 0, 0, 0, 0, 0);
    drive_windows();
    skip_input(2);
    skip_input(3);
    gate_row   = 2 * TALL;
    row_period = ROW_PERIOD;
    for (int g = 2 * TALL; g < rows; g++) begin
      burst_row[g] = 1'b1;
    end

    // Frames 0 and 1, frame 2 at H = 8, then frames at H = 4
    expect_frame(0);
    expect_frame(1);
    for (int y = 0; y < LOW; y++) begin
      expect_row(2, y, 2 * TALL + y, MAX_SLICES, 0);
    end
    for (int y = LOW; y < TALL; y++) begin
      for (int x = 0; x < width; x++) begin
        sink.expect_slice(1'b0, 2, y, x, -1, 0);
      end
    end
    for (int f = 0; f < LOW_FRAMES; f++) begin
      for (int y = 0; y < LOW; y++) begin
        expect_row(3 + f, y, 2 * TALL + (f + 2) * LOW + y, MAX_SLICES, 0);
      end
    end
  endtask

  // New height 20 cycles into an output frame, for inputs that go on from
  // global row first_row
  task automatic lower_at(input int first_row);
    int last;

    last = rows;
    repeat (20) @(negedge clk);
    frame_size(2, LOW, 0);
    rows        = last;
    size_row    = first_row;
    gate_open   = 1'b1;
    stall_watch = 1'b1;
  endtask

  // The output is disabled across the end of frame 1, which clears its last
  // tags, so the rows of frame 2 past the new height would wait for good if
  // they waited for input 1
  task automatic lower_frame_pass();
    string what;

    what = "FRAME from H = 8 to H = 4 in an open frame";
    tall_then_low();
    cfg_enable = 1'b1;
    start_writer();

    // Output disabled from frame 1 row 1 until after the end of frame 1
    wait_rows(TALL + 1, 4 * TALL * ROW_PERIOD, what);
    cfg_enable = 1'b0;
    wait_rows(2 * TALL, 4 * TALL * ROW_PERIOD, what);
    repeat (4) @(negedge clk);
    expect_idle = 1'b1;
    repeat (200) @(negedge clk);
    expect_idle = 1'b0;
    cfg_enable  = 1'b1;
    lower_at(2 * TALL);
    wait_output(what);
    stall_watch = 1'b0;
    check_status(0, 0, 0);
    report_pass(what);
  endtask

  // The last tags stay valid, and vout_ready is low from row 2 of frame 2
  // until input 1 has completed global row 23, the last of the second new
  // frame, so row 5 finds input 1 two rows on with a newer row tag. Input 1
  // lacks the row and counts no overrun. Global row 24 is written only once
  // frame 2 has gone out, so input 1 still stands at row 23 then.
  task automatic lower_hold_pass();
    string what;

    what = "FRAME from H = 8 to H = 4 in a held frame";
    tall_then_low();
    write_after[2 * TALL + 2 * LOW] = 3 * TALL;
    cfg_enable = 1'b1;
    start_writer();
    wait_rows(2 * TALL, 4 * TALL * ROW_PERIOD, what);
    lower_at(2 * TALL);

    while (sink.rows_done < 2 * TALL + 2 || sink.beat < 1) begin
      @(negedge clk);
    end
    ready_mode = 3;
    while (rows_written[1] < 2 * TALL + 2 * LOW) begin
      @(negedge clk);
    end
    repeat (100) @(negedge clk);
    $display("%s: vout_ready low for %0d cycles, input 1 at row index %0d", what, cycle - last_take,
             cfg_in_index[17:9]);
    ready_mode = 0;
    wait_output(what);
    stall_watch = 1'b0;
    check_status(0, 0, 0);
    report_pass(what);
  endtask

  // Frame 1 of late_row_pass. Rows 4 up of frame 0 step the last tag of
  // input 0 on to that of global row shown + old_height - 4. Frame 1 starts
  // as the last beat of frame 0 is taken, and with the last tag in or past
  // the input's present frame, it shows the input frame after that one. An
  // input already in a later frame is not judged here.
  localparam int NEAR_CYCLES = 16;

  task automatic low_frame_after(input int old_height, input int shown, input string what);
    longint ended;
    int     tag_row;
    int     last;
    int     present;
    int     first;
    int     earlier;

    wait_rows(old_height, pass_cycles, what);
    if (sink.rows_done < old_height) begin
      return;
    end
    ended   = cycle;
    tag_row = shown + old_height - LOW;
    last    = rows_written[0] - 1;
    present = last / LOW * LOW;
    first   = present + LOW;
    $display("%s: input 0 at global row %0d, completed %0d cycles before frame 0 ended, last tag at global row %0d",
             what, last, ended - completed_at[0][last], tag_row);
    if (last < shown) begin
      fail($sformatf("%s: input 0 at global row %0d as frame 0 ends, before row %0d that frame 0 showed", what,
                     last, shown));
      return;
    end
    if (present > tag_row) begin
      fail($sformatf("%s: input 0 at global row %0d as frame 0 ends, past the frame of the last tag (row %0d), %s",
                     what, last, tag_row, "which the rule then keeps, so frame 1 is not judged"));
      return;
    end
    rows = first + LOW;
    for (int y = 0; y < LOW; y++) begin
      expect_row(1, y, first + y, MAX_SLICES, 0);
    end

    // An input frame that begins near the frame start leaves the input's
    // frame there uncertain, so the pass fails rather than guess
    repeat (NEAR_CYCLES) @(negedge clk);
    earlier = ended - completed_at[0][last] < NEAR_CYCLES ? last - 1 : last;
    if (earlier / LOW != (rows_written[0] - 1) / LOW) begin
      fail($sformatf("%s: input 0 began a frame within %0d cycles of the end of frame 0, too near to judge", what,
                     NEAR_CYCLES));
    end
  endtask

  // Input 0 fills output rows 0, 1 and 3 up, and lost input 2 row 2, of a
  // first output frame that starts old_height rows high. FRAME goes to H = 4
  // 20 cycles into it, before the input's first row. vout_ready is low from
  // row 0 until the input has completed written rows, so row 3 is judged
  // only then, and must show global input row shown. From a height of 8 the
  // next frame, at the new height, is checked as well. It starts from the
  // input frame after the one that input 0 is in as frame 0 ends.
  task automatic late_row_pass(input int old_height, input int written, input int shown, input string what);
    core_reset();
    frame_size(2, old_height, 1);
    rows       = old_height == TALL ? shown + old_height + LOW : written + LOW;
    windows[0] = window(1, 0, 0, 63, 0, 1, 0);
    windows[1] = window(1, 2, 0, 63, 2, 2, 0);
    windows[2] = window(1, 0, 0, 63, 3, 511, 0);
    windows[3] = window(0, 0, 0, 0, 0, 0, 0);
    drive_windows();
    lost[2]        = 1'b1;
    cfg_in_lost[2] = 1'b1;
    for (int i = 1; i < 4; i++) begin
      skip_input(i);
    end
    for (int g = 0; g < MAX_ROWS; g++) begin
      grey_input[2][g] = 1'b1;
      burst_row[g]     = 1'b1;
    end
    gate_row = 0;

    // Rows 4 up of frame 0 lack the input, and rows of frame 1 follow the
    // tag of row 3
    expect_row(0, 0, 0, MAX_SLICES, 0);
    expect_row(0, 1, 1, MAX_SLICES, 0);
    expect_row(0, 2, 2, MAX_SLICES, 0);
    expect_row(0, 3, shown, MAX_SLICES, 0);
    for (int y = LOW; y < old_height; y++) begin
      for (int x = 0; x < width; x++) begin
        sink.expect_slice(1'b0, 0, y, x, -1, 0);
      end
    end
    pass_cycles = 200000;
    cfg_enable  = 1'b1;
    lower_at(0);
    start_writer();

    // Input rows at the slice rate under the hold. The last two come at the
    // slow period, so that no later row overwrites row 3 before it is fetched.
    while (sink.beat < 1) begin
      @(negedge clk);
    end
    ready_mode = 3;
    while (rows_written[0] < written - 2) begin
      @(negedge clk);
    end
    row_period = SLOW_PERIOD;
    while (rows_written[0] < written) begin
      @(negedge clk);
    end
    repeat (50) @(negedge clk);
    ready_mode = 0;
    if (old_height == TALL) begin
      low_frame_after(old_height, shown, what);
    end
    wait_output(what);
    stall_watch = 1'b0;
    pass_cycles = PASS_CYCLES;
    check_status(0, 0, 0);
    report_pass(what);
  endtask

  // ==========================================================================
  // Frame made higher in an open frame
  // ==========================================================================

  // A row every 600 cycles is longer than an output row of one slice (384
  // cycles at most), so every output row still waits for its input row.
  localparam int HIGH_PERIOD = 600;

  // Output frame that has just started, with done rows out, must end within
  // two input frames at the present height, and no overrun may be counted
  task automatic frame_in_time(input int done, input int frame, input string what, output bit late);
    longint start;
    int     limit;

    limit = 2 * height * HIGH_PERIOD;
    start = cycle;
    wait_rows(done + height, limit, what);
    late = sink.rows_done < done + height;
    if (!late) begin
      $display("%s: frame %0d of %0d rows out %0d cycles after its start, input frames of %0d cycles", what,
               frame, height, cycle - start, height * HIGH_PERIOD);
    end
    if (sts_overruns != 0) begin
      fail($sformatf("%s: %0d overruns by the end of frame %0d", what, sts_overruns, frame));
    end
  endtask

  // Input 0 fills the output and completes a row every 600 cycles. It stops
  // after the last row of its second frame of old_height rows, and FRAME goes
  // to new_height 20 cycles after output frame 2 has started, before its first
  // beat. The input is then one row behind row 0, so frame 2 keeps its own
  // height, waits for the input's new frame and shows its rows 0 to
  // old_height - 1 in step. Frame 3 starts with the input near row old_height
  // of that frame. The rule lets its row 0 wait for the input to come round,
  // and row 0 of the input's next frame is the first one left to show, since
  // the one before was shown and then overwritten. No row is mid-grey and
  // no overrun is counted.
  task automatic higher_pass(input int old_height, input int new_height, input int new_frames, input string what);
    int first;
    int last;
    bit late;

    core_reset();
    frame_size(1, old_height, 2);
    windows[0] = window(1, 0, 0, 63, 0, 511, 0);
    for (int w = 1; w < 4; w++) begin
      windows[w] = window(0, 0, 0, 0, 0, 0, 0);
    end
    drive_windows();
    for (int i = 1; i < 4; i++) begin
      skip_input(i);
    end
    for (int g = 0; g < MAX_ROWS; g++) begin
      burst_row[g] = 1'b1;
    end
    gate_row   = 2 * old_height;
    row_period = HIGH_PERIOD;

    // Frames 0 and 1, the open frame, then frames at the new height
    first = 2 * old_height + new_height;
    rows  = first + new_frames * new_height;
    expect_frame(0);
    expect_frame(1);
    for (int y = 0; y < old_height; y++) begin
      expect_row(2, y, 2 * old_height + y, MAX_SLICES, 0);
    end
    for (int f = 0; f < new_frames; f++) begin
      for (int y = 0; y < new_height; y++) begin
        expect_row(3 + f, y, first + f * new_height + y, MAX_SLICES, 0);
      end
    end
    pass_cycles = 2 * new_height * HIGH_PERIOD;
    cfg_enable  = 1'b1;
    start_writer();

    // New height once frame 2 has started
    wait_rows(2 * old_height, 3 * old_height * HIGH_PERIOD, what);
    repeat (20) @(negedge clk);
    if (sink.slices_done != 2 * old_height || sink.beat != 0) begin
      fail($sformatf("%s: frame 2 had begun before the FRAME write", what));
    end
    last = rows;
    frame_size(1, new_height, 0);
    rows      = last;
    size_row  = 2 * old_height;
    gate_open = 1'b1;

    // A row waits at most one input frame, and its first beat four slices
    stall_limit = new_height * HIGH_PERIOD + 4 * slice_cycles;
    stall_watch = 1'b1;
    wait_rows(3 * old_height, 2 * old_height * HIGH_PERIOD + 4 * slice_cycles, what);
    late = sink.rows_done < 3 * old_height;
    if (sts_overruns != 0) begin
      fail($sformatf("%s: %0d overruns by the end of frame 2", what, sts_overruns));
    end
    for (int f = 0; f < new_frames && !late; f++) begin
      frame_in_time(3 * old_height + f * new_height, 3 + f, what, late);
    end
    wait_output(what);
    stall_watch = 1'b0;
    stall_limit = STALL_CYCLES;
    pass_cycles = PASS_CYCLES;
    check_status(0, 0, 0);
    report_pass(what);
  endtask

  // ==========================================================================
  // Frame made lower in an open frame, input in step
  // ==========================================================================

  localparam int STEP_PERIOD = 600;
  localparam int SLOW_STEP   = 1200;
  localparam int TALLEST     = 256;
  localparam int PACE_MARGIN = 64;

  // Output rows from output_row on show global input rows from input_row
  // on. Input 0 is slower than the output, so each row must start soon after
  // input 0 has completed it.
  task automatic rows_in_step(input int output_row, input int input_row, input int count, input string what);
    longint delay;

    for (int r = 0; r < count; r++) begin
      delay = sink.row_start[output_row + r] - completed_at[0][input_row + r];
      if (sink.row_start[output_row + r] < 0 || completed_at[0][input_row + r] < 0 || delay < 0) begin
        fail($sformatf("%s: output row %0d started before input 0 completed global row %0d", what, output_row + r,
                       input_row + r));
        return;
      end
      if (delay > START_MARGIN) begin
        fail($sformatf("%s: output row %0d started %0d cycles after input 0 completed global row %0d, not 0 to %0d",
                       what, output_row + r, delay, input_row + r, START_MARGIN));
        return;
      end
    end
  endtask

  // Rows that wait for no input go out at the decoder's pace
  task automatic rows_at_pace(input int output_row, input int count, input string what);
    longint gap;

    for (int r = output_row; r < output_row + count; r++) begin
      gap = sink.row_start[r] - sink.row_start[r - 1];
      if (sink.row_start[r] < 0 || gap > 2 * slice_cycles + PACE_MARGIN) begin
        fail($sformatf("%s: mid-grey output row %0d started %0d cycles after the row before, not at most %0d",
                       what, r, gap, 2 * slice_cycles + PACE_MARGIN));
        return;
      end
    end
  endtask

  // Output frame of frame_rows rows that has just started, with done rows
  // out, must end within two input frames of input_height rows, and no
  // overrun may be counted
  task automatic lower_in_time(input int done, input int frame_rows, input int input_height, input int frame,
                               input string what, output bit late);
    longint start;

    start = cycle;
    wait_rows(done + frame_rows, 2 * input_height * row_period, what);
    late = sink.rows_done < done + frame_rows;
    if (!late) begin
      $display("%s: frame %0d of %0d rows out %0d cycles after its start, input frames of %0d cycles", what,
               frame, frame_rows, cycle - start, input_height * row_period);
    end
    if (sts_overruns != 0) begin
      fail($sformatf("%s: %0d overruns by the end of frame %0d", what, sts_overruns, frame));
    end
  endtask

  // Input 0 fills the output at W = 1 and completes a row every period
  // cycles. It stops after the last row of its second frame of old_height
  // rows, and FRAME goes to new_height 20 cycles after output frame 2 has
  // started, before its first beat. Frame 2 shows rows 0 to new_height - 1
  // of the input's new frame in step, and the caller queues the rest of it.
  task automatic lower_open_start(input int old_height, input int new_height, input int period, input string what);
    core_reset();
    frame_size(1, old_height, 2);
    windows[0] = window(1, 0, 0, 63, 0, 511, 0);
    for (int w = 1; w < 4; w++) begin
      windows[w] = window(0, 0, 0, 0, 0, 0, 0);
    end
    drive_windows();
    for (int i = 1; i < 4; i++) begin
      skip_input(i);
    end
    for (int g = 0; g < MAX_ROWS; g++) begin
      burst_row[g] = 1'b1;
    end
    gate_row   = 2 * old_height;
    row_period = period;

    expect_frame(0);
    expect_frame(1);
    rows = MAX_ROWS;
    for (int y = 0; y < new_height; y++) begin
      expect_row(2, y, 2 * old_height + y, MAX_SLICES, 0);
    end
    pass_cycles = 2 * TALLEST * period;
    cfg_enable  = 1'b1;
    start_writer();

    // New height once frame 2 has started
    wait_rows(2 * old_height, 3 * old_height * period, what);
    repeat (20) @(negedge clk);
    if (sink.slices_done != 2 * old_height || sink.beat != 0) begin
      fail($sformatf("%s: frame 2 had begun before the FRAME write", what));
    end
    frame_size(1, new_height, 0);
    rows        = MAX_ROWS;
    size_row    = 2 * old_height;
    stall_limit = TALLEST * period + 4 * slice_cycles;
    stall_watch = 1'b1;
  endtask

  task automatic lower_open_end(input string what);
    wait_output(what);
    stall_watch = 1'b0;
    stall_limit = STALL_CYCLES;
    pass_cycles = PASS_CYCLES;
    check_status(0, 0, 0);
    report_pass(what);
  endtask

  // Rows new_height up of frame 2 go out mid-grey at the decoder's pace,
  // which is three times the input's or more. As the first of them starts,
  // input 0 is gated after the last frame that it ends at least one input row
  // before frame 2 ends, so that it waits there when frame 3 starts.
  task automatic gate_at_frame_end(input int old_height, input int new_height, input string what);
    longint ends;
    longint written;
    int     last;

    wait_rows(2 * old_height + new_height, 2 * new_height * row_period + START_MARGIN, what);
    ends    = cycle + longint'(old_height - new_height) * slice_cycles;
    written = completed_at[0][2 * old_height + new_height - 1];
    last    = new_height - 1 + int'((ends - row_period - written) / row_period);
    gate_open = 1'b0;
    gate_row  = 2 * old_height + (last + 1) / new_height * new_height;
    if (gate_row <= rows_written[0]) begin
      fail($sformatf("%s: input 0 is already past global row %0d, where it should wait", what, gate_row));
    end
  endtask

  // Frame 2 ends with its own height, and frame 3 starts before any beat
  // with input 0 waiting at its gate
  task automatic open_frame_end(input int old_height, input int new_height, input string what);
    wait_rows(3 * old_height, (old_height - new_height) * (2 * slice_cycles + PACE_MARGIN) + 2 * row_period, what);
    if (rows_written[0] != gate_row) begin
      fail($sformatf("%s: input 0 has completed %0d rows as frame 3 starts, not the %0d before its gate", what,
                     rows_written[0], gate_row));
    end
    repeat (20) @(negedge clk);
    if (sink.slices_done != 3 * old_height || sink.beat != 0) begin
      fail($sformatf("%s: frame 3 had begun before input 0 went on", what));
    end
  endtask

  // FRAME from old_height to new_height in frame 2, then to next_height
  // once frame 3 has started with input 0 between frames. Frame 3 shows rows
  // 0 to new_height - 1 of the input's next frame, and next_frames frames of
  // next_height rows follow, each from the input frame after.
  task automatic lower_gated_pass(input int old_height, input int new_height, input int next_height,
                                  input int next_frames, input string what);
    int first;
    int done;
    bit late;

    lower_open_start(old_height, new_height, STEP_PERIOD, what);
    for (int y = new_height; y < old_height; y++) begin
      sink.expect_slice(1'b0, 2, y, 0, -1, 0);
    end
    gate_open = 1'b1;
    gate_at_frame_end(old_height, new_height, what);
    open_frame_end(old_height, new_height, what);

    first = gate_row;
    frame_size(1, next_height, 0);
    rows     = first + (next_frames + 1) * next_height;
    size_row = first;
    for (int y = 0; y < new_height; y++) begin
      expect_row(3, y, first + y, MAX_SLICES, 0);
    end
    for (int f = 0; f < next_frames; f++) begin
      for (int y = 0; y < next_height; y++) begin
        expect_row(4 + f, y, first + (f + 1) * next_height + y, MAX_SLICES, 0);
      end
    end
    gate_open = 1'b1;

    // Frame 3, then the frames of next_height rows
    done = 3 * old_height;
    late = sink.rows_done < done;
    if (!late) begin
      rows_in_step(2 * old_height, 2 * old_height, new_height, what);
      rows_at_pace(2 * old_height + new_height, old_height - new_height, what);
      lower_in_time(done, new_height, next_height, 3, what, late);
    end
    if (!late) begin
      rows_in_step(done, first, new_height, what);
    end
    done += new_height;
    for (int f = 0; f < next_frames && !late; f++) begin
      lower_in_time(done, next_height, next_height, 4 + f, what, late);
      if (!late) begin
        rows_in_step(done, first + (f + 1) * next_height, next_height, what);
      end
      done += next_height;
    end
    lower_open_end(what);
  endtask

  // FRAME from 270 to 90 in frame 2, with input 0 going on at its pace. Frame
  // 3 starts with input 0 well inside a frame, whose row 0 has been
  // overwritten, and shows the input's next frame.
  localparam int MIDDLE_OLD = 270;
  localparam int MIDDLE_NEW = 90;

  task automatic lower_mid_frame_pass();
    string what;
    int    last;
    int    index;
    int    first;
    int    done;
    bit    late;

    what = "FRAME from H = 270 to H = 90 in an open frame, input 0 inside a frame at the next frame start";
    lower_open_start(MIDDLE_OLD, MIDDLE_NEW, STEP_PERIOD, what);
    for (int y = MIDDLE_NEW; y < MIDDLE_OLD; y++) begin
      sink.expect_slice(1'b0, 2, y, 0, -1, 0);
    end
    gate_open = 1'b1;

    // Frame 3 from the input frame after the one that input 0 stands in
    done = 3 * MIDDLE_OLD;
    wait_rows(done, 2 * MIDDLE_NEW * row_period + (MIDDLE_OLD - MIDDLE_NEW) * (2 * slice_cycles + PACE_MARGIN), what);
    last  = rows_written[0] - 1 - 2 * MIDDLE_OLD;
    index = last % MIDDLE_NEW;
    first = 2 * MIDDLE_OLD + (last / MIDDLE_NEW + 1) * MIDDLE_NEW;
    $display("%s: input 0 at row index %0d as frame 3 starts", what, index);
    if (index < 2) begin
      fail($sformatf("%s: input 0 at row index %0d as frame 3 starts, too near its frame start to judge", what,
                     index));
    end
    rows = first + 2 * MIDDLE_NEW;
    for (int f = 0; f < 2; f++) begin
      for (int y = 0; y < MIDDLE_NEW; y++) begin
        expect_row(3 + f, y, first + f * MIDDLE_NEW + y, MAX_SLICES, 0);
      end
    end

    late = sink.rows_done < done;
    if (!late) begin
      rows_in_step(2 * MIDDLE_OLD, 2 * MIDDLE_OLD, MIDDLE_NEW, what);
      rows_at_pace(2 * MIDDLE_OLD + MIDDLE_NEW, MIDDLE_OLD - MIDDLE_NEW, what);
    end
    for (int f = 0; f < 2 && !late; f++) begin
      lower_in_time(done, MIDDLE_NEW, MIDDLE_NEW, 3 + f, what, late);
      if (!late) begin
        rows_in_step(done, first + f * MIDDLE_NEW, MIDDLE_NEW, what);
      end
      done += MIDDLE_NEW;
    end
    lower_open_end(what);
  endtask

  // FRAME from 200 to 130 in frame 2, with input 0 completing a row every
  // 1,200 cycles, and to 256 as input 0 ends its frame of 130 rows. Rows 130
  // up of frame 2 that start before input 0 completes row 0 of its frame of
  // 256 rows are mid-grey. A row judged a few slices ahead of vout may still
  // be, but none that goes out later. From the first that shows the input,
  // each row Y waits for row Y of that frame, and frame 3 shows the input's
  // next frame.
  localparam int TWICE_OLD = 200;
  localparam int TWICE_NEW = 130;

  task automatic lower_twice_pass();
    string  what;
    int     first;
    int     grey;
    int     done;
    longint resumed;
    bit     late;

    what = "FRAME from H = 200 to H = 130 in an open frame, then to H = 256 at the input's frame end";
    lower_open_start(TWICE_OLD, TWICE_NEW, SLOW_STEP, what);
    first = 2 * TWICE_OLD + TWICE_NEW;
    for (int y = TWICE_NEW; y < TWICE_OLD; y++) begin
      sink.expect_slice(1'b0, 2, y, 0, 0, (first + y) % slices, 1'b1);
    end
    for (int y = 0; y < TALLEST; y++) begin
      expect_row(3, y, first + TALLEST + y, MAX_SLICES, 0);
    end
    gate_open = 1'b0;
    gate_row  = first;

    // FRAME to 256 once input 0 has completed its frame of 130 rows
    resumed = cycle;
    while (rows_written[0] < first && cycle < resumed + 2 * TWICE_NEW * row_period) begin
      @(negedge clk);
    end
    if (rows_written[0] != first) begin
      fail($sformatf("%s: input 0 completed %0d rows, not %0d", what, rows_written[0], first));
    end
    frame_size(1, TALLEST, 0);
    rows      = first + 2 * TALLEST;
    size_row  = first;
    gate_open = 1'b1;
    while (completed_at[0][first] < 0 && cycle < resumed + 2 * TWICE_NEW * row_period + 2 * row_period) begin
      @(negedge clk);
    end

    // Rest of frame 2, then frame 3
    done = 3 * TWICE_OLD;
    wait_rows(done, 2 * TALLEST * row_period, what);
    late = sink.rows_done < done;
    grey = sink.either_grey;
    $display("%s: rows %0d to %0d of frame 2 mid-grey, the last %0d cycles after input 0 completed row 0", what,
             TWICE_NEW, TWICE_NEW + grey - 1, sink.either_grey_at - completed_at[0][first]);
    if (grey == 0) begin
      fail($sformatf("%s: row %0d of frame 2 waited for input 0, whose frame of %0d rows lacks it", what,
                     TWICE_NEW, TWICE_NEW));
    end else if (completed_at[0][first] < 0
                 || sink.either_grey_at > completed_at[0][first] + 5 * slice_cycles + START_MARGIN) begin
      fail($sformatf("%s: row %0d of frame 2 went out mid-grey %0d cycles after input 0 began its frame of %0d rows",
                     what, TWICE_NEW + grey - 1, sink.either_grey_at - completed_at[0][first], TALLEST));
    end
    if (!late) begin
      rows_at_pace(2 * TWICE_OLD + TWICE_NEW, grey, what);
      rows_in_step(2 * TWICE_OLD + TWICE_NEW + grey, first + TWICE_NEW + grey, TWICE_OLD - TWICE_NEW - grey, what);
      lower_in_time(done, TALLEST, TALLEST, 3, what, late);
      if (!late) begin
        rows_in_step(done, first + TALLEST, TALLEST, what);
      end
    end
    rows_in_step(2 * TWICE_OLD, 2 * TWICE_OLD, TWICE_NEW, what);
    if (sts_overruns != 0) begin
      fail($sformatf("%s: %0d overruns by the end of frame 2", what, sts_overruns));
    end
    lower_open_end(what);
  endtask

  // ==========================================================================
  // Output held in the middle of a row
  // ==========================================================================

  localparam int HOLD_WIDTH  = 8;
  localparam int HOLD_COLUMN = 2;

  // Output row 1 of an 8 x 4 frame, all from input source, is held from
  // beat 100 of slice 2 while that input completes rows 3 to 1 + held_rows.
  // Slices 2 to 5 were issued before the hold and go out as fetched, slices
  // 6 and 7 are fetched after it, from column 6 on they show global row
  // later (mid-grey for -1), and output row 2 shows global row next,
  // mid-grey if overwritten. Rows after the hold come at the slice rate, but
  // for waiting_rows written at once after it.
  task automatic hold_pass(input int source, input int held_rows, input int waiting_rows, input int later,
                           input int next, input bit overwritten, input int overruns, input string what);
    int last_burst;

    core_reset();
    frame_size(HOLD_WIDTH, 4, (next + 10) / 4);
    windows[0] = window(1, source, 0, 63, 0, 511, 0);
    for (int w = 1; w < 4; w++) begin
      windows[w] = window(0, 0, 0, 0, 0, 0, 0);
    end
    drive_windows();
    for (int i = 0; i < 4; i++) begin
      if (i != source) begin
        skip_input(i);
      end
    end
    last_burst = 1 + held_rows + waiting_rows;
    for (int g = 3; g <= last_burst; g++) begin
      burst_row[g] = 1'b1;
    end
    gate_row = 3;
    if (later < 0) begin
      grey_from[1] = HOLD_COLUMN + 4;
    end
    grey_input[source][next] = overwritten;
    expect_row(0, 0, 0, MAX_SLICES, 0);
    expect_row(0, 1, 1, HOLD_COLUMN + 4, later);
    for (int y = 2; y < height; y++) begin
      expect_row(0, y, next + y - 2, MAX_SLICES, 0);
    end
    for (int f = 1; f < 3; f++) begin
      for (int y = 0; y < height; y++) begin
        expect_row(f, y, next + f * height + y - 2, MAX_SLICES, 0);
      end
    end
    slot_gap    = 0;
    pass_cycles = 300000;
    cfg_enable  = 1'b1;
    start_writer();

    while (sink.slices_done < width + HOLD_COLUMN || sink.beat < 100) begin
      @(negedge clk);
    end
    ready_mode = 3;
    gate_open  = 1'b1;
    while (rows_written[source] < 2 + held_rows) begin
      @(negedge clk);
    end
    repeat (200) @(negedge clk);
    $display("%s: vout_ready low for %0d cycles while input %0d completed rows 2 to %0d",
             what, cycle - last_take, source, 1 + held_rows);
    unseen_rows = next - 2;
    ready_mode  = 0;
    wait_output(what);
    check_status(overruns, 0, 0);
    report_pass(what);
  endtask

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  longint watchdog;

  always @(posedge clk) begin
    if (cycle == watchdog) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test, watchdog));
      verdict();
      $finish;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int lanes;

    errors           = 0;
    reported         = 0;
    pass             = 0;
    pass_cycles      = PASS_CYCLES;
    watchdog         = 400000;
    longest_interval = 0;
    rst_n            = 1'b0;
    clear            = 1'b1;
    wr_valid         = 1'b0;
    wr_desc          = 1'b0;
    wr_bank          = '0;
    wr_addr          = '0;
    wr_data          = '0;
    refuse_percent   = 0;
    extra_delay      = 0;
    lost             = '0;
    latency_clear    = 1'b0;
    ready_mode       = 0;
    hold_when_empty  = 1'b0;
    timed            = 1'b0;
    slice_cycles     = BEATS;
    slot_gap         = 0;
    cfg_enable       = 1'b0;
    cfg_store_ready  = 1'b0;
    cfg_in_index     = '0;
    cfg_in_tag       = '0;
    cfg_in_done      = '0;
    cfg_in_lost      = '0;
    cfg_tolerance    = 24'(TOLERANCE);
    cfg_probe        = 1'b0;
    cfg_probe_bank   = '0;
    cfg_lat_clear    = 1'b0;

    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("cases=%s", root)) begin
      root = "tests/cases";
    end
    if (!$value$plusargs("set=%s", folder)) begin
      folder = "workload";
    end
    folder = {root, "/", folder};
    load_vectors();
    cfg_width  = 7'(width);
    cfg_height = 9'(height);
    windows_of_output(0);
    drive_windows();
    $display("decoder bench: test %s, %s (W %0d, H %0d, %0d frames), clock %.4f ns",
             test, folder, width, height, frames, period_ns);
    if (active == '0) begin
      $display("BENCH FAIL: no slots in %s", folder);
      $finish;
    end

    core_reset();
    lanes = int'(sts_lanes);
    if (lanes < 4 || lanes > 8) begin
      fail($sformatf("sts_lanes is %0d", lanes));
    end
    slice_cycles = lanes == 8 ? BEATS : 2 * BEATS;
    $display("FIGURE dec_lanes %0d", lanes);

    // Slots arrive at the encoder's rate of one per slice time, unless the
    // run wants the write port busy
    slot_gap = BEATS - 18;
    case (test)
      "scales": begin
        timed = 1'b1;
        for (int o = 0; o < 4; o++) begin
          standard_pass(o);
        end
        crafted_pass();
      end
      "backpressure": begin
        slot_gap       = 0;
        refuse_percent = 25;
        extra_delay    = 6;
        for (int o = 0; o < 4; o++) begin
          ready_mode = o % 2 == 0 ? 2 : 1;
          standard_pass(o);
        end
        ready_mode = 0;
      end
      "retry_overrun": begin
        slot_gap = 0;
        retry_pass();
        overwrite_pass();
        lost_fetch_pass();
        overrun_sweep_pass();
        cancel_hold_pass();
      end
      "dense_slots": begin
        timed    = 1'b1;
        slot_gap = 0;
        dense_slots_pass();
      end
      "feed_ends": begin
        timed    = 1'b1;
        slot_gap = 0;
        feed_ends_pass();
      end
      "encoded_dense": begin
        timed = 1'b1;
        encoded_dense_passes();
      end
      "probe": begin
        timed = 1'b1;
        probe_test();
      end
      "windows": begin
        timed = 1'b1;
        windows_test();
        frame_edge_pass();
      end
      "lost": begin
        timed = 1'b1;
        lost_test();
      end
      "reset": begin
        timed = 1'b1;
        reset_test();
      end
      "hold": begin
        watchdog = 1500000;

        // Inside the limit: 125 rows on, the rest of row 1 mid-grey
        hold_pass(0, 126, 0, -1, 126, 0, 1, "vout_ready held while the input completes 126 rows");

        // Row tags more than half the range on: row 2 waits for row 258
        hold_pass(0, 130, 127, -1, 258, 0, 1, "vout_ready held while the input completes 130 rows");

        // Slots of row 1 hold its tag again and show global row 257
        hold_pass(0, 256, 0, 257, 258, 0, 0, "vout_ready held while the input completes 256 rows");

        // Input in row 0 of its next frame as row 2 starts: row 2 lies two
        // rows back and is overwritten, row 3 one row back and completed.
        // Each input has its own compare, so each takes the window in turn.
        for (int i = 0; i < 4; i++) begin
          hold_pass(i, 127, 0, -1, 126, 1, 2,
                    $sformatf("vout_ready held until input %0d wraps past rows 2 and 3", i));
        end
      end
      "narrow_frame": begin
        narrow_pass(3, 3, "FRAME narrowed from W = 8 to 4 in an open frame");
        narrow_pass(4, 3, "FRAME from W = 8, H = 4 to W = 4, H = 3 in an open frame");
      end
      "enable_pulse": begin
        enable_pulse_pass();
      end
      "lower_frame": begin
        watchdog = 1000000;
        timed    = 1'b1;
        lower_frame_pass();
        timed = 1'b0;
        lower_hold_pass();

        // Row 3 finds the input one row on, three rows on, and 117 row
        // tags on, which is a step of 1 - H for H = 140 and no longer refused
        late_row_pass(TALL, 5, 3, "row 3 of an open frame judged one row into the next input frame");
        late_row_pass(TALL, 7, 7, "row 3 of an open frame judged three rows into the next input frame");
        late_row_pass(140, 120, 119, "row 3 of an open frame judged 117 row tags on");
      end
      "higher_frame": begin
        watchdog = 6000000;
        timed    = 1'b1;
        higher_pass(135, 270, 2, "FRAME from H = 135 to H = 270 in an open frame");
        higher_pass(135, 256, 1, "FRAME from H = 135 to H = 256 in an open frame");
        higher_pass(200, 256, 1, "FRAME from H = 200 to H = 256 in an open frame");
        higher_pass(4, 256, 1, "FRAME from H = 4 to H = 256 in an open frame");
      end
      "lower_frame_open": begin
        watchdog = 8000000;
        timed    = 1'b1;
        lower_gated_pass(130, 5, TALLEST, 1, "FRAME from H = 130 to H = 5 in an open frame, then to H = 256");
        lower_mid_frame_pass();
        lower_gated_pass(130, 3, 3, 5, "FRAME from H = 130 to H = 3 in an open frame");
        lower_twice_pass();
      end
      "row_tags": begin
        watchdog = 1500000;
        skipped_rows_pass();
        disabled_pass();
        late_rows_pass();
        no_tag_pass();
      end
      default: begin
        timed = 1'b1;
        for (int o = 0; o < 4; o++) begin
          standard_pass(o);
        end
      end
    endcase

    if (timed && longest_interval > 0) begin
      $display("FIGURE dec_slice_cycles %0d", longest_interval);
    end
    $display("%0d errors", total_errors());
    verdict();
    $finish;
  end

endmodule
