// ============================================================================
// reset_x_decoder_tb.sv : four-state reset run of the decoder
// ============================================================================

`timescale 1ns/1ps

module reset_x_decoder_tb;

  localparam int RESET_CYCLES = 16;
  localparam int STORE_CYCLES = 134;
  localparam int LATENCY      = 8;

  logic         clk = 1'b0;
  logic         rst_n;
  wire          rd_req_valid;
  wire          rd_req_desc;
  wire  [1:0]   rd_req_bank;
  wire  [10:0]  rd_req_addr;
  logic         rd_req_credit;
  logic         rd_ret_valid;
  logic [255:0] rd_ret_data;
  wire  [79:0]  vout_data;
  wire          vout_valid;
  wire          vout_sof;
  logic         cfg_enable;
  logic         cfg_store_ready;
  logic [3:0]   cfg_in_lost;
  logic         cfg_probe;
  logic [1:0]   cfg_probe_bank;
  wire  [15:0]  sts_overruns;
  wire  [15:0]  sts_retries;
  wire  [31:0]  sts_latency;
  wire  [3:0]   sts_lanes;
  wire  [7:0]   scan_out;

  string        trace_file;
  int           trace;
  longint       cycle = 0;
  logic [LATENCY:0] pending = '0;

  always #0.357 clk = ~clk;

  decoder dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (8'd0),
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
    .vout_ready      (1'b1),
    .cfg_enable      (cfg_enable),
    .cfg_width       (7'd2),
    .cfg_height      (9'd3),
    .cfg_store_ready (cfg_store_ready),
    .cfg_win_enable  (4'd0),
    .cfg_win_input   (8'd0),
    .cfg_win_x0      (24'd0),
    .cfg_win_x1      (24'd0),
    .cfg_win_sx      (24'd0),
    .cfg_win_y0      (36'd0),
    .cfg_win_y1      (36'd0),
    .cfg_in_index    (36'd0),
    .cfg_in_tag      (32'd0),
    .cfg_in_done     (4'd0),
    .cfg_in_lost     (cfg_in_lost),
    .cfg_tolerance   (24'd11520),
    .cfg_probe       (cfg_probe),
    .cfg_probe_bank  (cfg_probe_bank),
    .cfg_lat_clear   (1'b0),
    .sts_overruns    (sts_overruns),
    .sts_retries     (sts_retries),
    .sts_latency     (sts_latency),
    .sts_lanes       (sts_lanes)
  );

  // ==========================================================================
  // Cleared store
  // ==========================================================================

  // Every request is granted two cycles later and returns a word of zeros,
  // a cleared descriptor, after the latency of an uncontended read.
  always @(posedge clk) begin
    pending       <= {pending[LATENCY-1:0], rd_req_valid === 1'b1};
    rd_req_credit <= pending[1];
    rd_ret_valid  <= pending[LATENCY-3];
    rd_ret_data   <= '0;
  end

  // ==========================================================================
  // Trace
  // ==========================================================================

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    if (trace != 0) begin
      $fdisplay(trace, "%0d %b %b %b %b %b %b %b %b %b %b %b %b", cycle,
                rd_req_valid, rd_req_desc, rd_req_bank, rd_req_addr, vout_valid, vout_sof,
                sts_overruns, sts_retries, sts_latency, sts_lanes, scan_out, vout_data);
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    if (!$value$plusargs("trace=%s", trace_file)) begin
      $error("reset_x: +trace is needed");
      $finish;
    end
    trace = $fopen(trace_file, "w");
    $fdisplay(trace, {"# cycle rd_req_valid rd_req_desc rd_req_bank rd_req_addr vout_valid vout_sof",
                      " sts_overruns sts_retries sts_latency sts_lanes scan_out vout_data"});

    // Reset from power-up, then the store clear of the top
    rst_n           = 1'b0;
    cfg_enable      = 1'b0;
    cfg_store_ready = 1'b0;
    cfg_in_lost     = 4'd0;
    cfg_probe       = 1'b0;
    cfg_probe_bank  = 2'd0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    $fdisplay(trace, "event release %0d", cycle);
    repeat (STORE_CYCLES) @(negedge clk);
    cfg_store_ready = 1'b1;

    // One probe of every bank
    for (int bank = 0; bank < 4; bank++) begin
      repeat (20) @(negedge clk);
      cfg_probe      = 1'b1;
      cfg_probe_bank = 2'(bank);
      @(negedge clk);
      cfg_probe = 1'b0;
    end

    // Output on with every input lost, so grey slices go out
    repeat (40) @(negedge clk);
    cfg_in_lost = 4'hF;
    cfg_enable  = 1'b1;
    repeat (2000) @(negedge clk);

    $fdisplay(trace, "event end %0d", cycle);
    $fclose(trace);
    trace = 0;
    $display("reset_x: run done at cycle %0d", cycle);
    $finish;
  end

endmodule
