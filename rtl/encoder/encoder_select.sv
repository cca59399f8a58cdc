// ============================================================================
// encoder_select.sv : scale choice and substream starts per slice
// ============================================================================

module encoder_select
  import splicer_pkg::*;
#(
  parameter int SUM_BITS = 13
) (
  input  logic                             clk,
  input  logic                             reset_n,

  input  logic                             done,
  input  logic [7:0][7:0][SUM_BITS-1:0]    length,
  input  logic [7:0][SCALE_BITS-1:0]       candidate,
  input  logic [1:0]                       stream,

  output logic [3:0][SCALE_BITS-1:0]       last_scale,
  output logic                             choice_valid,
  output logic [1:0]                       choice_stream,

  output logic                             result_valid,
  output logic [SCALE_BITS-1:0]            result_scale,
  output logic [7:0][SUM_BITS-1:0]         result_start,
  output logic [7:0][SUM_BITS-1:0]         result_length
);

  localparam int STAGES = 8;

  logic [STAGES:1] valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-1:1], done};
    end
  end

  // ==========================================================================
  // Lane sums
  // ==========================================================================

  logic [7:0][7:0][SUM_BITS-1:0] lane_sum;
  logic [7:0][SCALE_BITS-1:0]    scale_q;
  logic [1:0]                    stream_q;

  always_ff @(posedge clk) begin
    if (done) begin
      lane_sum <= length;
      scale_q  <= candidate;
      stream_q <= stream;
    end
  end

  // ==========================================================================
  // Candidate totals
  // ==========================================================================

  // Eight operands in one stage: a carry-save tree and one carry adder
  logic [7:0][SUM_BITS+2:0] total;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      logic [SUM_BITS+2:0] sum;
      sum = '0;
      for (int v = 0; v < 8; v++) begin
        sum = sum + (SUM_BITS+3)'(lane_sum[v][i]);
      end
      total[i] <= sum;
    end
  end

  // ==========================================================================
  // Compare and priority pick
  // ==========================================================================

  logic [7:0] fits;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      fits[i] <= total[i] <= (SUM_BITS+3)'(SLOT_BITS);
    end
  end

  logic                  pick_any;
  logic [2:0]            pick_index;
  logic [SCALE_BITS-1:0] pick_scale;

  always_comb begin
    pick_any   = 1'b0;
    pick_index = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (fits[i]) begin
        pick_any   = 1'b1;
        pick_index = 3'(i);
      end
    end
    pick_scale = pick_any ? scale_q[pick_index] : 5'(SCALE_DC_ONLY);
  end

  logic                  dc_only;
  logic [2:0]            chosen_index;
  logic [SCALE_BITS-1:0] chosen_scale;

  always_ff @(posedge clk) begin
    if (valid[3]) begin
      dc_only      <= ~pick_any;
      chosen_index <= pick_index;
      chosen_scale <= pick_scale;
    end
  end

  // Last choice per stream, read by the cost unit at the next slice start
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int s = 0; s < 4; s++) begin
        last_scale[s] <= 5'(SCALE_RESET);
      end
    end else if (valid[3]) begin
      last_scale[stream_q] <= pick_scale;
    end
  end

  assign choice_valid  = valid[4];
  assign choice_stream = stream_q;

  // ==========================================================================
  // Substream lengths and starts at the chosen scale
  // ==========================================================================

  logic [7:0][SUM_BITS-1:0] chosen_length;

  always_ff @(posedge clk) begin
    for (int v = 0; v < 8; v++) begin
      if (dc_only) begin
        chosen_length[v] <= (v == 0) ? SUM_BITS'(DC_ONLY_START) : '0;
      end else begin
        chosen_length[v] <= lane_sum[v][chosen_index];
      end
    end
  end

  // Inclusive prefix sums in three steps of one adder each
  logic [7:0][SUM_BITS-1:0] prefix1;
  logic [7:0][SUM_BITS-1:0] prefix2;
  logic [6:0][SUM_BITS-1:0] prefix3;

  always_ff @(posedge clk) begin
    for (int v = 0; v < 8; v++) begin
      prefix1[v] <= (v >= 1) ? chosen_length[v] + chosen_length[(v + 7) % 8] : chosen_length[v];
      prefix2[v] <= (v >= 2) ? prefix1[v] + prefix1[(v + 6) % 8] : prefix1[v];
    end
    for (int v = 0; v < 7; v++) begin
      prefix3[v] <= (v >= 4) ? prefix2[v] + prefix2[v - 4] : prefix2[v];
    end
  end

  assign result_valid  = valid[8];
  assign result_scale  = chosen_scale;
  assign result_length = chosen_length;

  for (genvar v = 0; v < 8; v++) begin : g_start
    if (v == 0) begin : g_zero
      assign result_start[v] = '0;
    end else begin : g_sum
      assign result_start[v] = prefix3[v-1];
    end
  end

endmodule
