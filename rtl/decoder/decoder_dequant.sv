// ============================================================================
// decoder_dequant.sv : inverse quantizer of one lane
// ============================================================================

module decoder_dequant (
  input  logic        clk,
  input  logic        advance,

  input  logic        nonzero,
  input  logic [14:0] code,
  input  logic        dc,
  input  logic [4:0]  scale,

  output logic [15:0] value
);

  // ==========================================================================
  // Odd multiple
  // ==========================================================================

  logic [15:0] odd_q;
  logic [4:0]  divisor_q;
  logic [2:0]  exponent_early_q;
  logic        nonzero_q;
  logic        dc_q;
  logic [11:0] dc_code_q;
  logic        negative_q;

  logic [4:0]  divisor;

  always_comb begin
    case (scale[1:0])
      2'd0:    divisor = 5'd16;
      2'd1:    divisor = 5'd20;
      2'd2:    divisor = 5'd23;
      default: divisor = 5'd26;
    endcase
  end

  // The code value is 2|l| - 1 for a positive and 2|l| for a negative level,
  // so its low bit gives the sign and 2|l| + 1 is the code plus 2 or plus 1.
  always_ff @(posedge clk) begin
    if (advance) begin
      odd_q            <= {1'b0, code} + (code[0] ? 16'd2 : 16'd1);
      negative_q       <= !code[0];
      divisor_q        <= divisor;
      exponent_early_q <= scale[4:2];
      nonzero_q        <= nonzero;
      dc_q             <= dc;
      dc_code_q        <= code[11:0];
    end
  end

  // ==========================================================================
  // Product
  // ==========================================================================

  logic [20:0] product_q;
  logic        product_negative_q;
  logic [2:0]  exponent_q;
  logic        product_nonzero_q;
  logic        product_dc_q;
  logic [11:0] product_dc_code_q;

  always_ff @(posedge clk) begin
    if (advance) begin
      product_q          <= odd_q * divisor_q;
      product_negative_q <= negative_q;
      exponent_q         <= exponent_early_q;
      product_nonzero_q  <= nonzero_q;
      product_dc_q       <= dc_q;
      product_dc_code_q  <= dc_code_q;
    end
  end

  // ==========================================================================
  // Scale and clamp
  // ==========================================================================

  logic [22:0] magnitude;
  logic [15:0] clamped;

  always_comb begin
    if (exponent_q >= 3'd5) begin
      magnitude = {2'b00, product_q} << (exponent_q - 3'd5);
    end else begin
      magnitude = {2'b00, product_q} >> (3'd5 - exponent_q);
    end

    if (product_negative_q) begin
      clamped = (magnitude >= 23'd32768) ? 16'h8000 : 16'(-magnitude);
    end else begin
      clamped = (magnitude >= 23'd32767) ? 16'h7FFF : magnitude[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      if (!product_nonzero_q) begin
        value <= 16'd0;
      end else if (product_dc_q) begin
        value <= {{3{product_dc_code_q[11]}}, product_dc_code_q, 1'b0};
      end else begin
        value <= clamped;
      end
    end
  end

endmodule
