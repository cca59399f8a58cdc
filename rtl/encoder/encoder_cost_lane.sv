// ============================================================================
// encoder_cost_lane.sv : code length of one lane at eight scales
// ============================================================================

module encoder_cost_lane
  import splicer_pkg::*;
#(
  parameter int SUM_BITS = 13
) (
  input  logic                        clk,

  input  logic [COEF_BITS-1:0]        coefficient,

  input  logic [7:0][1:0]             multiplier_select,
  input  logic [7:0][2:0]             exponent,
  input  logic                        valid_e,
  input  logic                        first_e,
  input  logic                        last_e,
  input  logic                        valid_f,
  input  logic                        first_f,

  output logic [7:0][SUM_BITS-1:0]    length
);

  localparam int MAG_BITS  = 12;
  localparam int PROD_BITS = 16;

  function automatic logic [4:0] leading_position(input logic [PROD_BITS-1:0] value);
    leading_position = 5'd0;
    for (int b = 0; b < PROD_BITS; b++) begin
      if (value[b]) begin
        leading_position = 5'(b + 1);
      end
    end
  endfunction

  function automatic logic [2:0] log2_floor(input logic [7:0] value);
    log2_floor = 3'd0;
    for (int b = 1; b < 8; b++) begin
      if (value[b]) begin
        log2_floor = 3'(b);
      end
    end
  endfunction

  // ==========================================================================
  // Magnitude
  // ==========================================================================

  logic [MAG_BITS-1:0]  absolute;
  logic [MAG_BITS-1:0]  magnitude_a;
  logic                 negative_a;

  assign absolute = coefficient[COEF_BITS-1] ? MAG_BITS'(-coefficient) : coefficient[MAG_BITS-1:0];

  always_ff @(posedge clk) begin
    magnitude_a <= absolute;
    negative_a  <= coefficient[COEF_BITS-1];
  end

  // ==========================================================================
  // Products by 16, 13, 11 and 10
  // ==========================================================================

  logic [PROD_BITS-1:0] magnitude_wide;
  logic [MAG_BITS-1:0]  magnitude_b;
  logic [PROD_BITS-1:0] product13_b;
  logic [PROD_BITS-1:0] product11_b;
  logic [PROD_BITS-1:0] product10_b;
  logic                 negative_b;

  assign magnitude_wide = PROD_BITS'(magnitude_a);

  always_ff @(posedge clk) begin
    magnitude_b <= magnitude_a;
    product13_b <= (magnitude_wide << 3) + (magnitude_wide << 2) + magnitude_wide;
    product11_b <= (magnitude_wide << 3) + (magnitude_wide << 1) + magnitude_wide;
    product10_b <= (magnitude_wide << 3) + (magnitude_wide << 1);
    negative_b  <= negative_a;
  end

  // ==========================================================================
  // Leading and second leading one of each product
  // ==========================================================================

  logic [3:0][PROD_BITS-1:0] product;
  logic [3:0][4:0]           lead_c;
  logic [3:0][4:0]           second_c;
  logic                      negative_c;

  assign product[0] = {magnitude_b, 4'd0};
  assign product[1] = product13_b;
  assign product[2] = product11_b;
  assign product[3] = product10_b;

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      lead_c[m]   <= leading_position(product[m]);
      second_c[m] <= leading_position(product[m] & ~(PROD_BITS'(1) << (leading_position(product[m]) - 5'd1)));
    end
    negative_c <= negative_b;
  end

  // ==========================================================================
  // Level code exponent per candidate
  // ==========================================================================

  // The level is product >> shift with shift = 4 + exponent; lead and second
  // hold bit positions plus one, 0 meaning none.
  logic [7:0]      nonzero_d;
  logic [7:0][3:0] level_exp_d;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      logic [4:0] lead;
      logic [4:0] second;
      logic [4:0] shift;
      lead           = lead_c[multiplier_select[i]];
      second         = second_c[multiplier_select[i]];
      shift          = 5'd4 + {2'd0, exponent[i]};
      nonzero_d[i]   <= lead > shift;
      level_exp_d[i] <= 4'(lead - shift - 5'd1 + {4'd0, negative_c | (second > shift)});
    end
  end

  // ==========================================================================
  // Zero runs and code lengths
  // ==========================================================================

  // One exponent of the run register serves both codes: the run code of a
  // level in the cycle it is coded, and the trailing run code one cycle
  // later, when the register already counts the last zero.
  logic [7:0][7:0] run;
  logic [7:0][2:0] run_exp;
  logic [7:0][5:0] code_length_e;
  logic [7:0]      trailing_e;

  for (genvar i = 0; i < 8; i++) begin : g_run_exp
    assign run_exp[i] = log2_floor(run[i] + 8'd1);
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      logic [2:0] exp_before;
      exp_before    = first_e ? 3'd0 : run_exp[i];
      trailing_e[i] <= valid_e & last_e & ~nonzero_d[i];
      if (valid_e) begin
        if (nonzero_d[i]) begin
          run[i]           <= 8'd0;
          code_length_e[i] <= {2'd0, exp_before, 1'b0} + {1'b0, level_exp_d[i], 1'b0} + 6'd2;
        end else begin
          run[i]           <= (first_e ? 8'd0 : run[i]) + 8'd1;
          code_length_e[i] <= 6'd0;
        end
      end else begin
        code_length_e[i] <= 6'd0;
      end
    end
  end

  // ==========================================================================
  // Lane sums
  // ==========================================================================

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      logic [5:0] trailing_length;
      trailing_length = trailing_e[i] ? {2'd0, run_exp[i], 1'b1} : 6'd0;
      if (valid_f) begin
        length[i] <= (first_f ? '0 : length[i]) + SUM_BITS'(code_length_e[i]) + SUM_BITS'(trailing_length);
      end
    end
  end

endmodule
