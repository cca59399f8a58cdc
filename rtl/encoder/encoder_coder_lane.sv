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
  input  logic                     reset_n,

  input  logic [COEF_BITS-1:0]     coefficient,
  input  logic [SCALE_BITS-1:0]    scale,
  input  logic                     column_valid,
  input  logic                     column_first,
  input  logic                     column_last,
  input  logic                     column_dc,

  output logic [CODE_BITS-1:0]     code,
  output logic [5:0]               code_length,
  output logic                     out_valid,
  output logic                     out_first,
  output logic                     out_last,
  output logic                     next_first
);

  // Transform gain keeps every coefficient within +-4050, so a magnitude
  // fits 12 bits and a level code never exceeds 25 bits.
  localparam int MAG_BITS  = 12;
  localparam int PROD_BITS = 16;

  function automatic logic [2:0] run_log2(input logic [7:0] value);
    run_log2 = 3'd0;
    for (int b = 1; b < 8; b++) begin
      if (value[b]) begin
        run_log2 = 3'(b);
      end
    end
  endfunction

  function automatic logic [3:0] log2_floor(input logic [12:0] value);
    log2_floor = 4'd0;
    for (int b = 1; b < 13; b++) begin
      if (value[b]) begin
        log2_floor = 4'(b);
      end
    end
  endfunction

  // ==========================================================================
  // Column flags and scale
  // ==========================================================================

  // Each lane keeps its own copy, so that no flag fans out over all lanes.
  // Stage k holds the column that entered k cycles ago.
  logic [3:1]                 valid;
  logic [3:1]                 first;
  logic [3:1]                 last;
  logic [3:1]                 dc;
  logic [3:1][SCALE_BITS-1:0] stage_scale;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[2:1], column_valid};
    end
  end

  always_ff @(posedge clk) begin
    first       <= {first[2:1], column_valid & column_first};
    last        <= {last[2:1], column_valid & column_last};
    dc          <= {dc[2:1], column_dc};
    stage_scale <= {stage_scale[2:1], scale};
  end

  logic [1:0] multiplier;
  logic [2:0] exponent;
  logic       dc_only;
  logic       code_valid;
  logic       code_first;
  logic       code_last;
  logic       code_dc;

  assign multiplier = stage_scale[1][1:0];
  assign exponent   = stage_scale[2][4:2];
  assign dc_only    = stage_scale[3] == 5'(SCALE_DC_ONLY);
  assign code_valid = valid[3];
  assign code_first = first[3];
  assign code_last  = last[3];
  assign code_dc    = dc[3];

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

  // 16m, 13m, 11m and 10m as 8m plus two chosen terms, so the select comes
  // before the adder rather than after it.
  logic [PROD_BITS-1:0] second_term;
  logic [PROD_BITS-1:0] third_term;

  always_comb begin
    case (multiplier)
      2'd0:    second_term = magnitude << 3;
      2'd1:    second_term = magnitude << 2;
      default: second_term = magnitude << 1;
    endcase
    third_term = (multiplier == 2'd1 || multiplier == 2'd2) ? magnitude : '0;
  end

  assign product = (magnitude << 3) + second_term + third_term;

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
  logic [2:0] run_exp;
  logic [2:0] tail_exp;

  assign run_before = code_first ? 8'd0 : run;
  assign run_exp    = run_log2(run_before + 8'd1);
  assign tail_exp   = run_log2(run_before + 8'd2);

  always_ff @(posedge clk) begin
    if (code_valid) begin
      run <= nonzero_2 ? 8'd0 : run_before + 8'd1;
    end
  end

  // Codes leave most significant bit first at bit CODE_BITS-1, so the
  // packer only reverses the wires: the run part ue(R) takes the top
  // 2*exp+1 bits and the level part ue(v) the bits just below it.
  logic [7:0] run_value;
  logic [2:0] run_code_exp;
  logic [4:0] code_exp_sum;

  assign run_value    = nonzero_2 ? run_before + 8'd1 : run_before + 8'd2;
  assign run_code_exp = nonzero_2 ? run_exp : tail_exp;
  assign code_exp_sum = {2'd0, run_code_exp} + {1'b0, value_exp_2};

  assign next_first = code_valid & code_first;

  // Each lane carries its own copy of the column flags to its packer lane
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= code_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_first <= code_valid & code_first;
    out_last  <= code_valid & code_last;
  end

  always_ff @(posedge clk) begin
    code        <= '0;
    code_length <= 6'd0;
    if (code_valid) begin
      if (dc_only) begin
        if (DC_LANE && code_dc) begin
          code        <= {dc_code_2, 28'd0};
          code_length <= 6'd12;
        end
      end else if (nonzero_2) begin
        code        <= ((CODE_BITS'(run_value) << 25) << (6'd14 - {2'd0, run_code_exp, 1'b0}))
                     | (CODE_BITS'(value_2) << (6'd38 - {code_exp_sum, 1'b0}));
        code_length <= {code_exp_sum, 1'b0} + 6'd2;
      end else if (code_last) begin
        code        <= (CODE_BITS'(run_value) << 25) << (6'd14 - {2'd0, run_code_exp, 1'b0});
        code_length <= {2'd0, run_code_exp, 1'b1};
      end
    end
  end

endmodule
