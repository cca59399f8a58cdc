// ============================================================================
// scan_shift_tb.sv : scan shift of a netlist through every chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int WIDTH      = `SCAN_WIDTH;
  localparam int MAX_CYCLES = 65536;

  logic             clk = 1'b0;
  logic [WIDTH-1:0] scan_in;
  wire  [WIDTH-1:0] scan_out;
  logic [WIDTH-1:0] stream [0:MAX_CYCLES-1];
  string            stream_file;
  string            trace_file;
  int               cycles;
  int               trace;

  // Shift mode at 200 MHz
  always #2.5 clk = ~clk;

  // Resets are held inactive while shifting, as the tester does.
`ifdef SCAN_TOP
  `SCAN_DUT dut (
    .clk        (clk),
    .core_rst_n (1'b1),
    .axi_rst_n  (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  `SCAN_DUT dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  // Scan inputs change on the falling edge, and the outputs are written
  // there too, one line for each rising edge.
  initial begin
    if (!$value$plusargs("stream=%s", stream_file) || !$value$plusargs("trace=%s", trace_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $error("scan shift: +stream, +trace and +cycles are needed");
      $finish;
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $error("scan shift: %0d cycles is out of range", cycles);
      $finish;
    end
    $readmemh(stream_file, stream, 0, cycles - 1);
    trace = $fopen(trace_file, "w");
    if (trace == 0) begin
      $error("scan shift: cannot write %s", trace_file);
      $finish;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = stream[cycle];
      @(posedge clk);
      @(negedge clk);
      $fdisplay(trace, "%b", scan_out);
    end

    $fclose(trace);
    $display("scan shift: %0d cycles done", cycles);
    $finish;
  end

endmodule
