// ============================================================================
// encoder_coder.sv : slice parameters and eight lane coders
// ============================================================================

module encoder_coder
  import splicer_pkg::*;
#(
  parameter int SUM_BITS  = 13,
  parameter int CODE_BITS = 40
) (
  input  logic                          clk,
  input  logic                          reset_n,

  // Slice position from the ingress, in slice order
  input  logic                          meta_valid,
  input  logic [1:0]                    meta_stream,
  input  logic [X_BITS-1:0]             meta_x,
  input  logic [ROW_BITS-1:0]           meta_y,
  input  logic [TAG_BITS-1:0]           meta_tag,
  input  logic                          meta_row_end,
  input  logic                          meta_last_row,

  // Scale choice
  input  logic                          result_valid,
  input  logic [SCALE_BITS-1:0]         result_scale,
  input  logic [7:0][SUM_BITS-1:0]      result_start,
  input  logic [7:0][SUM_BITS-1:0]      result_length,

  // Coefficient store
  output logic                          read_start,
  input  logic                          read_busy,
  input  logic                          column_valid,
  input  logic [7:0][COEF_BITS-1:0]     column_data,
  input  logic                          column_first,
  input  logic                          column_last,
  input  logic                          column_dc,

  // Codes to the packer
  output logic [7:0][CODE_BITS-1:0]     code,
  output logic [7:0][5:0]               code_length,
  output logic                          code_valid,
  output logic                          code_first,
  output logic                          code_last,
  output logic [7:0][3:0]               word_base,
  output logic [1:0]                    region,

  // Finished slice for the write port
  output logic                          slice_valid,
  input  logic                          slice_accept,
  output logic [SCALE_BITS-1:0]         slice_scale,
  output logic [7:0][SUM_BITS-1:0]      slice_start,
  output logic [7:0][SUM_BITS-1:0]      slice_length,
  output logic [1:0]                    slice_region,
  output logic [1:0]                    slice_stream,
  output logic [X_BITS-1:0]             slice_x,
  output logic [ROW_BITS-1:0]           slice_y,
  output logic [TAG_BITS-1:0]           slice_tag,
  output logic                          slice_row_end,
  output logic                          slice_last_row
);

  localparam int META_BITS = 2 + X_BITS + ROW_BITS + TAG_BITS + 2;

  // ==========================================================================
  // Slice position queue
  // ==========================================================================

  logic [META_BITS-1:0] meta_queue [4];
  logic [1:0]           meta_write;
  logic [1:0]           meta_read;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      meta_write <= 2'd0;
      meta_read  <= 2'd0;
    end else begin
      if (meta_valid) begin
        meta_write <= meta_write + 2'd1;
      end
      if (result_valid) begin
        meta_read <= meta_read + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (meta_valid) begin
      meta_queue[meta_write] <= {meta_stream, meta_x, meta_y, meta_tag, meta_row_end, meta_last_row};
    end
  end

  // ==========================================================================
  // Parameters: waiting, being read, being coded, finished
  // ==========================================================================

  typedef struct packed {
    logic [SCALE_BITS-1:0]    scale;
    logic [7:0][SUM_BITS-1:0] start;
    logic [7:0][SUM_BITS-1:0] length;
    logic [META_BITS-1:0]     meta;
  } params_t;

  params_t next_params;
  params_t read_params;
  params_t code_params;
  params_t done_params;
  logic    next_valid;
  logic [1:0] code_region;
  logic [1:0] done_region;

  assign read_start = next_valid & ~read_busy;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      next_valid  <= 1'b0;
      slice_valid <= 1'b0;
      code_region <= 2'd3;
    end else begin
      if (result_valid) begin
        next_valid <= 1'b1;
      end else if (read_start) begin
        next_valid <= 1'b0;
      end
      if (column_valid && column_first) begin
        code_region <= code_region + 2'd1;
      end
      if (column_valid && column_last) begin
        slice_valid <= 1'b1;
      end else if (slice_accept) begin
        slice_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      next_params.scale  <= result_scale;
      next_params.start  <= result_start;
      next_params.length <= result_length;
      next_params.meta   <= meta_queue[meta_read];
    end
    if (read_start) begin
      read_params <= next_params;
    end
    if (column_valid && column_first) begin
      code_params <= read_params;
    end
    if (column_valid && column_last) begin
      done_params <= code_params;
      done_region <= code_region;
    end
  end

  assign region = code_region;

  for (genvar s = 0; s < 8; s++) begin : g_base
    assign word_base[s] = code_params.start[s][11:8];
  end

  assign slice_scale  = done_params.scale;
  assign slice_start  = done_params.start;
  assign slice_length = done_params.length;
  assign slice_region = done_region;
  assign {slice_stream, slice_x, slice_y, slice_tag, slice_row_end, slice_last_row} = done_params.meta;

  // ==========================================================================
  // Column flags and scale along the lane stages
  // ==========================================================================

  logic [3:1] valid;
  logic [3:1] first;
  logic [3:1] last;
  logic [2:1] dc;
  logic [SCALE_BITS-1:0] scale_0;
  logic [SCALE_BITS-1:0] scale_held;
  logic [SCALE_BITS-1:0] scale_1;
  logic [SCALE_BITS-1:0] scale_2;

  assign scale_0 = column_first ? read_params.scale : scale_held;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[2:1], column_valid};
    end
  end

  always_ff @(posedge clk) begin
    first      <= {first[2:1], column_valid & column_first};
    last       <= {last[2:1], column_valid & column_last};
    dc         <= {dc[1], column_dc};
    scale_held <= scale_0;
    scale_1    <= scale_0;
    scale_2    <= scale_1;
  end

  assign code_valid = valid[3];
  assign code_first = first[3];
  assign code_last  = last[3];

  // ==========================================================================
  // Lanes
  // ==========================================================================

  for (genvar v = 0; v < 8; v++) begin : g_lane
    encoder_coder_lane #(
      .CODE_BITS (CODE_BITS),
      .DC_LANE   (v == 0)
    ) u_lane (
      .clk         (clk),
      .coefficient (column_data[v]),
      .multiplier_0 (scale_0[1:0]),
      .exponent_1   (scale_1[4:2]),
      .dc_only_2    (scale_2 == 5'(SCALE_DC_ONLY)),
      .valid_2     (valid[2]),
      .first_2     (first[2]),
      .last_2      (last[2]),
      .dc_2        (dc[2]),
      .code        (code[v]),
      .code_length (code_length[v])
    );
  end

endmodule
