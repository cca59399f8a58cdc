// ============================================================================
// encoder_cost.sv : exact slice cost at eight candidate scales
// ============================================================================

module encoder_cost
  import splicer_pkg::*;
#(
  parameter int SUM_BITS = 13
) (
  input  logic                             clk,
  input  logic                             reset_n,

  input  logic                             column_valid,
  input  logic [7:0][COEF_BITS-1:0]        column_data,
  input  logic                             column_first,
  input  logic                             column_last,
  input  logic [1:0]                       column_stream,

  input  logic [3:0][SCALE_BITS-1:0]       last_scale,

  output logic                             done,
  output logic [7:0][7:0][SUM_BITS-1:0]    length,
  output logic [7:0][SCALE_BITS-1:0]       candidate,
  output logic [1:0]                       stream
);

  localparam int STAGES = 6;

  // ==========================================================================
  // Column flags along the lane stages
  // ==========================================================================

  logic [STAGES:0]   valid;
  logic [STAGES-1:0] first;
  logic [STAGES:0]   last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid[STAGES:1] <= '0;
    end else begin
      valid[STAGES:1] <= valid[STAGES-1:0];
    end
  end

  always_ff @(posedge clk) begin
    first[STAGES-1:1] <= first[STAGES-2:0] & valid[STAGES-2:0];
    last[STAGES:1]  <= last[STAGES-1:0] & valid[STAGES-1:0];
  end

  assign valid[0] = column_valid;
  assign first[0] = column_first;
  assign last[0]  = column_last;

  // ==========================================================================
  // Candidate scales of the slice
  // ==========================================================================

  localparam int OFFSET [8] = '{-6, -3, -1, 0, 1, 3, 6, 12};

  logic [7:0][SCALE_BITS-1:0] candidate_next;
  logic [7:0][SCALE_BITS-1:0] candidate_in;
  logic [7:0][SCALE_BITS-1:0] candidate_run;
  logic [1:0]                 stream_in;
  logic [1:0]                 stream_run;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic signed [6:0] sum;
      sum = signed'({2'd0, last_scale[column_stream]}) + 7'(OFFSET[i]);
      if (sum < 7'sd0) begin
        candidate_next[i] = 5'd0;
      end else if (sum > 7'sd30) begin
        candidate_next[i] = 5'd30;
      end else begin
        candidate_next[i] = sum[SCALE_BITS-1:0];
      end
    end
  end

  // Three copies: one taken at the input, one steering the lane select
  // stage and one held for the result while the next slice starts.
  logic [7:0][1:0] multiplier_select;
  logic [7:0][2:0] exponent;

  always_ff @(posedge clk) begin
    if (column_valid && column_first) begin
      candidate_in <= candidate_next;
      stream_in    <= column_stream;
    end
    if (valid[2] && first[2]) begin
      candidate_run <= candidate_in;
      stream_run    <= stream_in;
      for (int i = 0; i < 8; i++) begin
        multiplier_select[i] <= candidate_in[i][1:0];
        exponent[i]          <= candidate_in[i][4:2];
      end
    end
    if (valid[5] && first[5]) begin
      candidate <= candidate_run;
      stream    <= stream_run;
    end
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================

  for (genvar v = 0; v < 8; v++) begin : g_lane
    encoder_cost_lane #(
      .SUM_BITS (SUM_BITS)
    ) u_lane (
      .clk               (clk),
      .coefficient       (column_data[v]),
      .multiplier_select (multiplier_select),
      .exponent          (exponent),
      .valid_e           (valid[4]),
      .first_e           (first[4]),
      .last_e            (last[4]),
      .valid_f           (valid[5]),
      .first_f           (first[5]),
      .length            (length[v])
    );
  end

  assign done = valid[6] & last[6];

endmodule
