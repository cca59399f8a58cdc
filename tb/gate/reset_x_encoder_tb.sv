// ============================================================================
// reset_x_encoder_tb.sv : four-state reset run of the encoder
// ============================================================================

`timescale 1ns/1ps

module reset_x_encoder_tb;

  localparam int RESET_CYCLES = 16;
  localparam int STORE_CYCLES = 133;
  localparam int SLICES       = 2;
  localparam int SLICE_BEATS  = 192;

  logic        clk = 1'b0;
  logic        rst_n;
  logic [79:0] vin_data  [4];
  logic [3:0]  vin_valid;
  logic [3:0]  vin_sof;
  wire  [3:0]  vin_ready;
  wire         wr_valid;
  wire         wr_desc;
  wire  [1:0]  wr_bank;
  wire  [10:0] wr_addr;
  wire  [255:0] wr_data;
  wire         wr_row_done;
  wire  [1:0]  wr_row_input;
  wire  [8:0]  wr_row_index;
  wire  [7:0]  wr_row_tag;
  wire         wr_row_last;
  logic        cfg_store_ready;
  wire  [3:0]  sts_stalled;
  wire  [11:0] scan_out;

  string       trace_file;
  int          trace;
  longint      cycle = 0;

  always #0.357 clk = ~clk;

  encoder dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (12'd0),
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
    .cfg_width       (7'd2),
    .cfg_height      (9'd3),
    .cfg_store_ready (cfg_store_ready),
    .sts_stalled     (sts_stalled)
  );

  // ==========================================================================
  // Trace
  // ==========================================================================

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    if (trace != 0) begin
      $fdisplay(trace, "%0d %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b", cycle,
                vin_ready[0], vin_ready[1], vin_ready[2], vin_ready[3], wr_valid, wr_desc, wr_bank,
                wr_addr, wr_row_done, wr_row_input, wr_row_index, wr_row_tag, wr_row_last,
                sts_stalled, scan_out, wr_data);
    end
  end

  // ==========================================================================
  // Sources
  // ==========================================================================

  // One row of two slices on inputs 0 and 1, each starting with sof. Beats
  // are offered on falling edges and taken at a rising edge with ready.
  for (genvar port = 0; port < 2; port++) begin : g_source
    initial begin
      vin_valid[port] = 1'b0;
      vin_sof[port]   = 1'b0;
      vin_data[port]  = '0;
      wait (cfg_store_ready === 1'b1);
      for (int beat = 0; beat < SLICES * SLICE_BEATS; beat++) begin
        @(negedge clk);
        vin_valid[port] = 1'b1;
        vin_sof[port]   = beat == 0;
        for (int sample = 0; sample < 8; sample++) begin
          vin_data[port][10 * sample +: 10] = 10'((beat * 37 + sample * 101 + port * 211) % 1024);
        end
        do begin
          @(posedge clk);
        end while (vin_ready[port] !== 1'b1);
      end
      @(negedge clk);
      vin_valid[port] = 1'b0;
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
    $fdisplay(trace, {"# cycle vin0_ready vin1_ready vin2_ready vin3_ready wr_valid wr_desc wr_bank",
                      " wr_addr wr_row_done wr_row_input wr_row_index wr_row_tag wr_row_last",
                      " sts_stalled scan_out wr_data"});
    for (int port = 2; port < 4; port++) begin
      vin_valid[port] = 1'b0;
      vin_sof[port]   = 1'b0;
      vin_data[port]  = '0;
    end

    // Reset from power-up, then the store clear of the top
    rst_n           = 1'b0;
    cfg_store_ready = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    $fdisplay(trace, "event release %0d", cycle);
    repeat (STORE_CYCLES) @(negedge clk);
    cfg_store_ready = 1'b1;

    // Both slices of both inputs coded and written
    repeat (4000) @(negedge clk);

    $fdisplay(trace, "event end %0d", cycle);
    $fclose(trace);
    trace = 0;
    $display("reset_x: run done at cycle %0d", cycle);
    $finish;
  end

endmodule
