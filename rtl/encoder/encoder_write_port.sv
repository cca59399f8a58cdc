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

  logic begin_slice;

  assign read_region  = slice_region;
  assign begin_slice  = (state == IDLE) & slice_valid & slice_ready;
  assign slice_accept = begin_slice;
  assign slice_taken  = begin_slice;

  always_ff @(posedge clk) begin
    if (begin_slice) begin
      scale    <= slice_scale;
      start    <= slice_start;
      length   <= slice_length;
      region   <= slice_region;
      stream   <= slice_stream;
      x        <= slice_x;
      y        <= slice_y;
      tag      <= slice_tag;
      row_end  <= slice_row_end;
      last_row <= slice_last_row;
    end
  end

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

  // Full words come from the slot buffer, the last partial word of a lane
  // from its tail register.
  logic [2:0] lane;
  logic [4:0] word;
  logic       tail_sent;
  logic [4:0] full_words;
  logic       has_tail;
  logic [3:0] base;

  assign full_words = 5'(length[lane] >> 8);
  assign has_tail   = length[lane][7:0] != 8'd0;
  assign base       = start[lane][11:8];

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

  always_ff @(posedge clk) begin
    if (begin_slice) begin
      lane      <= 3'd0;
      word      <= 5'd0;
      tail_sent <= 1'b0;
    end else if (state == WALK) begin
      if (issue && !issue_tail) begin
        word <= word + 5'd1;
      end
      if (issue_tail) begin
        tail_sent <= 1'b1;
      end
      if (lane_finished && lane != 3'd7) begin
        lane      <= lane + 3'd1;
        word      <= 5'd0;
        tail_sent <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Item pipeline: issue, SRAM, data, rotate, merge
  // ==========================================================================

  logic [4:1]      item_valid;
  logic [4:1]      item_end;
  logic [4:1][4:0] item_slot_word;
  logic [2:1]      item_tail;
  logic [2:1][2:0] item_lane;
  logic [3:1][7:0] item_offset;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      item_valid <= '0;
      item_end   <= '0;
    end else begin
      item_valid <= {item_valid[3:1], issue};
      item_end   <= {item_end[3:1], walk_done};
    end
  end

  always_ff @(posedge clk) begin
    item_tail      <= {item_tail[1], issue_tail};
    item_lane      <= {item_lane[1], lane};
    item_slot_word <= {item_slot_word[3:1], 5'(base) + word};
    item_offset    <= {item_offset[2:1], start[lane][7:0]};
  end

  // Read data arrives two cycles after the grant and is registered at once
  logic [WORD_BITS-1:0] data_q;

  assign tail_lane = item_lane[2];

  always_ff @(posedge clk) begin
    data_q <= item_tail[2] ? tail_word : read_data;
  end

  // Rotate into slot position and split at the offset
  logic [WORD_BITS-1:0] rotated;
  logic [WORD_BITS-1:0] offset_mask;
  logic [WORD_BITS-1:0] part_low;
  logic [WORD_BITS-1:0] part_high;

  assign rotated     = (data_q << item_offset[3]) | (data_q >> (9'd256 - {1'b0, item_offset[3]}));
  assign offset_mask = {WORD_BITS{1'b1}} << item_offset[3];

  always_ff @(posedge clk) begin
    part_low  <= rotated & offset_mask;
    part_high <= rotated & ~offset_mask;
  end

  // Merge into the current slot word and the one after it
  logic [4:0]           current;
  logic [WORD_BITS-1:0] low;
  logic [WORD_BITS-1:0] high;
  logic                 merge_emit;

  assign merge_emit = item_valid[4] & (item_slot_word[4] != current);

  always_ff @(posedge clk) begin
    if (begin_slice) begin
      current <= 5'd0;
      low     <= '0;
      high    <= '0;
    end else if (item_valid[4]) begin
      if (merge_emit) begin
        low     <= high | part_low;
        high    <= part_high;
        current <= current + 5'd1;
      end else begin
        low  <= low | part_low;
        high <= high | part_high;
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
          if (item_end[4]) begin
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
