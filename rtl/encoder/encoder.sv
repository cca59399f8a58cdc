// ============================================================================
// encoder.sv : encoder partition of the frame-store splicer
// ============================================================================

module encoder
  import splicer_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,
  input  logic                        scan_en,
  input  logic [SCAN_ENCODER-1:0]        scan_in,
  output logic [SCAN_ENCODER-1:0]        scan_out,

  input  logic [BEAT_BITS-1:0]        vin0_data,
  input  logic                        vin0_valid,
  input  logic                        vin0_sof,
  output logic                        vin0_ready,
  input  logic [BEAT_BITS-1:0]        vin1_data,
  input  logic                        vin1_valid,
  input  logic                        vin1_sof,
  output logic                        vin1_ready,
  input  logic [BEAT_BITS-1:0]        vin2_data,
  input  logic                        vin2_valid,
  input  logic                        vin2_sof,
  output logic                        vin2_ready,
  input  logic [BEAT_BITS-1:0]        vin3_data,
  input  logic                        vin3_valid,
  input  logic                        vin3_sof,
  output logic                        vin3_ready,

  output logic                        wr_valid,
  output logic                        wr_desc,
  output logic [1:0]                  wr_bank,
  output logic [BANK_ADDR_BITS-1:0]   wr_addr,
  output logic [WORD_BITS-1:0]        wr_data,
  output logic                        wr_row_done,
  output logic [1:0]                  wr_row_input,
  output logic [ROW_BITS-1:0]         wr_row_index,
  output logic [TAG_BITS-1:0]         wr_row_tag,
  output logic                        wr_row_last,

  input  logic [WIDTH_BITS-1:0]       cfg_width,
  input  logic [ROW_BITS-1:0]         cfg_height,
  input  logic                        cfg_store_ready,

  output logic [3:0]                  sts_stalled
);

  localparam int SUM_BITS  = 13;
  localparam int CODE_BITS = 40;

  // ==========================================================================
  // Pin registers
  // ==========================================================================

  // The pin register of rst_n clears the ready flops, and the rest of the
  // logic leaves and enters reset one cycle later, so no ready is high in
  // a cycle in which the logic behind it is in reset.
  logic                  reset_pin_n;
  logic                  reset_n;
  logic [WIDTH_BITS-1:0] width;
  logic [ROW_BITS-1:0]   height;
  logic                  store_ready;

  always_ff @(posedge clk) begin
    reset_pin_n <= rst_n;
    reset_n     <= reset_pin_n;
    width       <= cfg_width;
    height      <= cfg_height;
    store_ready <= cfg_store_ready;
  end

  // Chains are stitched after synthesis
  assign scan_out = '0;

  logic unused_pins;

  assign unused_pins = ^{test_mode, scan_en, scan_in};

  // ==========================================================================
  // Ingress
  // ==========================================================================

  logic                  choice_valid;
  logic [1:0]            choice_stream;
  logic                  beat_valid;
  logic [BEAT_BITS-1:0]  beat_data;
  logic                  beat_first;
  logic                  beat_last;
  logic [1:0]            beat_stream;
  logic                  meta_valid;
  logic [1:0]            meta_stream;
  logic [X_BITS-1:0]     meta_x;
  logic [ROW_BITS-1:0]   meta_y;
  logic [TAG_BITS-1:0]   meta_tag;
  logic                  meta_row_end;
  logic                  meta_last_row;
  logic [3:0]            vin_ready;

  assign vin0_ready = vin_ready[0];
  assign vin1_ready = vin_ready[1];
  assign vin2_ready = vin_ready[2];
  assign vin3_ready = vin_ready[3];

  encoder_ingress u_ingress (
    .clk           (clk),
    .reset_n       (reset_n),
    .pin_reset_n   (reset_pin_n),
    .vin_data      ({vin3_data, vin2_data, vin1_data, vin0_data}),
    .vin_valid     ({vin3_valid, vin2_valid, vin1_valid, vin0_valid}),
    .vin_sof       ({vin3_sof, vin2_sof, vin1_sof, vin0_sof}),
    .vin_ready     (vin_ready),
    .width         (width),
    .height        (height),
    .store_ready   (store_ready),
    .choice_valid  (choice_valid),
    .choice_stream (choice_stream),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_first    (beat_first),
    .beat_last     (beat_last),
    .beat_stream   (beat_stream),
    .meta_valid    (meta_valid),
    .meta_stream   (meta_stream),
    .meta_x        (meta_x),
    .meta_y        (meta_y),
    .meta_tag      (meta_tag),
    .meta_row_end  (meta_row_end),
    .meta_last_row (meta_last_row),
    .stalled       (sts_stalled)
  );

  // ==========================================================================
  // Transform
  // ==========================================================================

  logic                      column_valid;
  logic [7:0][COEF_BITS-1:0] column_data;
  logic                      column_first;
  logic                      column_last;
  logic [1:0]                column_stream;

  encoder_dct u_dct (
    .clk           (clk),
    .reset_n       (reset_n),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_first    (beat_first),
    .beat_last     (beat_last),
    .beat_stream   (beat_stream),
    .column_valid  (column_valid),
    .column_data   (column_data),
    .column_first  (column_first),
    .column_last   (column_last),
    .column_stream (column_stream)
  );

  // ==========================================================================
  // Cost and scale choice
  // ==========================================================================

  logic                          cost_done;
  logic [7:0][7:0][SUM_BITS-1:0] cost_length;
  logic [7:0][SCALE_BITS-1:0]    cost_candidate;
  logic [1:0]                    cost_stream;
  logic [3:0][SCALE_BITS-1:0]    last_scale;

  encoder_cost #(
    .SUM_BITS (SUM_BITS)
  ) u_cost (
    .clk           (clk),
    .reset_n       (reset_n),
    .column_valid  (column_valid),
    .column_data   (column_data),
    .column_first  (column_first),
    .column_last   (column_last),
    .column_stream (column_stream),
    .last_scale    (last_scale),
    .done          (cost_done),
    .length        (cost_length),
    .candidate     (cost_candidate),
    .stream        (cost_stream)
  );

  logic                     result_valid;
  logic [SCALE_BITS-1:0]    result_scale;
  logic [7:0][SUM_BITS-1:0] result_start;
  logic [7:0][SUM_BITS-1:0] result_length;

  encoder_select #(
    .SUM_BITS (SUM_BITS)
  ) u_select (
    .clk           (clk),
    .reset_n       (reset_n),
    .done          (cost_done),
    .length        (cost_length),
    .candidate     (cost_candidate),
    .stream        (cost_stream),
    .last_scale    (last_scale),
    .choice_valid  (choice_valid),
    .choice_stream (choice_stream),
    .result_valid  (result_valid),
    .result_scale  (result_scale),
    .result_start  (result_start),
    .result_length (result_length)
  );

  // ==========================================================================
  // Coefficient store
  // ==========================================================================

  logic                      read_start;
  logic                      read_busy;
  logic                      stored_valid;
  logic [7:0][COEF_BITS-1:0] stored_data;
  logic                      stored_first;
  logic                      stored_last;
  logic                      stored_dc;

  encoder_coef_store u_store (
    .clk          (clk),
    .reset_n      (reset_n),
    .column_valid (column_valid),
    .column_data  (column_data),
    .column_first (column_first),
    .column_last  (column_last),
    .read_start   (read_start),
    .read_busy    (read_busy),
    .out_valid    (stored_valid),
    .out_data     (stored_data),
    .out_first    (stored_first),
    .out_last     (stored_last),
    .out_dc       (stored_dc)
  );

  // ==========================================================================
  // Coder
  // ==========================================================================

  logic [7:0][CODE_BITS-1:0] code;
  logic [7:0][5:0]           code_length;
  logic [7:0]                code_valid;
  logic [7:0]                code_first;
  logic [7:0]                code_last;
  logic [7:0]                code_next_first;
  logic [7:0][4:0]           pad;
  logic [7:0][3:0]           word_base;
  logic [1:0]                region;

  logic                      slice_valid;
  logic                      slice_accept;
  logic [SCALE_BITS-1:0]     slice_scale;
  logic [7:0][SUM_BITS-1:0]  slice_start;
  logic [7:0][SUM_BITS-1:0]  slice_length;
  logic [1:0]                slice_region;
  logic [1:0]                slice_stream;
  logic [X_BITS-1:0]         slice_x;
  logic [ROW_BITS-1:0]       slice_y;
  logic [TAG_BITS-1:0]       slice_tag;
  logic                      slice_row_end;
  logic                      slice_last_row;

  encoder_coder #(
    .SUM_BITS  (SUM_BITS),
    .CODE_BITS (CODE_BITS)
  ) u_coder (
    .clk            (clk),
    .reset_n        (reset_n),
    .meta_valid     (meta_valid),
    .meta_stream    (meta_stream),
    .meta_x         (meta_x),
    .meta_y         (meta_y),
    .meta_tag       (meta_tag),
    .meta_row_end   (meta_row_end),
    .meta_last_row  (meta_last_row),
    .result_valid   (result_valid),
    .result_scale   (result_scale),
    .result_start   (result_start),
    .result_length  (result_length),
    .read_start     (read_start),
    .read_busy      (read_busy),
    .column_valid   (stored_valid),
    .column_data    (stored_data),
    .column_first   (stored_first),
    .column_last    (stored_last),
    .column_dc      (stored_dc),
    .code           (code),
    .code_length    (code_length),
    .code_valid     (code_valid),
    .code_first     (code_first),
    .code_last      (code_last),
    .code_next_first (code_next_first),
    .pad            (pad),
    .word_base      (word_base),
    .region         (region),
    .slice_valid    (slice_valid),
    .slice_accept   (slice_accept),
    .slice_scale    (slice_scale),
    .slice_start    (slice_start),
    .slice_length   (slice_length),
    .slice_region   (slice_region),
    .slice_stream   (slice_stream),
    .slice_x        (slice_x),
    .slice_y        (slice_y),
    .slice_tag      (slice_tag),
    .slice_row_end  (slice_row_end),
    .slice_last_row (slice_last_row)
  );

  // ==========================================================================
  // Packer and write port
  // ==========================================================================

  logic [1:0]           read_region;
  logic                 slice_ready;
  logic                 slice_taken;
  logic                 read_request;
  logic [5:0]           read_address;
  logic                 read_grant;
  logic [WORD_BITS-1:0] read_data;
  logic [2:0]           tail_lane;
  logic [WORD_BITS-1:0] tail_word;

  encoder_packer #(
    .CODE_BITS (CODE_BITS)
  ) u_packer (
    .clk          (clk),
    .reset_n      (reset_n),
    .code         (code),
    .code_length  (code_length),
    .code_valid   (code_valid),
    .code_first   (code_first),
    .code_last    (code_last),
    .code_next_first (code_next_first),
    .pad          (pad),
    .word_base    (word_base),
    .region       (region),
    .read_region  (read_region),
    .slice_ready  (slice_ready),
    .slice_taken  (slice_taken),
    .read_request (read_request),
    .read_address (read_address),
    .read_grant   (read_grant),
    .read_data    (read_data),
    .tail_lane    (tail_lane),
    .tail_word    (tail_word)
  );

  encoder_write_port #(
    .SUM_BITS (SUM_BITS)
  ) u_write_port (
    .clk            (clk),
    .reset_n        (reset_n),
    .slice_valid    (slice_valid),
    .slice_accept   (slice_accept),
    .slice_scale    (slice_scale),
    .slice_start    (slice_start),
    .slice_length   (slice_length),
    .slice_region   (slice_region),
    .slice_stream   (slice_stream),
    .slice_x        (slice_x),
    .slice_y        (slice_y),
    .slice_tag      (slice_tag),
    .slice_row_end  (slice_row_end),
    .slice_last_row (slice_last_row),
    .read_region    (read_region),
    .slice_ready    (slice_ready),
    .slice_taken    (slice_taken),
    .read_request   (read_request),
    .read_address   (read_address),
    .read_grant     (read_grant),
    .read_data      (read_data),
    .tail_lane      (tail_lane),
    .tail_word      (tail_word),
    .wr_valid       (wr_valid),
    .wr_desc        (wr_desc),
    .wr_bank        (wr_bank),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .wr_row_done    (wr_row_done),
    .wr_row_input   (wr_row_input),
    .wr_row_index   (wr_row_index),
    .wr_row_tag     (wr_row_tag),
    .wr_row_last    (wr_row_last)
  );

endmodule
