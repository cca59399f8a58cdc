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
  // position, so a code (most significant bit first) is reversed and moved
  // down to bit 0 in a stage of its own.
  logic [CODE_BITS-1:0] reversed;
  logic [CODE_BITS-1:0] aligned;
  logic [5:0]           aligned_length;
  logic                 aligned_valid;
  logic                 aligned_first;
  logic                 aligned_last;

  for (genvar b = 0; b < CODE_BITS; b++) begin : g_reverse
    assign reversed[b] = code[CODE_BITS-1-b];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      aligned_valid <= 1'b0;
    end else begin
      aligned_valid <= valid;
    end
  end

  always_ff @(posedge clk) begin
    aligned        <= reversed >> (6'(CODE_BITS) - code_length);
    aligned_length <= code_length;
    aligned_first  <= first;
    aligned_last   <= last;
  end

  // A slice starts with pad zero bits, which aligns its words to 32 bits of
  // the slot and leaves the write port a shift by whole units.
  logic [UNIT_BITS-1:0] accumulator;
  logic [6:0]           fill;
  logic                 flush_pending;

  logic                 start_new;
  logic                 last_now;
  logic [ACC_BITS-1:0]  base_bits;
  logic [6:0]           base_fill;
  logic [6:0]           new_fill;
  logic [ACC_BITS-1:0]  merged;
  logic                 emit;
  logic                 end_now;

  assign start_new = aligned_valid & aligned_first;
  assign last_now  = aligned_valid & aligned_last;
  assign base_bits = (start_new | flush_pending) ? '0 : ACC_BITS'(accumulator);
  assign base_fill = start_new ? {2'd0, pad} : (flush_pending ? 7'd0 : fill);
  assign new_fill  = base_fill + (aligned_valid ? {1'b0, aligned_length} : 7'd0);
  assign merged    = base_bits | (aligned_valid ? ACC_BITS'(aligned) << base_fill : '0);
  assign emit      = new_fill >= 7'(UNIT_BITS);
  assign end_now   = last_now & (new_fill <= 7'(UNIT_BITS));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill          <= 7'd0;
      flush_pending <= 1'b0;
    end else begin
      flush_pending <= last_now & ~end_now;
      if (end_now) begin
        fill <= 7'd0;
      end else if (emit) begin
        fill <= new_fill - 7'(UNIT_BITS);
      end else begin
        fill <= new_fill;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (end_now) begin
      accumulator <= '0;
    end else if (emit) begin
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
      slice_start <= start_new;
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
