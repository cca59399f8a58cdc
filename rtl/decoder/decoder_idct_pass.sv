// ============================================================================
// decoder_idct_pass.sv : eight-point inverse transform, three stages
// ============================================================================

module decoder_idct_pass #(
  parameter bit ROW = 1'b0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   advance,

  input  logic                   in_valid,
  input  logic [7:0][15:0]       in,

  output logic                   out_valid,
  output logic [7:0][15:0]       out
);

  // ==========================================================================
  // Stage 1: constant products
  // ==========================================================================

  logic signed [15:0] z [8];

  for (genvar v = 0; v < 8; v++) begin : g_input
    assign z[v] = signed'(in[v]);
  end

  logic signed [22:0] even_q [6];
  logic signed [22:0] odd_q  [16];
  logic [1:0]         valid_q;

  always_ff @(posedge clk) begin
    if (advance) begin
      even_q[0] <= 23'(z[0] * 45);
      even_q[1] <= 23'(z[4] * 45);
      even_q[2] <= 23'(z[2] * 59);
      even_q[3] <= 23'(z[2] * 24);
      even_q[4] <= 23'(z[6] * 59);
      even_q[5] <= 23'(z[6] * 24);
      for (int i = 0; i < 4; i++) begin
        odd_q[4 * i + 0] <= 23'(z[2 * i + 1] * 63);
        odd_q[4 * i + 1] <= 23'(z[2 * i + 1] * 53);
        odd_q[4 * i + 2] <= 23'(z[2 * i + 1] * 36);
        odd_q[4 * i + 3] <= 23'(z[2 * i + 1] * 12);
      end
    end
  end

  // ==========================================================================
  // Stage 2: even and odd sums
  // ==========================================================================

  logic signed [25:0] e_q [4];
  logic signed [25:0] o_q [4];

  // odd_q index: 4 * (input 1, 3, 5, 7) + (63, 53, 36, 12)
  always_ff @(posedge clk) begin
    if (advance) begin
      e_q[0] <= 26'(even_q[0]) + 26'(even_q[1]) + 26'(even_q[2]) + 26'(even_q[5]) + 26'sd64;
      e_q[1] <= 26'(even_q[0]) - 26'(even_q[1]) + 26'(even_q[3]) - 26'(even_q[4]) + 26'sd64;
      e_q[2] <= 26'(even_q[0]) - 26'(even_q[1]) - 26'(even_q[3]) + 26'(even_q[4]) + 26'sd64;
      e_q[3] <= 26'(even_q[0]) + 26'(even_q[1]) - 26'(even_q[2]) - 26'(even_q[5]) + 26'sd64;
      o_q[0] <= 26'(odd_q[0]) + 26'(odd_q[5]) + 26'(odd_q[10]) + 26'(odd_q[15]);
      o_q[1] <= 26'(odd_q[1]) - 26'(odd_q[7]) - 26'(odd_q[8]) - 26'(odd_q[14]);
      o_q[2] <= 26'(odd_q[2]) - 26'(odd_q[4]) + 26'(odd_q[11]) + 26'(odd_q[13]);
      o_q[3] <= 26'(odd_q[3]) - 26'(odd_q[6]) + 26'(odd_q[9]) - 26'(odd_q[12]);
    end
  end

  // ==========================================================================
  // Stage 3: butterflies, rounding and clamp
  // ==========================================================================

  logic signed [25:0] sum     [8];
  logic signed [18:0] shifted [8];
  logic [7:0][15:0]   result;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      sum[r]     = e_q[r] + o_q[r];
      sum[7 - r] = e_q[r] - o_q[r];
    end
    for (int r = 0; r < 8; r++) begin
      shifted[r] = 19'(sum[r] >>> 7);
      if (ROW) begin
        if (shifted[r] < -19'sd512) begin
          result[r] = 16'd0;
        end else if (shifted[r] > 19'sd511) begin
          result[r] = 16'd1023;
        end else begin
          result[r] = 16'(shifted[r] + 19'sd512);
        end
      end else begin
        if (shifted[r] < -19'sd32768) begin
          result[r] = 16'h8000;
        end else if (shifted[r] > 19'sd32767) begin
          result[r] = 16'h7FFF;
        end else begin
          result[r] = 16'(shifted[r]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      out <= result;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q   <= 2'd0;
      out_valid <= 1'b0;
    end else if (advance) begin
      valid_q   <= {valid_q[0], in_valid};
      out_valid <= valid_q[1];
    end
  end

endmodule
