// ============================================================================
// decoder.sv : decoder partition, slot fetch to video output
// ============================================================================

module decoder #(
  parameter int DEC_LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // Band store reads
  output logic         rd_req_valid,
  output logic         rd_req_desc,
  output logic [1:0]   rd_req_bank,
  output logic [10:0]  rd_req_addr,
  input  logic         rd_req_credit,
  input  logic         rd_ret_valid,
  input  logic [255:0] rd_ret_data,

  // Video output
  output logic [79:0]  vout_data,
  output logic         vout_valid,
  output logic         vout_sof,
  input  logic         vout_ready,

  // Configuration
  input  logic         cfg_enable,
  input  logic [6:0]   cfg_width,
  input  logic [8:0]   cfg_height,
  input  logic         cfg_store_ready,
  input  logic [3:0]   cfg_win_enable,
  input  logic [7:0]   cfg_win_input,
  input  logic [23:0]  cfg_win_x0,
  input  logic [23:0]  cfg_win_x1,
  input  logic [23:0]  cfg_win_sx,
  input  logic [35:0]  cfg_win_y0,
  input  logic [35:0]  cfg_win_y1,
  input  logic [35:0]  cfg_in_index,
  input  logic [31:0]  cfg_in_tag,
  input  logic [3:0]   cfg_in_done,
  input  logic [3:0]   cfg_in_lost,
  input  logic [23:0]  cfg_tolerance,
  input  logic         cfg_probe,
  input  logic [1:0]   cfg_probe_bank,
  input  logic         cfg_lat_clear,

  // Status
  output logic [15:0]  sts_overruns,
  output logic [15:0]  sts_retries,
  output logic [31:0]  sts_latency,
  output logic [3:0]   sts_lanes
);

  localparam int LANES  = DEC_LANES;
  localparam int ROUNDS = (8 + LANES - 1) / LANES;

  // ==========================================================================
  // Reset pin register
  // ==========================================================================

  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // ==========================================================================
  // Input pin registers
  // ==========================================================================

  logic         credit_q;
  logic         ret_valid_q;
  logic [255:0] ret_data_q;
  logic         enable_q;
  logic [6:0]   width_q;
  logic [8:0]   height_q;
  logic         store_ready_q;
  logic [3:0]   win_enable_q;
  logic [7:0]   win_input_q;
  logic [23:0]  win_x0_q;
  logic [23:0]  win_x1_q;
  logic [23:0]  win_sx_q;
  logic [35:0]  win_y0_q;
  logic [35:0]  win_y1_q;
  logic [35:0]  in_index_q;
  logic [31:0]  in_tag_q;
  logic [3:0]   in_done_q;
  logic [3:0]   in_lost_q;
  logic [23:0]  tolerance_q;
  logic         probe_q;
  logic [1:0]   probe_bank_q;
  logic         lat_clear_q;

  // The pin registers of the control inputs take the pins as they are, so
  // that nothing but a buffer sits between pin and register. Reset is applied
  // after them through a register of the same delay.
  logic         pin_reset_n;
  logic         credit_pin;
  logic         ret_valid_pin;
  logic         enable_pin;
  logic         store_ready_pin;
  logic [3:0]   win_enable_pin;
  logic [3:0]   in_done_pin;
  logic [3:0]   in_lost_pin;
  logic         probe_pin;
  logic         lat_clear_pin;

  always_ff @(posedge clk) begin
    pin_reset_n     <= reset_n;
    credit_pin      <= rd_req_credit;
    ret_valid_pin   <= rd_ret_valid;
    enable_pin      <= cfg_enable;
    store_ready_pin <= cfg_store_ready;
    win_enable_pin  <= cfg_win_enable;
    in_done_pin     <= cfg_in_done;
    in_lost_pin     <= cfg_in_lost;
    probe_pin       <= cfg_probe;
    lat_clear_pin   <= cfg_lat_clear;
  end

  assign credit_q      = credit_pin & pin_reset_n;
  assign ret_valid_q   = ret_valid_pin & pin_reset_n;
  assign enable_q      = enable_pin & pin_reset_n;
  assign store_ready_q = store_ready_pin & pin_reset_n;
  assign win_enable_q  = win_enable_pin & {4{pin_reset_n}};
  assign in_done_q     = in_done_pin & {4{pin_reset_n}};
  assign in_lost_q     = in_lost_pin & {4{pin_reset_n}};
  assign probe_q       = probe_pin & pin_reset_n;
  assign lat_clear_q   = lat_clear_pin & pin_reset_n;

  always_ff @(posedge clk) begin
    ret_data_q   <= rd_ret_data;
    width_q      <= cfg_width;
    height_q     <= cfg_height;
    win_input_q  <= cfg_win_input;
    win_x0_q     <= cfg_win_x0;
    win_x1_q     <= cfg_win_x1;
    win_sx_q     <= cfg_win_sx;
    win_y0_q     <= cfg_win_y0;
    win_y1_q     <= cfg_win_y1;
    in_index_q   <= cfg_in_index;
    in_tag_q     <= cfg_in_tag;
    tolerance_q  <= cfg_tolerance;
    probe_bank_q <= cfg_probe_bank;
  end

  // ==========================================================================
  // Constant status and scan
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sts_lanes <= 4'(LANES);
    end
  end

  // Scan chains are stitched after synthesis
  assign scan_out = 8'd0;

  logic unused_scan;
  assign unused_scan = ^{test_mode, scan_en, scan_in};

  // ==========================================================================
  // Window scan
  // ==========================================================================

  logic       job_valid;
  logic       job_ready;
  logic       job_fetch;
  logic       job_sof;
  logic [1:0] job_input;
  logic [1:0] job_bank;
  logic [6:0] job_slot;
  logic [7:0] job_tag;
  logic [2:0] job_row;
  logic       slice_sent;
  logic [2:0] overwritten;

  decoder_scan u_scan (
    .clk             (clk),
    .rst_n           (reset_n),
    .cfg_enable      (enable_q),
    .cfg_width       (width_q),
    .cfg_height      (height_q),
    .cfg_store_ready (store_ready_q),
    .cfg_win_enable  (win_enable_q),
    .cfg_win_input   (win_input_q),
    .cfg_win_x0      (win_x0_q),
    .cfg_win_x1      (win_x1_q),
    .cfg_win_sx      (win_sx_q),
    .cfg_win_y0      (win_y0_q),
    .cfg_win_y1      (win_y1_q),
    .cfg_in_index    (in_index_q),
    .cfg_in_tag      (in_tag_q),
    .cfg_in_done     (in_done_q),
    .cfg_in_lost     (in_lost_q),
    .cfg_tolerance   (tolerance_q),
    .job_valid       (job_valid),
    .job_ready       (job_ready),
    .job_fetch       (job_fetch),
    .job_sof         (job_sof),
    .job_input       (job_input),
    .job_bank        (job_bank),
    .job_slot        (job_slot),
    .job_tag         (job_tag),
    .job_row         (job_row),
    .slice_sent      (slice_sent),
    .overwritten     (overwritten)
  );

  // ==========================================================================
  // Fetch
  // ==========================================================================

  logic             order_valid;
  logic             order_pop;
  logic             order_fetch;
  logic [1:0]       order_slot;
  logic             order_sof;
  logic             egress_done;
  logic [1:0]       egress_slot;
  logic [3:0]       slot_ready;
  logic [3:0]       slot_grey;
  logic [3:0][4:0]  slot_scale;
  logic [3:0][83:0] slot_starts;
  logic [3:0][6:0]  slot_last_chunk;
  logic [2:0]       alloc_pointer;
  logic [7:0][2:0]  feed_pointer;
  logic [2:0]       generator_pointer;
  logic             stage_write;
  logic [5:0]       stage_address;
  logic             overrun_event;
  logic             retry_event;
  logic             latency_valid;
  logic [1:0]       latency_bank;
  logic [7:0]       latency_value;

  decoder_fetch u_fetch (
    .clk               (clk),
    .rst_n             (reset_n),
    .job_valid         (job_valid),
    .job_ready         (job_ready),
    .job_fetch         (job_fetch),
    .job_sof           (job_sof),
    .job_input         (job_input),
    .job_bank          (job_bank),
    .job_slot          (job_slot),
    .job_tag           (job_tag),
    .job_row           (job_row),
    .order_valid       (order_valid),
    .order_pop         (order_pop),
    .order_fetch       (order_fetch),
    .order_slot        (order_slot),
    .order_sof         (order_sof),
    .egress_done       (egress_done),
    .egress_slot       (egress_slot),
    .slot_ready        (slot_ready),
    .slot_grey         (slot_grey),
    .slot_scale        (slot_scale),
    .slot_starts       (slot_starts),
    .slot_last_chunk   (slot_last_chunk),
    .alloc_pointer     (alloc_pointer),
    .feed_pointer      (feed_pointer),
    .generator_pointer (generator_pointer),
    .rd_req_valid      (rd_req_valid),
    .rd_req_desc       (rd_req_desc),
    .rd_req_bank       (rd_req_bank),
    .rd_req_addr       (rd_req_addr),
    .credit            (credit_q),
    .ret_valid         (ret_valid_q),
    .ret_data          (ret_data_q),
    .stage_write       (stage_write),
    .stage_address     (stage_address),
    .input_lost        (in_lost_q),
    .input_tag         (in_tag_q),
    .probe             (probe_q),
    .probe_bank        (probe_bank_q),
    .overrun_event     (overrun_event),
    .retry_event       (retry_event),
    .latency_valid     (latency_valid),
    .latency_bank      (latency_bank),
    .latency_value     (latency_value)
  );

  // ==========================================================================
  // Staging memory
  // ==========================================================================

  logic [7:0]       read_request;
  logic [7:0][5:0]  read_address;
  logic [7:0]       read_half;
  logic [7:0][1:0]  read_entry;
  logic [7:0]       read_grant;
  logic             return_valid;
  logic [2:0]       return_feed;
  logic [1:0]       return_entry;
  logic [127:0]     return_data;

  decoder_stage u_stage (
    .clk             (clk),
    .rst_n           (reset_n),
    .write_enable    (stage_write),
    .write_address   (stage_address),
    .write_data      (ret_data_q),
    .request         (read_request),
    .request_address (read_address),
    .request_half    (read_half),
    .request_entry   (read_entry),
    .grant           (read_grant),
    .return_valid    (return_valid),
    .return_feed     (return_feed),
    .return_entry    (return_entry),
    .return_data     (return_data)
  );

  // ==========================================================================
  // Feeds, one per substream
  // ==========================================================================

  logic [7:0]       chunk_valid;
  logic [7:0][31:0] chunk_data;
  logic [7:0][4:0]  chunk_skip;
  logic [7:0]       chunk_first;
  logic [7:0][1:0]  chunk_mode;
  logic [7:0]       chunk_final;
  logic [7:0]       chunk_take;
  logic [7:0]       terminal;

  for (genvar s = 0; s < 8; s++) begin : g_feed
    decoder_feed #(
      .SUBSTREAM (s)
    ) u_feed (
      .clk            (clk),
      .rst_n          (reset_n),
      .slot_ready     (slot_ready),
      .slot_grey      (slot_grey),
      .slot_scale     (slot_scale),
      .slot_starts    (slot_starts),
      .slot_last_chunk (slot_last_chunk),
      .alloc_pointer  (alloc_pointer),
      .slot_pointer   (feed_pointer[s]),
      .read_request   (read_request[s]),
      .read_address   (read_address[s]),
      .read_half      (read_half[s]),
      .read_entry     (read_entry[s]),
      .read_grant     (read_grant[s]),
      .return_valid   (return_valid & (return_feed == 3'(s))),
      .return_entry   (return_entry),
      .return_data    (return_data),
      .chunk_valid    (chunk_valid[s]),
      .chunk_data     (chunk_data[s]),
      .chunk_skip     (chunk_skip[s]),
      .chunk_first    (chunk_first[s]),
      .chunk_mode     (chunk_mode[s]),
      .chunk_final    (chunk_final[s]),
      .chunk_take     (chunk_take[s]),
      .terminal       (terminal[s])
    );
  end

  // ==========================================================================
  // Lanes and inverse quantizers
  // ==========================================================================

  logic                   advance;
  logic                   round;
  logic                   phase;
  logic                   step;
  logic                   last_position;
  logic [4:0]             scale;
  logic [LANES-1:0][1:0]  lane_ready;
  logic [LANES-1:0][1:0]  lane_deep;
  logic [LANES-1:0][15:0] value;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [1:0]       lane_chunk_valid;
    logic [1:0][31:0] lane_chunk_data;
    logic [1:0][4:0]  lane_chunk_skip;
    logic [1:0]       lane_chunk_first;
    logic [1:0][1:0]  lane_chunk_mode;
    logic [1:0]       lane_chunk_final;
    logic [1:0]       lane_chunk_take;
    logic [1:0]       lane_terminal;
    logic             coef_nonzero;
    logic [14:0]      coef_code;
    logic             coef_dc;

    // Lane l serves substreams l and l + LANES
    for (genvar r = 0; r < 2; r++) begin : g_context
      localparam int S = l + r * LANES;
      if (r < ROUNDS && S < 8) begin : g_used
        assign lane_chunk_valid[r] = chunk_valid[S];
        assign lane_chunk_data[r]  = chunk_data[S];
        assign lane_chunk_skip[r]  = chunk_skip[S];
        assign lane_chunk_first[r] = chunk_first[S];
        assign lane_chunk_mode[r]  = chunk_mode[S];
        assign lane_chunk_final[r] = chunk_final[S];
        assign chunk_take[S]       = lane_chunk_take[r];
        assign terminal[S]         = lane_terminal[r];
      end else begin : g_unused
        assign lane_chunk_valid[r] = 1'b0;
        assign lane_chunk_data[r]  = 32'd0;
        assign lane_chunk_skip[r]  = 5'd0;
        assign lane_chunk_first[r] = 1'b0;
        assign lane_chunk_mode[r]  = 2'd0;
        assign lane_chunk_final[r] = 1'b0;

        logic unused_context;
        assign unused_context = lane_chunk_take[r] ^ lane_terminal[r];
      end
    end

    decoder_lane #(
      .LANE   (l),
      .LANES  (LANES),
      .ROUNDS (ROUNDS)
    ) u_lane (
      .clk           (clk),
      .rst_n         (reset_n),
      .round         (round),
      .phase         (phase),
      .step          (step),
      .last_position (last_position),
      .advance       (advance),
      .chunk_valid   (lane_chunk_valid),
      .chunk_data    (lane_chunk_data),
      .chunk_skip    (lane_chunk_skip),
      .chunk_first   (lane_chunk_first),
      .chunk_mode    (lane_chunk_mode),
      .chunk_final   (lane_chunk_final),
      .chunk_take    (lane_chunk_take),
      .terminal      (lane_terminal),
      .ready         (lane_ready[l]),
      .deep          (lane_deep[l]),
      .coef_nonzero  (coef_nonzero),
      .coef_code     (coef_code),
      .coef_dc       (coef_dc)
    );

    decoder_dequant u_dequant (
      .clk     (clk),
      .advance (advance),
      .nonzero (coef_nonzero),
      .code    (coef_code),
      .dc      (coef_dc),
      .scale   (scale),
      .value   (value[l])
    );
  end

  // ==========================================================================
  // Column assembly and transform
  // ==========================================================================

  logic             column_valid;
  logic [7:0][15:0] column;
  logic             beat_valid;
  logic [79:0]      beat;

  decoder_column #(
    .LANES  (LANES),
    .ROUNDS (ROUNDS)
  ) u_column (
    .clk               (clk),
    .rst_n             (reset_n),
    .advance           (advance),
    .slot_ready        (slot_ready),
    .slot_grey         (slot_grey),
    .slot_scale        (slot_scale),
    .alloc_pointer     (alloc_pointer),
    .generator_pointer (generator_pointer),
    .lane_ready        (lane_ready),
    .lane_deep         (lane_deep),
    .round             (round),
    .phase             (phase),
    .step              (step),
    .last_position     (last_position),
    .scale             (scale),
    .value             (value),
    .column_valid      (column_valid),
    .column            (column)
  );

  decoder_idct u_idct (
    .clk          (clk),
    .rst_n        (reset_n),
    .advance      (advance),
    .column_valid (column_valid),
    .column       (column),
    .beat_valid   (beat_valid),
    .beat         (beat)
  );

  // ==========================================================================
  // Egress
  // ==========================================================================

  decoder_egress #(
    .SLICE_CYCLES (192 * ROUNDS)
  ) u_egress (
    .clk         (clk),
    .rst_n       (reset_n),
    .order_valid (order_valid),
    .order_fetch (order_fetch),
    .order_slot  (order_slot),
    .order_sof   (order_sof),
    .order_pop   (order_pop),
    .slot_ready  (slot_ready),
    .slot_grey   (slot_grey),
    .done        (egress_done),
    .done_slot   (egress_slot),
    .slice_sent  (slice_sent),
    .beat_valid  (beat_valid),
    .beat        (beat),
    .advance     (advance),
    .vout_data   (vout_data),
    .vout_valid  (vout_valid),
    .vout_sof    (vout_sof),
    .vout_ready  (vout_ready)
  );

  // ==========================================================================
  // Status
  // ==========================================================================

  decoder_monitor u_monitor (
    .clk           (clk),
    .rst_n         (reset_n),
    .overwritten   (overwritten),
    .overrun       (overrun_event),
    .retry         (retry_event),
    .latency_valid (latency_valid),
    .latency_bank  (latency_bank),
    .latency_value (latency_value),
    .latency_clear (lat_clear_q),
    .sts_overruns  (sts_overruns),
    .sts_retries   (sts_retries),
    .sts_latency   (sts_latency)
  );

endmodule
