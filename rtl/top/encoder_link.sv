// ============================================================================
// encoder_link.sv : configuration and status registers at the encoder
// ============================================================================

module encoder_link (
  input  logic       clk,
  input  logic [6:0] width,
  input  logic [8:0] height,
  input  logic       store_ready,
  output logic [6:0] cfg_width,
  output logic [8:0] cfg_height,
  output logic       cfg_store_ready,
  input  logic [3:0] sts_stalled,
  output logic [3:0] stalled
);

  always_ff @(posedge clk) begin
    cfg_width       <= width;
    cfg_height      <= height;
    cfg_store_ready <= store_ready;
    stalled         <= sts_stalled;
  end

endmodule
