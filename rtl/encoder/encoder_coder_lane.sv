// ============================================================================
// encoder_coder_lane.sv : quantizer and run-length code of one lane
// ============================================================================

module encoder_coder_lane
  import splicer_pkg::*;
#(
  parameter int CODE_BITS = 40,
  parameter bit DC_LANE   = 1'b0
) (
  input  logic                     clk,

  input  logic [COEF_BITS-1:0]     coefficient,
  input  logic [1:0]               multiplier,
  input  logic [2:0]               exponent,
  input  logic                     dc_only,
  input  logic                     code_valid,
  input  logic                     code_first,
  input  logic                     code_last,
  input  logic                     code_dc,

  output logic [CODE_BITS-1:0]     code,
  output logic [5:0]               code_length
);

  // Transform gain keeps every coefficient within +-4050, so a magnitude
  // fits 12 bits and a level code never exceeds 25 bits.
  localparam int MAG_BITS  = 12;
  localparam int PROD_BITS = 16;

  function automatic logic [3:0] log2_floor(input logic [12:0] value);
    log2_floor = 4'd0;
    for (int b = 1; b < 13; b++) begin
      if (value[b]) begin
        log2_floor = 4'(b);
      end
    end
  endfunction

  // ==========================================================================
  // Magnitude
  // ==========================================================================

  logic [MAG_BITS-1:0] absolute;
  logic [MAG_BITS-1:0] magnitude_0;
  logic                negative_0;
  logic [11:0]         dc_code_0;

  // DC code of the DC-only scale: coefficient / 2 clamped to 12 bits
  logic signed [COEF_BITS-1:0] half_coefficient;

  assign absolute         = coefficient[COEF_BITS-1] ? MAG_BITS'(-coefficient) : coefficient[MAG_BITS-1:0];
  assign half_coefficient = signed'(coefficient) >>> 1;

  always_ff @(posedge clk) begin
    magnitude_0 <= absolute;
    negative_0  <= coefficient[COEF_BITS-1];
    if (half_coefficient > 16'sd2047) begin
      dc_code_0 <= 12'h7FF;
    end else if (half_coefficient < -16'sd2048) begin
      dc_code_0 <= 12'h800;
    end else begin
      dc_code_0 <= half_coefficient[11:0];
    end
  end

  // ==========================================================================
  // Magnitude times multiplier
  // ==========================================================================

  logic [PROD_BITS-1:0] magnitude;
  logic [PROD_BITS-1:0] product;
  logic [PROD_BITS-1:0] product_1;
  logic                 negative_1;
  logic [11:0]          dc_code_1;
  logic [11:0]          dc_code_2;

  assign magnitude = PROD_BITS'(magnitude_0);

  always_comb begin
    case (multiplier)
      2'd0:    product = magnitude << 4;
      2'd1:    product = (magnitude << 3) + (magnitude << 2) + magnitude;
      2'd2:    product = (magnitude << 3) + (magnitude << 1) + magnitude;
      default: product = (magnitude << 3) + (magnitude << 1);
    endcase
  end

  always_ff @(posedge clk) begin
    product_1  <= product;
    negative_1 <= negative_0;
    dc_code_1  <= dc_code_0;
  end

  // ==========================================================================
  // Level and its code value
  // ==========================================================================

  logic [PROD_BITS-1:0] level;
  logic [12:0]          value_plus_one;
  logic                 nonzero_2;
  logic [12:0]          value_2;
  logic [3:0]           value_exp_2;

  assign level          = product_1 >> (4'd4 + {1'b0, exponent});
  assign value_plus_one = {level[11:0], 1'b0} - 13'd1 + {12'd0, negative_1};

  always_ff @(posedge clk) begin
    nonzero_2   <= level != '0;
    value_2     <= value_plus_one;
    value_exp_2 <= log2_floor(value_plus_one);
    dc_code_2   <= dc_code_1;
  end

  // ==========================================================================
  // Zero run and code
  // ==========================================================================

  logic [7:0] run;
  logic [7:0] run_before;
  logic [3:0] run_exp;
  logic [3:0] tail_exp;

  assign run_before = code_first ? 8'd0 : run;
  assign run_exp    = log2_floor({5'd0, run_before + 8'd1});
  assign tail_exp   = log2_floor({5'd0, run_before + 8'd2});

  always_ff @(posedge clk) begin
    if (code_valid) begin
      run <= nonzero_2 ? 8'd0 : run_before + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    code        <= '0;
    code_length <= 6'd0;
    if (code_valid) begin
      if (dc_only) begin
        if (DC_LANE && code_dc) begin
          code        <= CODE_BITS'(dc_code_2);
          code_length <= 6'd12;
        end
      end else if (nonzero_2) begin
        code        <= (CODE_BITS'(run_before + 8'd1) << {value_exp_2, 1'b1}) | CODE_BITS'(value_2);
        code_length <= {1'b0, run_exp, 1'b0} + {1'b0, value_exp_2, 1'b0} + 6'd2;
      end else if (code_last) begin
        code        <= CODE_BITS'(run_before + 8'd2);
        code_length <= {1'b0, tail_exp, 1'b1};
      end
    end
  end

endmodule
