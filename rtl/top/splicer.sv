// ============================================================================
// splicer.sv : frame-store splicer top level
// ============================================================================

module splicer (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         axi_rst_n,
  input  logic [79:0]  vin0_data,
  input  logic         vin0_valid,
  input  logic         vin0_sof,
  output logic         vin0_ready,
  input  logic [79:0]  vin1_data,
  input  logic         vin1_valid,
  input  logic         vin1_sof,
  output logic         vin1_ready,
  input  logic [79:0]  vin2_data,
  input  logic         vin2_valid,
  input  logic         vin2_sof,
  output logic         vin2_ready,
  input  logic [79:0]  vin3_data,
  input  logic         vin3_valid,
  input  logic         vin3_sof,
  output logic         vin3_ready,
  output logic [79:0]  vout0_data,
  output logic         vout0_valid,
  output logic         vout0_sof,
  input  logic         vout0_ready,
  output logic [79:0]  vout1_data,
  output logic         vout1_valid,
  output logic         vout1_sof,
  input  logic         vout1_ready,
  output logic [79:0]  vout2_data,
  output logic         vout2_valid,
  output logic         vout2_sof,
  input  logic         vout2_ready,
  output logic [79:0]  vout3_data,
  output logic         vout3_valid,
  output logic         vout3_sof,
  input  logic         vout3_ready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic         axi_phase,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [53:0]  scan_in,
  output logic [53:0]  scan_out
);

  logic              clk_axi;
  logic [5:0]        core_reset_n;
  logic              axi_reset_n;
  logic [3:0]        cfg_out_enable;
  logic [6:0]        cfg_width;
  logic [8:0]        cfg_height;
  logic [23:0]       cfg_lost_time;
  logic [23:0]       cfg_vblank_time;
  logic [23:0]       cfg_tolerance;
  logic [15:0]       cfg_win_enable;
  logic [15:0][1:0]  cfg_win_input;
  logic [15:0][5:0]  cfg_win_x0;
  logic [15:0][5:0]  cfg_win_x1;
  logic [15:0][5:0]  cfg_win_sx;
  logic [15:0][8:0]  cfg_win_y0;
  logic [15:0][8:0]  cfg_win_y1;
  logic [3:0]        cfg_probe;
  logic [1:0]        cfg_probe_bank;
  logic              cfg_lat_clear;
  logic              store_ready;
  logic              store_status_ready;
  logic [3:0][8:0]   in_index;
  logic [3:0][7:0]   in_tag;
  logic [3:0]        in_done;
  logic [3:0]        in_lost;
  logic              wr_valid;
  logic              wr_desc;
  logic [1:0]        wr_bank;
  logic [10:0]       wr_addr;
  logic [255:0]      wr_data;
  logic              wr_row_done;
  logic [1:0]        wr_row_input;
  logic [8:0]        wr_row_index;
  logic [7:0]        wr_row_tag;
  logic              wr_row_last;
  logic [6:0]        enc_cfg_width;
  logic [8:0]        enc_cfg_height;
  logic              enc_cfg_store_ready;
  logic [3:0]        enc_sts_stalled;
  logic [3:0]        stalled;
  logic [3:0]        rd_req_valid;
  logic [3:0]        rd_req_desc;
  logic [3:0][1:0]   rd_req_bank;
  logic [3:0][10:0]  rd_req_addr;
  logic [3:0]        rd_req_credit;
  logic [3:0]        rd_ret_valid;
  logic [3:0][255:0] rd_ret_data;
  logic [3:0]        dec_cfg_enable;
  logic [3:0][6:0]   dec_cfg_width;
  logic [3:0][8:0]   dec_cfg_height;
  logic [3:0]        dec_cfg_store_ready;
  logic [3:0][3:0]   dec_cfg_win_enable;
  logic [3:0][7:0]   dec_cfg_win_input;
  logic [3:0][23:0]  dec_cfg_win_x0;
  logic [3:0][23:0]  dec_cfg_win_x1;
  logic [3:0][23:0]  dec_cfg_win_sx;
  logic [3:0][35:0]  dec_cfg_win_y0;
  logic [3:0][35:0]  dec_cfg_win_y1;
  logic [3:0][35:0]  dec_cfg_in_index;
  logic [3:0][31:0]  dec_cfg_in_tag;
  logic [3:0][3:0]   dec_cfg_in_done;
  logic [3:0][3:0]   dec_cfg_in_lost;
  logic [3:0][23:0]  dec_cfg_tolerance;
  logic [3:0]        dec_cfg_probe;
  logic [3:0][1:0]   dec_cfg_probe_bank;
  logic [3:0]        dec_cfg_lat_clear;
  logic [3:0][15:0]  dec_sts_overruns;
  logic [3:0][15:0]  dec_sts_retries;
  logic [3:0][31:0]  dec_sts_latency;
  logic [3:0][3:0]   dec_sts_lanes;
  logic [3:0][15:0]  overruns;
  logic [3:0][15:0]  retries;
  logic [3:0][31:0]  latency;
  logic [3:0][3:0]   lanes;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  clock_reset u_clock_reset (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .axi_rst_n    (axi_rst_n),
    .test_mode    (test_mode),
    .clk_axi      (clk_axi),
    .axi_phase    (axi_phase),
    .core_reset_n (core_reset_n),
    .axi_reset_n  (axi_reset_n)
  );

  // The top's own chains are stitched in the flow
  assign scan_out[9:0] = 10'd0;

  // ==========================================================================
  // Register block
  // ==========================================================================

  reg_block u_reg_block (
    .clk_axi         (clk_axi),
    .axi_rst_n       (axi_reset_n),
    .clk             (clk),
    .rst_n           (core_reset_n[0]),
    .axi_phase       (axi_phase),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .cfg_out_enable  (cfg_out_enable),
    .cfg_width       (cfg_width),
    .cfg_height      (cfg_height),
    .cfg_lost_time   (cfg_lost_time),
    .cfg_vblank_time (cfg_vblank_time),
    .cfg_tolerance   (cfg_tolerance),
    .cfg_win_enable  (cfg_win_enable),
    .cfg_win_input   (cfg_win_input),
    .cfg_win_x0      (cfg_win_x0),
    .cfg_win_x1      (cfg_win_x1),
    .cfg_win_sx      (cfg_win_sx),
    .cfg_win_y0      (cfg_win_y0),
    .cfg_win_y1      (cfg_win_y1),
    .cfg_probe       (cfg_probe),
    .cfg_probe_bank  (cfg_probe_bank),
    .cfg_lat_clear   (cfg_lat_clear),
    .sts_stalled     (stalled),
    .sts_lost        (in_lost),
    .sts_done        (in_done),
    .sts_store_ready (store_status_ready),
    .sts_lanes       (lanes[0]),
    .sts_overruns    (overruns),
    .sts_retries     (retries),
    .sts_latency     (latency)
  );

  // ==========================================================================
  // Band store and input progress
  // ==========================================================================

  band_store u_band_store (
    .clk           (clk),
    .rst_n         (core_reset_n[0]),
    .wr_valid      (wr_valid),
    .wr_desc       (wr_desc),
    .wr_bank       (wr_bank),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .rd_req_valid  (rd_req_valid),
    .rd_req_desc   (rd_req_desc),
    .rd_req_bank   (rd_req_bank),
    .rd_req_addr   (rd_req_addr),
    .rd_req_credit (rd_req_credit),
    .rd_ret_valid  (rd_ret_valid),
    .rd_ret_data   (rd_ret_data),
    .store_ready   (store_ready),
    .status_ready  (store_status_ready)
  );

  input_progress u_progress (
    .clk          (clk),
    .rst_n        (core_reset_n[0]),
    .wr_row_done  (wr_row_done),
    .wr_row_input (wr_row_input),
    .wr_row_index (wr_row_index),
    .wr_row_tag   (wr_row_tag),
    .wr_row_last  (wr_row_last),
    .lost_time    (cfg_lost_time),
    .vblank_time  (cfg_vblank_time),
    .in_index     (in_index),
    .in_tag       (in_tag),
    .in_done      (in_done),
    .in_lost      (in_lost)
  );

  // ==========================================================================
  // Encoder
  // ==========================================================================

  encoder_link u_encoder_link (
    .clk             (clk),
    .width           (cfg_width),
    .height          (cfg_height),
    .store_ready     (store_ready),
    .cfg_width       (enc_cfg_width),
    .cfg_height      (enc_cfg_height),
    .cfg_store_ready (enc_cfg_store_ready),
    .sts_stalled     (enc_sts_stalled),
    .stalled         (stalled)
  );

  encoder u_encoder (
    .clk             (clk),
    .rst_n           (core_reset_n[1]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[21:10]),
    .scan_out        (scan_out[21:10]),
    .vin0_data       (vin0_data),
    .vin0_valid      (vin0_valid),
    .vin0_sof        (vin0_sof),
    .vin0_ready      (vin0_ready),
    .vin1_data       (vin1_data),
    .vin1_valid      (vin1_valid),
    .vin1_sof        (vin1_sof),
    .vin1_ready      (vin1_ready),
    .vin2_data       (vin2_data),
    .vin2_valid      (vin2_valid),
    .vin2_sof        (vin2_sof),
    .vin2_ready      (vin2_ready),
    .vin3_data       (vin3_data),
    .vin3_valid      (vin3_valid),
    .vin3_sof        (vin3_sof),
    .vin3_ready      (vin3_ready),
    .wr_valid        (wr_valid),
    .wr_desc         (wr_desc),
    .wr_bank         (wr_bank),
    .wr_addr         (wr_addr),
    .wr_data         (wr_data),
    .wr_row_done     (wr_row_done),
    .wr_row_input    (wr_row_input),
    .wr_row_index    (wr_row_index),
    .wr_row_tag      (wr_row_tag),
    .wr_row_last     (wr_row_last),
    .cfg_width       (enc_cfg_width),
    .cfg_height      (enc_cfg_height),
    .cfg_store_ready (enc_cfg_store_ready),
    .sts_stalled     (enc_sts_stalled)
  );

  // ==========================================================================
  // Decoders
  // ==========================================================================

  for (genvar d = 0; d < 4; d++) begin : g_link

    decoder_link u_link (
      .clk             (clk),
      .enable          (cfg_out_enable[d]),
      .width           (cfg_width),
      .height          (cfg_height),
      .store_ready     (store_ready),
      .win_enable      (cfg_win_enable[4*d +: 4]),
      .win_input       (cfg_win_input[4*d +: 4]),
      .win_x0          (cfg_win_x0[4*d +: 4]),
      .win_x1          (cfg_win_x1[4*d +: 4]),
      .win_sx          (cfg_win_sx[4*d +: 4]),
      .win_y0          (cfg_win_y0[4*d +: 4]),
      .win_y1          (cfg_win_y1[4*d +: 4]),
      .in_index        (in_index),
      .in_tag          (in_tag),
      .in_done         (in_done),
      .in_lost         (in_lost),
      .tolerance       (cfg_tolerance),
      .probe           (cfg_probe[d]),
      .probe_bank      (cfg_probe_bank),
      .lat_clear       (cfg_lat_clear),
      .cfg_enable      (dec_cfg_enable[d]),
      .cfg_width       (dec_cfg_width[d]),
      .cfg_height      (dec_cfg_height[d]),
      .cfg_store_ready (dec_cfg_store_ready[d]),
      .cfg_win_enable  (dec_cfg_win_enable[d]),
      .cfg_win_input   (dec_cfg_win_input[d]),
      .cfg_win_x0      (dec_cfg_win_x0[d]),
      .cfg_win_x1      (dec_cfg_win_x1[d]),
      .cfg_win_sx      (dec_cfg_win_sx[d]),
      .cfg_win_y0      (dec_cfg_win_y0[d]),
      .cfg_win_y1      (dec_cfg_win_y1[d]),
      .cfg_in_index    (dec_cfg_in_index[d]),
      .cfg_in_tag      (dec_cfg_in_tag[d]),
      .cfg_in_done     (dec_cfg_in_done[d]),
      .cfg_in_lost     (dec_cfg_in_lost[d]),
      .cfg_tolerance   (dec_cfg_tolerance[d]),
      .cfg_probe       (dec_cfg_probe[d]),
      .cfg_probe_bank  (dec_cfg_probe_bank[d]),
      .cfg_lat_clear   (dec_cfg_lat_clear[d]),
      .sts_overruns    (dec_sts_overruns[d]),
      .sts_retries     (dec_sts_retries[d]),
      .sts_latency     (dec_sts_latency[d]),
      .sts_lanes       (dec_sts_lanes[d]),
      .overruns        (overruns[d]),
      .retries         (retries[d]),
      .latency         (latency[d]),
      .lanes           (lanes[d])
    );

  end

  decoder u_decoder0 (
    .clk             (clk),
    .rst_n           (core_reset_n[2]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[29:22]),
    .scan_out        (scan_out[29:22]),
    .rd_req_valid    (rd_req_valid[0]),
    .rd_req_desc     (rd_req_desc[0]),
    .rd_req_bank     (rd_req_bank[0]),
    .rd_req_addr     (rd_req_addr[0]),
    .rd_req_credit   (rd_req_credit[0]),
    .rd_ret_valid    (rd_ret_valid[0]),
    .rd_ret_data     (rd_ret_data[0]),
    .vout_data       (vout0_data),
    .vout_valid      (vout0_valid),
    .vout_sof        (vout0_sof),
    .vout_ready      (vout0_ready),
    .cfg_enable      (dec_cfg_enable[0]),
    .cfg_width       (dec_cfg_width[0]),
    .cfg_height      (dec_cfg_height[0]),
    .cfg_store_ready (dec_cfg_store_ready[0]),
    .cfg_win_enable  (dec_cfg_win_enable[0]),
    .cfg_win_input   (dec_cfg_win_input[0]),
    .cfg_win_x0      (dec_cfg_win_x0[0]),
    .cfg_win_x1      (dec_cfg_win_x1[0]),
    .cfg_win_sx      (dec_cfg_win_sx[0]),
    .cfg_win_y0      (dec_cfg_win_y0[0]),
    .cfg_win_y1      (dec_cfg_win_y1[0]),
    .cfg_in_index    (dec_cfg_in_index[0]),
    .cfg_in_tag      (dec_cfg_in_tag[0]),
    .cfg_in_done     (dec_cfg_in_done[0]),
    .cfg_in_lost     (dec_cfg_in_lost[0]),
    .cfg_tolerance   (dec_cfg_tolerance[0]),
    .cfg_probe       (dec_cfg_probe[0]),
    .cfg_probe_bank  (dec_cfg_probe_bank[0]),
    .cfg_lat_clear   (dec_cfg_lat_clear[0]),
    .sts_overruns    (dec_sts_overruns[0]),
    .sts_retries     (dec_sts_retries[0]),
    .sts_latency     (dec_sts_latency[0]),
    .sts_lanes       (dec_sts_lanes[0])
  );

  decoder u_decoder1 (
    .clk             (clk),
    .rst_n           (core_reset_n[3]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[37:30]),
    .scan_out        (scan_out[37:30]),
    .rd_req_valid    (rd_req_valid[1]),
    .rd_req_desc     (rd_req_desc[1]),
    .rd_req_bank     (rd_req_bank[1]),
    .rd_req_addr     (rd_req_addr[1]),
    .rd_req_credit   (rd_req_credit[1]),
    .rd_ret_valid    (rd_ret_valid[1]),
    .rd_ret_data     (rd_ret_data[1]),
    .vout_data       (vout1_data),
    .vout_valid      (vout1_valid),
    .vout_sof        (vout1_sof),
    .vout_ready      (vout1_ready),
    .cfg_enable      (dec_cfg_enable[1]),
    .cfg_width       (dec_cfg_width[1]),
    .cfg_height      (dec_cfg_height[1]),
    .cfg_store_ready (dec_cfg_store_ready[1]),
    .cfg_win_enable  (dec_cfg_win_enable[1]),
    .cfg_win_input   (dec_cfg_win_input[1]),
    .cfg_win_x0      (dec_cfg_win_x0[1]),
    .cfg_win_x1      (dec_cfg_win_x1[1]),
    .cfg_win_sx      (dec_cfg_win_sx[1]),
    .cfg_win_y0      (dec_cfg_win_y0[1]),
    .cfg_win_y1      (dec_cfg_win_y1[1]),
    .cfg_in_index    (dec_cfg_in_index[1]),
    .cfg_in_tag      (dec_cfg_in_tag[1]),
    .cfg_in_done     (dec_cfg_in_done[1]),
    .cfg_in_lost     (dec_cfg_in_lost[1]),
    .cfg_tolerance   (dec_cfg_tolerance[1]),
    .cfg_probe       (dec_cfg_probe[1]),
    .cfg_probe_bank  (dec_cfg_probe_bank[1]),
    .cfg_lat_clear   (dec_cfg_lat_clear[1]),
    .sts_overruns    (dec_sts_overruns[1]),
    .sts_retries     (dec_sts_retries[1]),
    .sts_latency     (dec_sts_latency[1]),
    .sts_lanes       (dec_sts_lanes[1])
  );

  decoder u_decoder2 (
    .clk             (clk),
    .rst_n           (core_reset_n[4]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[45:38]),
    .scan_out        (scan_out[45:38]),
    .rd_req_valid    (rd_req_valid[2]),
    .rd_req_desc     (rd_req_desc[2]),
    .rd_req_bank     (rd_req_bank[2]),
    .rd_req_addr     (rd_req_addr[2]),
    .rd_req_credit   (rd_req_credit[2]),
    .rd_ret_valid    (rd_ret_valid[2]),
    .rd_ret_data     (rd_ret_data[2]),
    .vout_data       (vout2_data),
    .vout_valid      (vout2_valid),
    .vout_sof        (vout2_sof),
    .vout_ready      (vout2_ready),
    .cfg_enable      (dec_cfg_enable[2]),
    .cfg_width       (dec_cfg_width[2]),
    .cfg_height      (dec_cfg_height[2]),
    .cfg_store_ready (dec_cfg_store_ready[2]),
    .cfg_win_enable  (dec_cfg_win_enable[2]),
    .cfg_win_input   (dec_cfg_win_input[2]),
    .cfg_win_x0      (dec_cfg_win_x0[2]),
    .cfg_win_x1      (dec_cfg_win_x1[2]),
    .cfg_win_sx      (dec_cfg_win_sx[2]),
    .cfg_win_y0      (dec_cfg_win_y0[2]),
    .cfg_win_y1      (dec_cfg_win_y1[2]),
    .cfg_in_index    (dec_cfg_in_index[2]),
    .cfg_in_tag      (dec_cfg_in_tag[2]),
    .cfg_in_done     (dec_cfg_in_done[2]),
    .cfg_in_lost     (dec_cfg_in_lost[2]),
    .cfg_tolerance   (dec_cfg_tolerance[2]),
    .cfg_probe       (dec_cfg_probe[2]),
    .cfg_probe_bank  (dec_cfg_probe_bank[2]),
    .cfg_lat_clear   (dec_cfg_lat_clear[2]),
    .sts_overruns    (dec_sts_overruns[2]),
    .sts_retries     (dec_sts_retries[2]),
    .sts_latency     (dec_sts_latency[2]),
    .sts_lanes       (dec_sts_lanes[2])
  );

  decoder u_decoder3 (
    .clk             (clk),
    .rst_n           (core_reset_n[5]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[53:46]),
    .scan_out        (scan_out[53:46]),
    .rd_req_valid    (rd_req_valid[3]),
    .rd_req_desc     (rd_req_desc[3]),
    .rd_req_bank     (rd_req_bank[3]),
    .rd_req_addr     (rd_req_addr[3]),
    .rd_req_credit   (rd_req_credit[3]),
    .rd_ret_valid    (rd_ret_valid[3]),
    .rd_ret_data     (rd_ret_data[3]),
    .vout_data       (vout3_data),
    .vout_valid      (vout3_valid),
    .vout_sof        (vout3_sof),
    .vout_ready      (vout3_ready),
    .cfg_enable      (dec_cfg_enable[3]),
    .cfg_width       (dec_cfg_width[3]),
    .cfg_height      (dec_cfg_height[3]),
    .cfg_store_ready (dec_cfg_store_ready[3]),
    .cfg_win_enable  (dec_cfg_win_enable[3]),
    .cfg_win_input   (dec_cfg_win_input[3]),
    .cfg_win_x0      (dec_cfg_win_x0[3]),
    .cfg_win_x1      (dec_cfg_win_x1[3]),
    .cfg_win_sx      (dec_cfg_win_sx[3]),
    .cfg_win_y0      (dec_cfg_win_y0[3]),
    .cfg_win_y1      (dec_cfg_win_y1[3]),
    .cfg_in_index    (dec_cfg_in_index[3]),
    .cfg_in_tag      (dec_cfg_in_tag[3]),
    .cfg_in_done     (dec_cfg_in_done[3]),
    .cfg_in_lost     (dec_cfg_in_lost[3]),
    .cfg_tolerance   (dec_cfg_tolerance[3]),
    .cfg_probe       (dec_cfg_probe[3]),
    .cfg_probe_bank  (dec_cfg_probe_bank[3]),
    .cfg_lat_clear   (dec_cfg_lat_clear[3]),
    .sts_overruns    (dec_sts_overruns[3]),
    .sts_retries     (dec_sts_retries[3]),
    .sts_latency     (dec_sts_latency[3]),
    .sts_lanes       (dec_sts_lanes[3])
  );

endmodule
