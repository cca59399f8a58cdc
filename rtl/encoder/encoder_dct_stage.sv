// ============================================================================
// encoder_dct_stage.sv : eight-point integer forward DCT, three cycles
// ============================================================================

module encoder_dct_stage #(
  parameter int IN_BITS  = 11,
  parameter int OUT_BITS = 12
) (
  input  logic                         clk,
  input  logic [7:0][IN_BITS-1:0]      x_in,
  output logic [7:0][OUT_BITS-1:0]     y_out
);

  localparam int SUM_BITS = IN_BITS + 10;

  localparam logic signed [SUM_BITS-1:0] C1    = 63;
  localparam logic signed [SUM_BITS-1:0] C2    = 59;
  localparam logic signed [SUM_BITS-1:0] C3    = 53;
  localparam logic signed [SUM_BITS-1:0] C4    = 45;
  localparam logic signed [SUM_BITS-1:0] C5    = 36;
  localparam logic signed [SUM_BITS-1:0] C6    = 24;
  localparam logic signed [SUM_BITS-1:0] C7    = 12;
  localparam logic signed [SUM_BITS-1:0] ROUND = 64;

  logic signed [IN_BITS-1:0] x [8];

  for (genvar n = 0; n < 8; n++) begin : g_input
    assign x[n] = x_in[n];
  end

  // ==========================================================================
  // Butterfly
  // ==========================================================================

  logic signed [IN_BITS:0] sum_q  [4];
  logic signed [IN_BITS:0] diff_q [4];

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      sum_q[n]  <= (IN_BITS+1)'(x[n]) + (IN_BITS+1)'(x[7-n]);
      diff_q[n] <= (IN_BITS+1)'(x[n]) - (IN_BITS+1)'(x[7-n]);
    end
  end

  // ==========================================================================
  // Even sums and odd partial products
  // ==========================================================================

  logic signed [SUM_BITS-1:0] s0;
  logic signed [SUM_BITS-1:0] s1;
  logic signed [SUM_BITS-1:0] s2;
  logic signed [SUM_BITS-1:0] s3;
  logic signed [SUM_BITS-1:0] d0;
  logic signed [SUM_BITS-1:0] d1;
  logic signed [SUM_BITS-1:0] d2;
  logic signed [SUM_BITS-1:0] d3;

  assign s0 = SUM_BITS'(sum_q[0]);
  assign s1 = SUM_BITS'(sum_q[1]);
  assign s2 = SUM_BITS'(sum_q[2]);
  assign s3 = SUM_BITS'(sum_q[3]);
  assign d0 = SUM_BITS'(diff_q[0]);
  assign d1 = SUM_BITS'(diff_q[1]);
  assign d2 = SUM_BITS'(diff_q[2]);
  assign d3 = SUM_BITS'(diff_q[3]);

  logic signed [SUM_BITS-1:0] even_q [4];
  logic signed [SUM_BITS-1:0] odd_q  [4][2];

  always_ff @(posedge clk) begin
    even_q[0]   <= s0 + s1 + s2 + s3;
    even_q[1]   <= s0 - s1 - s2 + s3;
    even_q[2]   <= s0 - s3;
    even_q[3]   <= s1 - s2;
    odd_q[0][0] <= C1 * d0 + C3 * d1;
    odd_q[0][1] <= C5 * d2 + C7 * d3;
    odd_q[1][0] <= C3 * d0 - C7 * d1;
    odd_q[1][1] <= -(C1 * d2) - C5 * d3;
    odd_q[2][0] <= C5 * d0 - C1 * d1;
    odd_q[2][1] <= C7 * d2 + C3 * d3;
    odd_q[3][0] <= C7 * d0 - C5 * d1;
    odd_q[3][1] <= C3 * d2 - C1 * d3;
  end

  // ==========================================================================
  // Final sums with rounding
  // ==========================================================================

  logic signed [SUM_BITS-1:0] total [8];

  assign total[0] = C4 * even_q[0] + ROUND;
  assign total[4] = C4 * even_q[1] + ROUND;
  assign total[2] = C2 * even_q[2] + C6 * even_q[3] + ROUND;
  assign total[6] = C6 * even_q[2] - C2 * even_q[3] + ROUND;
  assign total[1] = odd_q[0][0] + odd_q[0][1] + ROUND;
  assign total[3] = odd_q[1][0] + odd_q[1][1] + ROUND;
  assign total[5] = odd_q[2][0] + odd_q[2][1] + ROUND;
  assign total[7] = odd_q[3][0] + odd_q[3][1] + ROUND;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      y_out[k] <= total[k][OUT_BITS+6:7];
    end
  end

endmodule
