// ============================================================================
// encoder_dct_stage.sv : eight-point integer forward DCT, four cycles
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

  localparam logic signed [SUM_BITS-1:0] C2    = 59;
  localparam logic signed [SUM_BITS-1:0] FIVE  = 5;
  localparam logic signed [SUM_BITS-1:0] NINE  = 9;
  localparam logic signed [SUM_BITS-1:0] C6    = 24;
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
  // Even sums and odd products
  // ==========================================================================

  logic signed [SUM_BITS-1:0] s0;
  logic signed [SUM_BITS-1:0] s1;
  logic signed [SUM_BITS-1:0] s2;
  logic signed [SUM_BITS-1:0] s3;
  logic signed [SUM_BITS-1:0] d [4];

  assign s0 = SUM_BITS'(sum_q[0]);
  assign s1 = SUM_BITS'(sum_q[1]);
  assign s2 = SUM_BITS'(sum_q[2]);
  assign s3 = SUM_BITS'(sum_q[3]);

  for (genvar n = 0; n < 4; n++) begin : g_diff
    assign d[n] = SUM_BITS'(diff_q[n]);
  end

  // Odd rows: coefficient of d[n] in output 2k+1
  localparam int ODD [4][4] = '{
    '{63,  53,  36,  12},
    '{53, -12, -63, -36},
    '{36, -63,  12,  53},
    '{12, -36,  53, -63}
  };

  logic signed [SUM_BITS-1:0] even_a [4];
  logic signed [SUM_BITS-1:0] odd_a  [4][4];

  always_ff @(posedge clk) begin
    even_a[0] <= s0 + s3;
    even_a[1] <= s1 + s2;
    even_a[2] <= s0 - s3;
    even_a[3] <= s1 - s2;
    for (int k = 0; k < 4; k++) begin
      for (int n = 0; n < 4; n++) begin
        odd_a[k][n] <= SUM_BITS'(ODD[k][n]) * d[n];
      end
    end
  end

  // ==========================================================================
  // Even products and odd pairs
  // ==========================================================================

  logic signed [SUM_BITS-1:0] even_b [6];
  logic signed [SUM_BITS-1:0] odd_b  [4][2];

  // The factor 45 of the DC and middle rows is taken as 5 here and 9 in
  // the last stage, which keeps both stages to about three operands.
  always_ff @(posedge clk) begin
    even_b[0] <= FIVE * (even_a[0] + even_a[1]);
    even_b[1] <= FIVE * (even_a[0] - even_a[1]);
    even_b[2] <= C2 * even_a[2];
    even_b[3] <= C6 * even_a[3];
    even_b[4] <= C6 * even_a[2];
    even_b[5] <= C2 * even_a[3];
    for (int k = 0; k < 4; k++) begin
      odd_b[k][0] <= odd_a[k][0] + odd_a[k][1];
      odd_b[k][1] <= odd_a[k][2] + odd_a[k][3];
    end
  end

  // ==========================================================================
  // Final sums with rounding
  // ==========================================================================

  logic signed [SUM_BITS-1:0] total [8];

  assign total[0] = NINE * even_b[0] + ROUND;
  assign total[4] = NINE * even_b[1] + ROUND;
  assign total[2] = even_b[2] + even_b[3] + ROUND;
  assign total[6] = even_b[4] - even_b[5] + ROUND;
  assign total[1] = odd_b[0][0] + odd_b[0][1] + ROUND;
  assign total[3] = odd_b[1][0] + odd_b[1][1] + ROUND;
  assign total[5] = odd_b[2][0] + odd_b[2][1] + ROUND;
  assign total[7] = odd_b[3][0] + odd_b[3][1] + ROUND;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      y_out[k] <= total[k][OUT_BITS+6:7];
    end
  end

endmodule
