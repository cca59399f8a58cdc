// ============================================================================
// splicer_tb_pkg.sv : shared state and checks of the splicer testbench
// ============================================================================

package splicer_tb_pkg;

  // ==========================================================================
  // Format
  // ==========================================================================

  localparam int INPUTS      = 4;
  localparam int OUTPUTS     = 4;
  localparam int WINDOWS     = 4;
  localparam int BANKS       = 4;
  localparam int BEATS       = 192;
  localparam int MAX_SLICES  = 128;
  localparam int MAX_BEATS   = MAX_SLICES * BEATS;
  localparam int MAX_SENT    = 1024;
  localparam int MAX_ROWS    = MAX_SENT;
  localparam int MAX_OUTPUT  = 4 * MAX_BEATS;

  localparam logic [79:0] GREY_BEAT = {8{10'd512}};

  // Encoder rules
  localparam int STALL_CYCLES   = 256;
  localparam int STALL_MARGIN   = 6;
  localparam int EARLY_BEATS    = 2;
  localparam int EARLY_RESUME   = 2;
  localparam int SCALE_RESET    = 16;
  localparam int MAX_PAUSES     = 8;

  // Output rows may trail the rows sent by up to this many cycles of encoder latency
  localparam int LAG_MARGIN     = 1024;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_PARAMS      = 12'h004;
  localparam logic [11:0] REG_FRAME       = 12'h008;
  localparam logic [11:0] REG_LOST_TIME   = 12'h00C;
  localparam logic [11:0] REG_VBLANK_TIME = 12'h010;
  localparam logic [11:0] REG_TOLERANCE   = 12'h014;
  localparam logic [11:0] REG_OUT_ENABLE  = 12'h018;
  localparam logic [11:0] REG_PROBE       = 12'h01C;
  localparam logic [11:0] REG_LAT_CLEAR   = 12'h020;
  localparam logic [11:0] REG_IN_STATUS   = 12'h024;
  localparam logic [11:0] REG_STORE       = 12'h028;
  localparam logic [11:0] REG_OVERRUNS    = 12'h040;
  localparam logic [11:0] REG_RETRIES     = 12'h050;
  localparam logic [11:0] REG_LATENCY     = 12'h060;
  localparam logic [11:0] REG_WINDOW      = 12'h100;

  localparam logic [31:0] ID_VALUE         = 32'h4653_5331;
  localparam logic [31:0] FRAME_RESET      = 32'h010E_003C;
  localparam logic [31:0] LOST_RESET       = 32'd172800;
  localparam logic [31:0] VBLANK_RESET     = 32'd960000;
  localparam logic [31:0] TOLERANCE_RESET  = 32'd11520;

  function automatic logic [11:0] window_address(int output_index, int window, int field);
    return REG_WINDOW + 12'(64 * output_index + 16 * window + 4 * field);
  endfunction

  // ==========================================================================
  // Run status
  // ==========================================================================

  longint cycle        = 0;
  int     error_count  = 0;
  string  first_error  = "";
  bit     core_reset   = 1'b1;
  bit     axi_reset    = 1'b0;
  longint core_release = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count == 1) begin
      first_error = message;
    end
    if (error_count <= 24) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic void note(string message);
    $display("note cycle %0d: %s", cycle, message);
  endfunction

  // ==========================================================================
  // Vector sets
  // ==========================================================================

  // Streams are the vin/dec/scale files of one set, one per input file
  int          set_width   = 0;
  int          set_height  = 0;
  int          set_frames  = 0;
  int          stream_slices [INPUTS];
  logic [83:0] stream_beat    [INPUTS][MAX_BEATS];
  logic [79:0] stream_decoded [INPUTS][MAX_BEATS];
  logic [4:0]  stream_scale   [INPUTS][MAX_SLICES];

  // Source pauses of the stall set: held beat, cycles, and a skip to the next frame
  int          pause_count  [INPUTS];
  int          pause_beat   [INPUTS][MAX_PAUSES];
  int          pause_cycles [INPUTS][MAX_PAUSES];
  bit          pause_skip   [INPUTS][MAX_PAUSES];
  int          stream_fill  [INPUTS][MAX_SLICES];

  int          vout_length [OUTPUTS];
  logic [83:0] vout_beat   [OUTPUTS][MAX_OUTPUT];

  int          set_register_count = 0;
  logic [11:0] set_register_address [256];
  logic [31:0] set_register_data    [256];

  function automatic int model_scale_before(int stream, int slice);
    if (slice == 0) begin
      return SCALE_RESET;
    end
    return int'(stream_scale[stream][slice - 1]);
  endfunction

  // ==========================================================================
  // Register mirror
  // ==========================================================================

  typedef struct packed {
    logic       enable;
    logic [1:0] source;
    logic [5:0] x0;
    logic [5:0] x1;
    logic [5:0] sx;
    logic [8:0] y0;
    logic [8:0] y1;
  } window_t;

  window_t    window_register [OUTPUTS][WINDOWS];
  int         frame_width     = 60;
  int         frame_height    = 270;
  logic [3:0] output_enable   = 4'h0;
  longint     config_written  = 0;

  function automatic void mirror_reset();
    for (int o = 0; o < OUTPUTS; o++) begin
      for (int w = 0; w < WINDOWS; w++) begin
        window_register[o][w] = '0;
      end
    end
    frame_width    = 60;
    frame_height   = 270;
    output_enable  = 4'h0;
    config_written = cycle;
  endfunction

  function automatic void mirror_write(logic [11:0] address, logic [31:0] data);
    int o;
    int w;
    if (address == REG_FRAME) begin
      frame_width    = int'(data[6:0]);
      frame_height   = int'(data[24:16]);
      config_written = cycle;
    end else if (address == REG_OUT_ENABLE) begin
      output_enable  = data[3:0];
      config_written = cycle;
    end else if (address >= REG_WINDOW && address < REG_WINDOW + 12'h100) begin
      o = int'(address[7:6]);
      w = int'(address[5:4]);
      case (address[3:2])
        2'd0: begin
          window_register[o][w].enable = data[0];
          window_register[o][w].source = data[5:4];
        end
        2'd1: begin
          window_register[o][w].x0 = data[5:0];
          window_register[o][w].x1 = data[13:8];
          window_register[o][w].sx = data[21:16];
        end
        2'd2: begin
          window_register[o][w].y0 = data[8:0];
          window_register[o][w].y1 = data[24:16];
        end
        default: ;
      endcase
      config_written = cycle;
    end
  endfunction

  // ==========================================================================
  // Sources
  // ==========================================================================

  // Set by the test at the negative edge, read by the source at the positive edge
  bit     source_play       [INPUTS];
  int     source_stream     [INPUTS];
  int     source_position   [INPUTS];
  int     source_remaining  [INPUTS];
  int     source_junk       [INPUTS];
  int     source_jump_from  [INPUTS];
  int     source_jump_to    [INPUTS];
  bit     source_sof_next   [INPUTS];
  int     source_frame_left [INPUTS];
  bit     source_loop       [INPUTS];
  bit     source_pauses     [INPUTS];
  int     source_row_gap    [INPUTS];
  int     source_next_pause [INPUTS];
  longint taken_after_reset [INPUTS];

  // What the encoder holds of each input, as the bench expects it
  int          encoder_beat       [INPUTS];
  logic [79:0] encoder_samples    [INPUTS][BEATS];
  int          encoder_start      [INPUTS];
  bit          encoder_aligned    [INPUTS];
  int          encoder_discard    [INPUTS];
  bit          encoder_wait_sof   [INPUTS];
  int          encoder_x          [INPUTS];
  int          encoder_y          [INPUTS];
  int          encoder_width      [INPUTS];
  int          encoder_height     [INPUTS];
  int          encoder_scale      [INPUTS];
  int          encoder_idle       [INPUTS];
  longint      encoder_first      [INPUTS];
  int          encoder_fills      [INPUTS];
  int          encoder_stream     [INPUTS];

  // Slices open after their last ready, seen at the falling edge, the
  // cycle at which each input's last such slice ended, and slices started
  // by a sof beat after the last ready of the slice before
  bit          encoder_passed     [INPUTS];
  bit          encoder_waiting    [INPUTS];
  longint      encoder_closed     [INPUTS];
  bit          encoder_late_sof   [INPUTS];
  int          encoder_late_next  [INPUTS];
  bit          encoder_late_held  [INPUTS];

  // Slices and rows completed since the last core reset
  int          sent_slices     [INPUTS];
  logic [79:0] sent_decoded    [INPUTS][MAX_SENT * BEATS];
  int          rows_sent       [INPUTS];
  int          row_first_slice [INPUTS][MAX_ROWS];
  int          row_width       [INPUTS][MAX_ROWS];
  int          row_index       [INPUTS][MAX_ROWS];
  longint      row_sent        [INPUTS][MAX_ROWS];

  // Figures
  int          enc_slice_cycles = 0;
  int          enc_slice_span   = 0;
  longint      ingress_start    = -1;
  bit          ingress_paced    = 1'b0;
  int          dec_slice_cycles = 0;
  int          slice_limit      = 0;
  longint      ingress_first    = 0;
  longint      ingress_last     = 0;
  int          ingress_slices   = 0;

  function automatic void input_reset(int i);
    encoder_beat[i]     = 0;
    encoder_discard[i]  = 0;
    encoder_wait_sof[i] = 1'b1;
    encoder_x[i]        = 0;
    encoder_y[i]        = 0;
    encoder_scale[i]    = SCALE_RESET;
    encoder_idle[i]     = 0;
    encoder_passed[i]   = 1'b0;
    encoder_waiting[i]  = 1'b0;
    encoder_closed[i]   = -1;
    encoder_late_sof[i] = 1'b0;
    encoder_late_held[i] = 1'b0;
    encoder_aligned[i]  = 1'b0;
    sent_slices[i]      = 0;
    rows_sent[i]        = 0;
  endfunction

  // Rows of input i whose last beat went in before the given cycle
  function automatic int rows_before(int i, longint when);
    int count;
    count = rows_sent[i];
    while (count > 0 && row_sent[i][count - 1] >= when) begin
      count--;
    end
    return count;
  endfunction

  // ==========================================================================
  // Output scoreboard controls
  // ==========================================================================

  // grey_allowed: a window of that input may show mid-grey for a row it completed
  // input_live: the input completes every row well within the tolerance
  // resync_allowed: the output may move to another completed instance of the row
  bit     grey_allowed   [OUTPUTS][INPUTS];
  bit     input_live     [INPUTS];
  bit     resync_allowed [OUTPUTS];
  bit     lag_check      [OUTPUTS];
  bit     vout_check     [OUTPUTS];
  int     output_rows    [OUTPUTS];
  int     output_frames  [OUTPUTS];
  int     output_grey    [OUTPUTS];
  int     output_resyncs [OUTPUTS];
  longint output_last    [OUTPUTS];
  longint latency_max    [OUTPUTS];
  longint latency_from   = 0;
  int     output_beats   [OUTPUTS];
  int     sink_row       [OUTPUTS];
  int     sink_column    [OUTPUTS];
  bit     sink_in_frame  [OUTPUTS];
  longint row_gap_limit  = 0;
  bit     config_timing  = 1'b1;
  bit     debug          = 1'b0;

  // Size of an output's next frame when its decoder took the size before a
  // FRAME write that the mirror already holds, given by the run
  int     held_width     [OUTPUTS];
  int     held_height    [OUTPUTS];

  function automatic void scoreboard_strict();
    for (int o = 0; o < OUTPUTS; o++) begin
      for (int i = 0; i < INPUTS; i++) begin
        grey_allowed[o][i] = 1'b0;
      end
      resync_allowed[o] = 1'b0;
      lag_check[o]      = 1'b1;
      held_width[o]     = 0;
      held_height[o]    = 0;
    end
  endfunction

endpackage
