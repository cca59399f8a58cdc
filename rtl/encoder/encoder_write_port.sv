// ============================================================================
// encoder_write_port.sv : slot words and descriptors to the band store
// ============================================================================

module encoder_write_port
  import splicer_pkg::*;
#(
  parameter int SUM_BITS = 13
) (
  input  logic                          clk,
  input  logic                          reset_n,

  input  logic                          slice_valid,
  output logic                          slice_accept,
  input  logic [SCALE_BITS-1:0]         slice_scale,
  input  logic [7:0][SUM_BITS-1:0]      slice_start,
  input  logic [7:0][SUM_BITS-1:0]      slice_length,
  input  logic [1:0]                    slice_region,
  input  logic [1:0]                    slice_stream,
  input  logic [X_BITS-1:0]             slice_x,
  input  logic [ROW_BITS-1:0]           slice_y,
  input  logic [TAG_BITS-1:0]           slice_tag,
  input  logic                          slice_row_end,
  input  logic                          slice_last_row,

  output logic [1:0]                    read_region,
  input  logic                          slice_ready,
  output logic                          slice_taken,
  output logic                          read_request,
  output logic [5:0]                    read_address,
  input  logic                          read_grant,
  input  logic [WORD_BITS-1:0]          read_data,
  output logic [2:0]                    tail_lane,
  input  logic [WORD_BITS-1:0]          tail_word,

  output logic                          wr_valid,
  output logic                          wr_desc,
  output logic [1:0]                    wr_bank,
  output logic [BANK_ADDR_BITS-1:0]     wr_addr,
  output logic [WORD_BITS-1:0]          wr_data,
  output logic                          wr_row_done,
  output logic [1:0]                    wr_row_input,
  output logic [ROW_BITS-1:0]           wr_row_index,
  output logic [TAG_BITS-1:0]           wr_row_tag,
  output logic                          wr_row_last
);

  typedef enum logic [2:0] {
    IDLE,
    WALK,
    DRAIN,
    FLUSH,
    CLOSE,
    ROW
  } state_t;

  state_t state;

  // ==========================================================================
  // Slice parameters
  // ==========================================================================

  // The coder holds the parameters of a finished slice until the next one
  // finishes, which is long after this port is done with them.
  logic [SCALE_BITS-1:0]      scale;
  logic [7:0][SUM_BITS-1:0]   start;
  logic [7:0][SUM_BITS-1:0]   length;
  logic [1:0]                 region;
  logic [1:0]                 stream;
  logic [X_BITS-1:0]          x;
  logic [ROW_BITS-1:0]        y;
  logic [TAG_BITS-1:0]        tag;
  logic                       row_end;
  logic                       last_row;

  assign scale    = slice_scale;
  assign start    = slice_start;
  assign length   = slice_length;
  assign region   = slice_region;
  assign stream   = slice_stream;
  assign x        = slice_x;
  assign y        = slice_y;
  assign tag      = slice_tag;
  assign row_end  = slice_row_end;
  assign last_row = slice_last_row;

  // Word counts of every lane, registered from the slice parameters. They
  // follow a new slice one cycle late, so the walk waits for that cycle.
  logic [7:0][4:0] lane_words;
  logic [7:0]      lane_tail;
  logic            params_settled;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      logic [SUM_BITS-1:0] bits;
      bits          = length[s] + SUM_BITS'(start[s][4:0]);
      lane_words[s] <= 5'(bits >> 8);
      lane_tail[s]  <= bits[7:0] != 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      params_settled <= 1'b0;
    end else begin
      params_settled <= slice_valid;
    end
  end

  logic begin_slice;

  assign read_region  = slice_region;
  assign begin_slice  = (state == IDLE) & slice_valid & params_settled & slice_ready;
  assign slice_accept = (state == ROW);
  assign slice_taken  = begin_slice;

  function automatic logic [DESC_BITS-1:0] make_descriptor(
    input logic                      valid,
    input logic [TAG_BITS-1:0]       tag_value,
    input logic [SCALE_BITS-1:0]     scale_value,
    input logic [7:0][SUM_BITS-1:0]  start_value
  );
    make_descriptor                                 = '0;
    make_descriptor[DESC_VALID]                     = valid;
    make_descriptor[DESC_TAG_LSB +: TAG_BITS]       = tag_value;
    make_descriptor[DESC_SCALE_LSB +: SCALE_BITS]   = scale_value;
    for (int s = 1; s < 8; s++) begin
      make_descriptor[DESC_START_LSB + START_BITS*(s-1) +: START_BITS] = start_value[s][START_BITS-1:0];
    end
  endfunction

  logic [SLOT_INDEX_BITS-1:0] slot_index;

  assign slot_index = {stream, tag[0], x[5:2]};

  // ==========================================================================
  // Walk over the lane words
  // ==========================================================================

  // Lane words start at the 32-bit boundary below the lane start. Full
  // words come from the slot buffer, the last partial word of a lane from
  // its tail register. The figures of a lane are registered as the walk
  // enters it. The lane index follows the state alone, so the slice
  // handshake only enables these registers.
  logic [2:0] lane;
  logic [4:0] word;
  logic       tail_sent;
  logic [4:0] full_words;
  logic       has_tail;
  logic [3:0] base;
  logic [2:0] unit_shift;

  logic [2:0] next_lane;

  assign next_lane = (state == WALK) ? lane + 3'd1 : 3'd0;

  logic issue;
  logic issue_tail;
  logic lane_finished;
  logic walk_done;

  assign lane_finished = (word >= full_words) & (~has_tail | tail_sent);

  always_comb begin
    read_request = 1'b0;
    issue        = 1'b0;
    issue_tail   = 1'b0;
    walk_done    = 1'b0;
    if (state == WALK) begin
      if (word < full_words) begin
        read_request = 1'b1;
        issue        = read_grant;
      end else if (has_tail && !tail_sent) begin
        issue      = 1'b1;
        issue_tail = 1'b1;
      end else if (lane == 3'd7) begin
        walk_done = 1'b1;
      end
    end
  end

  assign read_address = {region, base + word[3:0]};

  logic enter_lane;

  assign enter_lane = begin_slice | ((state == WALK) & lane_finished & (lane != 3'd7));

  always_ff @(posedge clk) begin
    if (enter_lane) begin
      lane       <= next_lane;
      word       <= 5'd0;
      tail_sent  <= 1'b0;
      full_words <= lane_words[next_lane];
      has_tail   <= lane_tail[next_lane];
      base       <= start[next_lane][11:8];
      unit_shift <= start[next_lane][7:5];
    end else if (state == WALK) begin
      if (issue && !issue_tail) begin
        word <= word + 5'd1;
      end
      if (issue_tail) begin
        tail_sent <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Item pipeline: issue, SRAM, data, rotate, merge
  // ==========================================================================

  logic [3:1]      item_valid;
  logic [3:1]      item_end;
  logic [3:1][4:0] item_slot_word;
  logic [2:1]      item_tail;
  logic [2:1][2:0] item_lane;
  logic [2:1][2:0] item_offset;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      item_valid <= '0;
      item_end   <= '0;
    end else begin
      item_valid <= {item_valid[2:1], issue};
      item_end   <= {item_end[2:1], walk_done};
    end
  end

  always_ff @(posedge clk) begin
    item_tail      <= {item_tail[1], issue_tail};
    item_lane      <= {item_lane[1], lane};
    item_slot_word <= {item_slot_word[2:1], 5'(base) + word};
    item_offset    <= {item_offset[1], unit_shift};
  end

  // Read data arrives two cycles after the grant and is registered at once
  logic [WORD_BITS-1:0] data_q;
  logic [2:0]           offset_q;

  assign tail_lane = item_lane[2];

  always_ff @(posedge clk) begin
    data_q   <= item_tail[2] ? tail_word : read_data;
    offset_q <= item_offset[2];
  end

  // Shift into slot position: the low half goes to the current slot word
  // and the high half to the next one.
  logic [2*WORD_BITS-1:0] shifted;

  always_comb begin
    shifted = {{WORD_BITS{1'b0}}, data_q};
    for (int b = 0; b < 3; b++) begin
      if (offset_q[b]) begin
        shifted = shifted << (32 << b);
      end
    end
  end

  logic [4:0]           current;
  logic [WORD_BITS-1:0] low;
  logic [WORD_BITS-1:0] high;
  logic                 merge_emit;

  assign merge_emit = item_valid[3] & (item_slot_word[3] != current);

  always_ff @(posedge clk) begin
    if (begin_slice) begin
      current <= 5'd0;
      low     <= '0;
      high    <= '0;
    end else if (item_valid[3]) begin
      if (merge_emit) begin
        low     <= high | shifted[WORD_BITS-1:0];
        high    <= shifted[2*WORD_BITS-1:WORD_BITS];
        current <= current + 5'd1;
      end else begin
        low  <= low | shifted[WORD_BITS-1:0];
        high <= high | shifted[2*WORD_BITS-1:WORD_BITS];
      end
    end else if (state == FLUSH) begin
      low     <= high;
      high    <= '0;
      current <= current + 5'd1;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (begin_slice) begin
            state <= WALK;
          end
        end
        WALK: begin
          if (walk_done) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (item_end[3]) begin
            state <= FLUSH;
          end
        end
        FLUSH: begin
          if (current == 5'(WORDS_PER_SLOT - 1)) begin
            state <= CLOSE;
          end
        end
        CLOSE: begin
          state <= ROW;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Band store write register
  // ==========================================================================

  logic write_desc_open;
  logic write_payload;
  logic write_desc_close;

  assign write_desc_open  = begin_slice;
  assign write_payload    = merge_emit | (state == FLUSH);
  assign write_desc_close = state == CLOSE;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wr_valid    <= 1'b0;
      wr_row_done <= 1'b0;
    end else begin
      wr_valid    <= write_desc_open | write_payload | write_desc_close;
      wr_row_done <= (state == ROW) & row_end;
    end
  end

  always_ff @(posedge clk) begin
    if (write_desc_open) begin
      wr_desc <= 1'b1;
      wr_bank <= slice_x[1:0];
      wr_addr <= {4'd0, slice_stream, slice_tag[0], slice_x[5:2]};
      wr_data <= {128'd0, make_descriptor(1'b0, slice_tag, slice_scale, slice_start)};
    end else if (write_payload) begin
      wr_desc <= 1'b0;
      wr_bank <= x[1:0];
      wr_addr <= {slot_index, current[3:0]};
      wr_data <= low;
    end else if (write_desc_close) begin
      wr_desc <= 1'b1;
      wr_bank <= x[1:0];
      wr_addr <= {4'd0, slot_index};
      wr_data <= {128'd0, make_descriptor(1'b1, tag, scale, start)};
    end
    wr_row_input <= stream;
    wr_row_index <= y;
    wr_row_tag   <= tag;
    wr_row_last  <= last_row;
  end

endmodule
