// ============================================================================
// level_meter_tb.sv : short bench that never clears or saturates
// ============================================================================

module level_meter_tb;

  logic       clk;
  logic       rst_n;
  logic       event_valid;
  logic       clear;
  logic [3:0] count;
  logic [3:0] peak;

  level_meter dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .event_valid (event_valid),
    .clear       (clear),
    .count       (count),
    .peak        (peak)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #1ns;
      clk = ~clk;
    end
  end

  initial begin
    rst_n       = 1'b0;
    event_valid = 1'b0;
    clear       = 1'b0;
    repeat (2) @(posedge clk);
    rst_n <= 1'b1;

    // Three events
    event_valid <= 1'b1;
    repeat (3) @(posedge clk);
    event_valid <= 1'b0;
    repeat (2) @(posedge clk);

    if (count == 4'd3 && peak == 4'd3) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: count %0d, peak %0d after three events", count, peak);
    end
    $finish;
  end

endmodule
