// ============================================================================
// reg_block.sv : AXI4-Lite register block and clock domain transfers
// ============================================================================

module reg_block (
  input  logic               clk_axi,
  input  logic               axi_rst_n,
  input  logic               clk,
  input  logic               rst_n,
  input  logic               axi_phase,
  input  logic [11:0]        s_axi_awaddr,
  input  logic               s_axi_awvalid,
  output logic               s_axi_awready,
  input  logic [31:0]        s_axi_wdata,
  input  logic [3:0]         s_axi_wstrb,
  input  logic               s_axi_wvalid,
  output logic               s_axi_wready,
  output logic [1:0]         s_axi_bresp,
  output logic               s_axi_bvalid,
  input  logic               s_axi_bready,
  input  logic [11:0]        s_axi_araddr,
  input  logic               s_axi_arvalid,
  output logic               s_axi_arready,
  output logic [31:0]        s_axi_rdata,
  output logic [1:0]         s_axi_rresp,
  output logic               s_axi_rvalid,
  input  logic               s_axi_rready,
  output logic [3:0]         cfg_out_enable,
  output logic [6:0]         cfg_width,
  output logic [8:0]         cfg_height,
  output logic [23:0]        cfg_lost_time,
  output logic [23:0]        cfg_vblank_time,
  output logic [23:0]        cfg_tolerance,
  output logic [15:0]        cfg_win_enable,
  output logic [15:0][1:0]   cfg_win_input,
  output logic [15:0][5:0]   cfg_win_x0,
  output logic [15:0][5:0]   cfg_win_x1,
  output logic [15:0][5:0]   cfg_win_sx,
  output logic [15:0][8:0]   cfg_win_y0,
  output logic [15:0][8:0]   cfg_win_y1,
  output logic [3:0]         cfg_probe,
  output logic [1:0]         cfg_probe_bank,
  output logic               cfg_lat_clear,
  input  logic [3:0]         sts_stalled,
  input  logic [3:0]         sts_lost,
  input  logic [3:0]         sts_done,
  input  logic               sts_store_ready,
  input  logic [3:0]         sts_lanes,
  input  logic [3:0][15:0]   sts_overruns,
  input  logic [3:0][15:0]   sts_retries,
  input  logic [3:0][31:0]   sts_latency
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [31:0] ID_VALUE = 32'h46535331;

  localparam logic [9:0] WORD_ID        = 10'h000;
  localparam logic [9:0] WORD_PARAMS    = 10'h001;
  localparam logic [9:0] WORD_FRAME     = 10'h002;
  localparam logic [9:0] WORD_LOST      = 10'h003;
  localparam logic [9:0] WORD_VBLANK    = 10'h004;
  localparam logic [9:0] WORD_TOLERANCE = 10'h005;
  localparam logic [9:0] WORD_ENABLE    = 10'h006;
  localparam logic [9:0] WORD_PROBE     = 10'h007;
  localparam logic [9:0] WORD_CLEAR     = 10'h008;
  localparam logic [9:0] WORD_INPUTS    = 10'h009;
  localparam logic [9:0] WORD_STORE     = 10'h00A;

  localparam logic [7:0] GROUP_OVERRUNS = 8'h04;
  localparam logic [7:0] GROUP_RETRIES  = 8'h05;
  localparam logic [7:0] GROUP_LATENCY  = 8'h06;
  localparam logic [3:0] GROUP_WINDOWS  = 4'h1;

  localparam logic [6:0]  RESET_WIDTH     = 7'd60;
  localparam logic [8:0]  RESET_HEIGHT    = 9'd270;
  localparam logic [23:0] RESET_LOST      = 24'd172800;
  localparam logic [23:0] RESET_VBLANK    = 24'd960000;
  localparam logic [23:0] RESET_TOLERANCE = 24'd11520;

  // ==========================================================================
  // Reset stage and write channel
  // ==========================================================================

  logic        logic_rst_n;
  logic        aw_full;
  logic [9:0]  aw_word;
  logic        w_full;
  logic [24:0] w_data;
  logic [3:0]  w_strb;
  logic        b_pending;
  logic        write_now;
  logic        aw_full_next;
  logic        w_full_next;
  logic        b_pending_next;

  // The logic takes the reset one clk_axi edge after the handshake flops, so
  // the port stops accepting before the first edge at which the logic is in
  // reset and starts again at the first edge at which it is out.
  always_ff @(posedge clk_axi) begin
    logic_rst_n <= axi_rst_n;
  end

  assign s_axi_bresp = 2'b00;
  assign write_now   = aw_full & w_full;

  assign aw_full_next   = logic_rst_n & ((s_axi_awvalid & s_axi_awready) | (aw_full & ~write_now));
  assign w_full_next    = logic_rst_n & ((s_axi_wvalid & s_axi_wready) | (w_full & ~write_now));
  assign b_pending_next = logic_rst_n & (write_now | (b_pending & ~s_axi_bready));

  always_ff @(posedge clk_axi) begin
    aw_full   <= aw_full_next;
    w_full    <= w_full_next;
    b_pending <= b_pending_next;
  end

  // Handshake outputs straight from flops
  always_ff @(posedge clk_axi) begin
    if (!axi_rst_n) begin
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_bvalid  <= 1'b0;
    end else begin
      s_axi_awready <= ~aw_full_next & ~b_pending_next;
      s_axi_wready  <= ~w_full_next & ~b_pending_next;
      s_axi_bvalid  <= b_pending_next;
    end
  end

  always_ff @(posedge clk_axi) begin
    if (s_axi_awvalid & s_axi_awready) begin
      aw_word <= s_axi_awaddr[11:2];
    end
    if (s_axi_wvalid & s_axi_wready) begin
      w_data <= s_axi_wdata[24:0];
      w_strb <= s_axi_wstrb;
    end
  end

  // ==========================================================================
  // Configuration registers (clk_axi)
  // ==========================================================================

  logic [6:0]        frame_width;
  logic [8:0]        frame_height;
  logic [23:0]       lost_time;
  logic [23:0]       vblank_time;
  logic [23:0]       tolerance;
  logic [3:0]        out_enable;
  logic [15:0]       win_enable;
  logic [15:0][1:0]  win_input;
  logic [15:0][5:0]  win_x0;
  logic [15:0][5:0]  win_x1;
  logic [15:0][5:0]  win_sx;
  logic [15:0][8:0]  win_y0;
  logic [15:0][8:0]  win_y1;
  logic              probe_request;
  logic [1:0]        probe_decoder;
  logic [1:0]        probe_bank;
  logic              clear_request;
  logic [31:0]       frame_word;
  logic [31:0]       lost_word;
  logic [31:0]       vblank_word;
  logic [31:0]       tolerance_word;
  logic [31:0]       enable_word;
  logic [15:0][31:0] win_ctrl_word;
  logic [15:0][31:0] win_x_word;
  logic [15:0][31:0] win_y_word;
  logic              window_write;

  // Register words as read back
  assign frame_word     = {7'd0, frame_height, 9'd0, frame_width};
  assign lost_word      = {8'd0, lost_time};
  assign vblank_word    = {8'd0, vblank_time};
  assign tolerance_word = {8'd0, tolerance};
  assign enable_word    = {28'd0, out_enable};

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      win_ctrl_word[i] = {26'd0, win_input[i], 3'd0, win_enable[i]};
      win_x_word[i]    = {10'd0, win_sx[i], 2'd0, win_x1[i], 2'd0, win_x0[i]};
      win_y_word[i]    = {7'd0, win_y1[i], 7'd0, win_y0[i]};
    end
  end

  // Frame, times and enables
  always_ff @(posedge clk_axi) begin
    if (!logic_rst_n) begin
      frame_width  <= RESET_WIDTH;
      frame_height <= RESET_HEIGHT;
      lost_time    <= RESET_LOST;
      vblank_time  <= RESET_VBLANK;
      tolerance    <= RESET_TOLERANCE;
      out_enable   <= 4'd0;
    end else if (write_now) begin
      case (aw_word)
        WORD_FRAME: begin
          if (w_strb[0]) begin
            frame_width <= w_data[6:0];
          end
          if (w_strb[2]) begin
            frame_height[7:0] <= w_data[23:16];
          end
          if (w_strb[3]) begin
            frame_height[8] <= w_data[24];
          end
        end
        WORD_LOST: begin
          for (int i = 0; i < 3; i++) begin
            if (w_strb[i]) begin
              lost_time[8*i +: 8] <= w_data[8*i +: 8];
            end
          end
        end
        WORD_VBLANK: begin
          for (int i = 0; i < 3; i++) begin
            if (w_strb[i]) begin
              vblank_time[8*i +: 8] <= w_data[8*i +: 8];
            end
          end
        end
        WORD_TOLERANCE: begin
          for (int i = 0; i < 3; i++) begin
            if (w_strb[i]) begin
              tolerance[8*i +: 8] <= w_data[8*i +: 8];
            end
          end
        end
        WORD_ENABLE: begin
          if (w_strb[0]) begin
            out_enable <= w_data[3:0];
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Windows
  assign window_write = write_now & (aw_word[9:6] == GROUP_WINDOWS);

  for (genvar i = 0; i < 16; i++) begin : g_window

    logic selected;

    assign selected = window_write & (aw_word[5:2] == 4'(i));

    always_ff @(posedge clk_axi) begin
      if (!logic_rst_n) begin
        win_enable[i] <= 1'b0;
        win_input[i]  <= 2'd0;
        win_x0[i]     <= 6'd0;
        win_x1[i]     <= 6'd0;
        win_sx[i]     <= 6'd0;
        win_y0[i]     <= 9'd0;
        win_y1[i]     <= 9'd0;
      end else if (selected) begin
        case (aw_word[1:0])
          2'd0: begin
            if (w_strb[0]) begin
              win_enable[i] <= w_data[0];
              win_input[i]  <= w_data[5:4];
            end
          end
          2'd1: begin
            if (w_strb[0]) begin
              win_x0[i] <= w_data[5:0];
            end
            if (w_strb[1]) begin
              win_x1[i] <= w_data[13:8];
            end
            if (w_strb[2]) begin
              win_sx[i] <= w_data[21:16];
            end
          end
          2'd2: begin
            if (w_strb[0]) begin
              win_y0[i][7:0] <= w_data[7:0];
            end
            if (w_strb[1]) begin
              win_y0[i][8] <= w_data[8];
            end
            if (w_strb[2]) begin
              win_y1[i][7:0] <= w_data[23:16];
            end
            if (w_strb[3]) begin
              win_y1[i][8] <= w_data[24];
            end
          end
          default: begin
          end
        endcase
      end
    end

  end

  // Probe and latency clear, each high for one clk_axi cycle
  always_ff @(posedge clk_axi) begin
    if (!logic_rst_n) begin
      probe_request <= 1'b0;
      clear_request <= 1'b0;
      probe_decoder <= 2'd0;
      probe_bank    <= 2'd0;
    end else begin
      probe_request <= write_now & (aw_word == WORD_PROBE);
      clear_request <= write_now & (aw_word == WORD_CLEAR);
      if (write_now & (aw_word == WORD_PROBE)) begin
        probe_decoder <= w_data[1:0];
        probe_bank    <= w_data[5:4];
      end
    end
  end

  // ==========================================================================
  // Transfers to clk
  // ==========================================================================

  logic       probe_seen;
  logic       probe_taken;
  logic [1:0] probe_decoder_taken;
  logic       clear_seen;
  logic       clear_taken;

  // Configuration copies
  always_ff @(posedge clk) begin
    cfg_out_enable  <= out_enable;
    cfg_width       <= frame_width;
    cfg_height      <= frame_height;
    cfg_lost_time   <= lost_time;
    cfg_vblank_time <= vblank_time;
    cfg_tolerance   <= tolerance;
    cfg_win_enable  <= win_enable;
    cfg_win_input   <= win_input;
    cfg_win_x0      <= win_x0;
    cfg_win_x1      <= win_x1;
    cfg_win_sx      <= win_sx;
    cfg_win_y0      <= win_y0;
    cfg_win_y1      <= win_y1;
  end

  // A request lasts two clk cycles, so its first cycle makes the pulse
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_taken   <= 1'b0;
      probe_seen    <= 1'b0;
      clear_taken   <= 1'b0;
      clear_seen    <= 1'b0;
      cfg_probe     <= 4'd0;
      cfg_lat_clear <= 1'b0;
    end else begin
      probe_taken   <= probe_request;
      probe_seen    <= probe_taken;
      clear_taken   <= clear_request;
      clear_seen    <= clear_taken;
      cfg_probe     <= (probe_taken & ~probe_seen) ? (4'd1 << probe_decoder_taken) : 4'd0;
      cfg_lat_clear <= clear_taken & ~clear_seen;
    end
  end

  always_ff @(posedge clk) begin
    probe_decoder_taken <= probe_decoder;
    cfg_probe_bank      <= probe_bank;
  end

  // ==========================================================================
  // Status transfers to clk_axi
  // ==========================================================================

  logic [3:0]       status_stalled;
  logic [3:0]       status_lost;
  logic [3:0]       status_done;
  logic             status_store_ready;
  logic [3:0]       status_lanes;
  logic [3:0][15:0] status_overruns;
  logic [3:0][15:0] status_retries;
  logic [3:0][31:0] status_latency;
  logic [3:0]       axi_stalled;
  logic [3:0]       axi_lost;
  logic [3:0]       axi_done;
  logic             axi_store_ready;
  logic [3:0]       axi_lanes;
  logic [3:0][15:0] axi_overruns;
  logic [3:0][15:0] axi_retries;
  logic [3:0][31:0] axi_latency;

  // The clk status registers load only on the clk edges where clk_axi falls.
  // Their value then never changes at a clk_axi rising edge, so simulation and
  // silicon capture the same value there.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_stalled     <= 4'd0;
      status_lost        <= 4'd0;
      status_done        <= 4'd0;
      status_store_ready <= 1'b0;
      status_overruns    <= '0;
      status_retries     <= '0;
      status_latency     <= '0;
    end else if (axi_phase) begin
      status_stalled     <= sts_stalled;
      status_lost        <= sts_lost;
      status_done        <= sts_done;
      status_store_ready <= sts_store_ready;
      status_overruns    <= sts_overruns;
      status_retries     <= sts_retries;
      status_latency     <= sts_latency;
    end
  end

  // Lane count is a constant of the decoders
  always_ff @(posedge clk) begin
    if (axi_phase) begin
      status_lanes <= sts_lanes;
    end
  end

  always_ff @(posedge clk_axi) begin
    axi_stalled     <= status_stalled;
    axi_lost        <= status_lost;
    axi_done        <= status_done;
    axi_store_ready <= status_store_ready;
    axi_lanes       <= status_lanes;
    axi_overruns    <= status_overruns;
    axi_retries     <= status_retries;
    axi_latency     <= status_latency;
  end

  // ==========================================================================
  // Read channel
  // ==========================================================================

  logic        ar_full;
  logic [9:0]  ar_word;
  logic        r_pending;
  logic [31:0] read_value;
  logic        ar_full_next;
  logic        r_pending_next;

  assign s_axi_rresp = 2'b00;

  // The address is registered first and the register read a cycle later, so
  // a write performed in the cycle after its handshake is not yet seen by a
  // read accepted in the same cycle.
  assign ar_full_next   = logic_rst_n & s_axi_arvalid & s_axi_arready;
  assign r_pending_next = logic_rst_n & (ar_full | (r_pending & ~s_axi_rready));

  always_ff @(posedge clk_axi) begin
    ar_full   <= ar_full_next;
    r_pending <= r_pending_next;
  end

  always_ff @(posedge clk_axi) begin
    if (!axi_rst_n) begin
      s_axi_arready <= 1'b0;
      s_axi_rvalid  <= 1'b0;
    end else begin
      s_axi_arready <= ~ar_full_next & ~r_pending_next;
      s_axi_rvalid  <= r_pending_next;
    end
  end

  always_ff @(posedge clk_axi) begin
    if (s_axi_arvalid & s_axi_arready) begin
      ar_word <= s_axi_araddr[11:2];
    end
    if (ar_full) begin
      s_axi_rdata <= read_value;
    end
  end

  // Read select
  always_comb begin
    read_value = 32'd0;
    case (ar_word)
      WORD_ID:        read_value = ID_VALUE;
      WORD_PARAMS:    read_value = {28'd0, axi_lanes};
      WORD_FRAME:     read_value = frame_word;
      WORD_LOST:      read_value = lost_word;
      WORD_VBLANK:    read_value = vblank_word;
      WORD_TOLERANCE: read_value = tolerance_word;
      WORD_ENABLE:    read_value = enable_word;
      WORD_INPUTS:    read_value = {20'd0, axi_done, axi_lost, axi_stalled};
      WORD_STORE:     read_value = {31'd0, axi_store_ready};
      default:        read_value = 32'd0;
    endcase
    case (ar_word[9:2])
      GROUP_OVERRUNS: read_value = {16'd0, axi_overruns[ar_word[1:0]]};
      GROUP_RETRIES:  read_value = {16'd0, axi_retries[ar_word[1:0]]};
      GROUP_LATENCY:  read_value = axi_latency[ar_word[1:0]];
      default: begin
      end
    endcase
    if (ar_word[9:6] == GROUP_WINDOWS) begin
      case (ar_word[1:0])
        2'd0:    read_value = win_ctrl_word[ar_word[5:2]];
        2'd1:    read_value = win_x_word[ar_word[5:2]];
        2'd2:    read_value = win_y_word[ar_word[5:2]];
        default: read_value = 32'd0;
      endcase
    end
  end

endmodule
