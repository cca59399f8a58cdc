// ============================================================================
// level_meter.sv : saturating event count with a peak hold
// ============================================================================

module level_meter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       event_valid,
  input  logic       clear,
  output logic [3:0] count,
  output logic [3:0] peak
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 4'd0;
    end else if (clear) begin
      count <= 4'd0;
    end else if (event_valid && count != 4'hF) begin
      count <= count + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peak <= 4'd0;
    end else if (count > peak) begin
      peak <= count;
    end
  end

endmodule
