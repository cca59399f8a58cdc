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
  output logic [7:0]                    code_valid,
  output logic [7:0]                    code_first,
  output logic [7:0]                    code_last,
  output logic [7:0]                    code_next_first,
  output logic [7:0][4:0]               pad,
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

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      meta_write <= 2'd0;
    end else if (meta_valid) begin
      meta_write <= meta_write + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (meta_valid) begin
      meta_queue[meta_write] <= {meta_stream, meta_x, meta_y, meta_tag, meta_row_end, meta_last_row};
    end
  end

  // ==========================================================================
  // Slice parameters
  // ==========================================================================

  typedef struct packed {
    logic [SCALE_BITS-1:0]    scale;
    logic [7:0][SUM_BITS-1:0] start;
    logic [7:0][SUM_BITS-1:0] length;
    logic [META_BITS-1:0]     meta;
  } params_t;

  // The select registers keep a result until the next slice is chosen,
  // about 190 cycles after this one starts to be read, so the parameters
  // are copied only at the first column and at the last.
  params_t    code_params;
  params_t    done_params;
  logic       next_valid;
  logic [1:0] meta_next;
  logic [1:0] code_region;
  logic [1:0] done_region;

  assign read_start = next_valid & ~read_busy;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      next_valid  <= 1'b0;
      slice_valid <= 1'b0;
      code_region <= 2'd3;
      meta_next   <= 2'd0;
    end else begin
      if (result_valid) begin
        next_valid <= 1'b1;
      end else if (read_start) begin
        next_valid <= 1'b0;
      end
      if (column_valid && column_first) begin
        code_region <= code_region + 2'd1;
        meta_next   <= meta_next + 2'd1;
      end
      if (column_valid && column_last) begin
        slice_valid <= 1'b1;
      end else if (slice_accept) begin
        slice_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (column_valid && column_first) begin
      code_params.scale  <= result_scale;
      code_params.start  <= result_start;
      code_params.length <= result_length;
      code_params.meta   <= meta_queue[meta_next];
    end
    if (column_valid && column_last) begin
      done_params <= code_params;
      done_region <= code_region;
    end
  end

  assign region = code_region;

  for (genvar s = 0; s < 8; s++) begin : g_base
    assign pad[s]       = code_params.start[s][4:0];
    assign word_base[s] = code_params.start[s][11:8];
  end

  assign slice_scale  = done_params.scale;
  assign slice_start  = done_params.start;
  assign slice_length = done_params.length;
  assign slice_region = done_region;
  assign {slice_stream, slice_x, slice_y, slice_tag, slice_row_end, slice_last_row} = done_params.meta;

  // ==========================================================================
  // Scale of the slice at the lane inputs
  // ==========================================================================

  logic [SCALE_BITS-1:0] scale_0;
  logic [SCALE_BITS-1:0] scale_held;

  assign scale_0 = column_first ? result_scale : scale_held;

  always_ff @(posedge clk) begin
    scale_held <= scale_0;
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================

  for (genvar v = 0; v < 8; v++) begin : g_lane
    encoder_coder_lane #(
      .CODE_BITS (CODE_BITS),
      .DC_LANE   (v == 0)
    ) u_lane (
      .clk          (clk),
      .reset_n      (reset_n),
      .coefficient  (column_data[v]),
      .scale        (scale_0),
      .column_valid (column_valid),
      .column_first (column_first),
      .column_last  (column_last),
      .column_dc    (column_dc),
      .code         (code[v]),
      .code_length  (code_length[v]),
      .out_valid    (code_valid[v]),
      .out_first    (code_first[v]),
      .out_last     (code_last[v]),
      .next_first   (code_next_first[v])
    );
  end

endmodule
