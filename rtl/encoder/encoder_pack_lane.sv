// ============================================================================
// encoder_pack_lane.sv : bit packing of one substream into words
// ============================================================================

module encoder_pack_lane
  import splicer_pkg::*;
#(
  parameter int CODE_BITS = 40
) (
  input  logic                    clk,
  input  logic                    reset_n,

  input  logic [CODE_BITS-1:0]    code,
  input  logic [5:0]              code_length,
  input  logic                    valid,
  input  logic                    first,
  input  logic                    last,
  input  logic                    next_first,

  input  logic [4:0]              pad,
  input  logic [3:0]              word_base,
  input  logic [1:0]              region,

  output logic                    full_valid,
  output logic [WORD_BITS-1:0]    full_word,
  output logic [5:0]              full_address,
  input  logic                    full_grant,

  output logic [WORD_BITS-1:0]    tail_word,
  output logic                    tail_end
);

  localparam int UNIT_BITS = 64;
  localparam int ACC_BITS  = UNIT_BITS + CODE_BITS;

  // ==========================================================================
  // Bit accumulator
  // ==========================================================================

  // Bits are kept in slot order: the first bit of a code sits at the lowest
  // position. Codes arrive left aligned, so reversing the wires brings the
  // first bit to bit 0.
  logic [CODE_BITS-1:0] aligned;

  for (genvar b = 0; b < CODE_BITS; b++) begin : g_reverse
    assign aligned[b] = code[CODE_BITS-1-b];
  end

  // A slice starts with pad zero bits, which aligns its words to 32 bits of
  // the slot and leaves the write port a shift by whole units. The insert
  // position and the clear of the old bits are prepared a cycle ahead, from
  // the first flag of the next code, so that the shift starts from a flop.
  logic [UNIT_BITS-1:0] accumulator;
  logic [6:0]           fill;
  logic                 clear;
  logic                 flush_pending;

  logic                 last_now;
  logic [ACC_BITS-1:0]  merged;
  logic [6:0]           new_fill;
  logic                 emit;
  logic                 end_now;
  logic                 flush_next;
  logic [6:0]           fill_next;
  logic                 clear_next;

  assign last_now  = valid & last;
  assign new_fill  = fill + (valid ? {1'b0, code_length} : 7'd0);
  assign merged    = (clear ? '0 : ACC_BITS'(accumulator)) | (valid ? ACC_BITS'(aligned) << fill : '0);
  assign emit      = new_fill >= 7'(UNIT_BITS);
  assign end_now   = last_now & (new_fill <= 7'(UNIT_BITS));
  assign flush_next = last_now & ~end_now;

  always_comb begin
    if (next_first) begin
      fill_next  = {2'd0, pad};
      clear_next = 1'b1;
    end else if (flush_next || end_now) begin
      fill_next  = 7'd0;
      clear_next = 1'b1;
    end else begin
      fill_next  = emit ? new_fill - 7'(UNIT_BITS) : new_fill;
      clear_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill          <= 7'd0;
      clear         <= 1'b1;
      flush_pending <= 1'b0;
    end else begin
      fill          <= fill_next;
      clear         <= clear_next;
      flush_pending <= flush_next;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      accumulator <= UNIT_BITS'(merged[ACC_BITS-1:UNIT_BITS]);
    end else begin
      accumulator <= merged[UNIT_BITS-1:0];
    end
  end

  // ==========================================================================
  // Unit register
  // ==========================================================================

  // A slice ends either with the last code or, when the last code leaves
  // more than one unit, with a flush in the next cycle. In a flush cycle the
  // first code of the next slice may already fill a unit, so the final unit
  // and a body unit travel side by side.
  logic                 body_valid;
  logic [UNIT_BITS-1:0] body_unit;
  logic                 tail_event;
  logic                 tail_valid;
  logic                 tail_full;
  logic [UNIT_BITS-1:0] tail_unit;
  logic                 slice_start;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      body_valid  <= 1'b0;
      tail_event  <= 1'b0;
      slice_start <= 1'b0;
    end else begin
      body_valid  <= emit & ~end_now;
      tail_event  <= flush_pending | end_now;
      slice_start <= valid & first;
    end
  end

  always_ff @(posedge clk) begin
    body_unit  <= merged[UNIT_BITS-1:0];
    tail_valid <= flush_pending | (new_fill != 7'd0);
    tail_full  <= ~flush_pending & (new_fill == 7'(UNIT_BITS));
    tail_unit  <= flush_pending ? accumulator : merged[UNIT_BITS-1:0];
  end

  // ==========================================================================
  // Units into words
  // ==========================================================================

  logic [2:0][UNIT_BITS-1:0] word_low;
  logic [1:0]                unit_position;
  logic [3:0]                word_index;
  logic [1:0]                word_region;

  // A final unit that closes a whole word is a full word, not a tail
  logic                 final_full;
  logic                 tail_unit_valid;
  logic [1:0]           body_position;
  logic                 complete;
  logic                 body_complete;

  assign final_full      = tail_event & tail_valid & tail_full & (unit_position == 2'd3);
  assign tail_unit_valid = tail_event & tail_valid & ~final_full;
  assign body_position   = tail_event ? 2'd0 : unit_position;
  assign body_complete   = body_valid & (body_position == 2'd3);
  assign complete        = body_complete | final_full;

  logic [3:0][UNIT_BITS-1:0] tail_next;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      if (tail_unit_valid && unit_position == 2'(k)) begin
        tail_next[k] = tail_unit;
      end else if (2'(k) < unit_position) begin
        tail_next[k] = word_low[k];
      end else begin
        tail_next[k] = '0;
      end
    end
    tail_next[3] = (tail_unit_valid && unit_position == 2'd3) ? tail_unit : '0;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      unit_position <= 2'd0;
      word_index    <= 4'd0;
      word_region   <= 2'd0;
      full_valid    <= 1'b0;
      tail_end      <= 1'b0;
    end else begin
      tail_end <= tail_event;
      if (complete) begin
        full_valid <= 1'b1;
      end else if (full_grant) begin
        full_valid <= 1'b0;
      end
      if (body_valid) begin
        unit_position <= body_position + 2'd1;
      end else if (tail_event) begin
        unit_position <= 2'd0;
      end
      if (slice_start) begin
        word_index  <= word_base;
        word_region <= region;
      end else if (complete) begin
        word_index <= word_index + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (body_valid && body_position != 2'd3) begin
      word_low[body_position] <= body_unit;
    end
    if (complete) begin
      full_word    <= {final_full ? tail_unit : body_unit, word_low[2], word_low[1], word_low[0]};
      full_address <= {word_region, word_index};
    end
    if (tail_event) begin
      tail_word <= tail_next;
    end
  end

endmodule
