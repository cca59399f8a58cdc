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
  // position, so a code (most significant bit first) is reversed on entry.
  logic [ACC_BITS-1:0] accumulator;
  logic [6:0]          fill;
  logic                flush_pending;

  logic [CODE_BITS-1:0]          reversed;
  logic [ACC_BITS-1:0]           base_bits;
  logic [6:0]                    base_fill;
  logic [6:0]                    new_fill;
  logic [ACC_BITS-1:0]           merged;

  for (genvar b = 0; b < CODE_BITS; b++) begin : g_reverse
    assign reversed[b] = code[CODE_BITS-1-b];
  end

  assign base_bits = flush_pending ? '0 : accumulator;
  assign base_fill = flush_pending ? 7'd0 : fill;
  assign new_fill  = base_fill + (valid ? {1'b0, code_length} : 7'd0);
  assign merged    = base_bits | (valid ? ACC_BITS'(((ACC_BITS+CODE_BITS)'(reversed) << new_fill) >> CODE_BITS) : '0);

  logic                 unit_valid_next;
  logic [UNIT_BITS-1:0] unit_next;
  logic                 unit_end_next;
  logic                 unit_partial_next;
  logic                 emit;

  assign emit = new_fill >= 7'(UNIT_BITS);

  always_comb begin
    unit_valid_next   = 1'b0;
    unit_next         = merged[UNIT_BITS-1:0];
    unit_end_next     = 1'b0;
    unit_partial_next = 1'b0;
    if (flush_pending) begin
      unit_valid_next   = 1'b1;
      unit_next         = accumulator[UNIT_BITS-1:0];
      unit_end_next     = 1'b1;
      unit_partial_next = 1'b1;
    end else if (valid && last) begin
      unit_valid_next   = new_fill != 7'd0;
      unit_end_next     = new_fill <= 7'(UNIT_BITS);
      unit_partial_next = new_fill < 7'(UNIT_BITS);
    end else begin
      unit_valid_next = emit;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill          <= 7'd0;
      flush_pending <= 1'b0;
    end else begin
      flush_pending <= valid & last & (new_fill > 7'(UNIT_BITS));
      if (valid && last && new_fill <= 7'(UNIT_BITS)) begin
        fill <= 7'd0;
      end else if (emit) begin
        fill <= new_fill - 7'(UNIT_BITS);
      end else begin
        fill <= new_fill;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (valid && last && new_fill <= 7'(UNIT_BITS)) begin
      accumulator <= '0;
    end else if (emit) begin
      accumulator <= ACC_BITS'(merged >> UNIT_BITS);
    end else begin
      accumulator <= merged;
    end
  end

  // Unit register
  logic                 unit_valid;
  logic [UNIT_BITS-1:0] unit;
  logic                 unit_end;
  logic                 unit_partial;
  logic                 unit_start;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      unit_valid <= 1'b0;
      unit_end   <= 1'b0;
      unit_start <= 1'b0;
    end else begin
      unit_valid <= unit_valid_next;
      unit_end   <= unit_end_next;
      unit_start <= valid & first;
    end
  end

  always_ff @(posedge clk) begin
    unit         <= unit_next;
    unit_partial <= unit_partial_next;
  end

  // ==========================================================================
  // Word assembly
  // ==========================================================================

  logic [2:0][UNIT_BITS-1:0] word_low;
  logic [1:0]                unit_position;
  logic [3:0]                word_index;
  logic [1:0]                word_region;
  logic                      complete;

  // A word closed by a partial end unit is the tail, never a full word
  assign complete = unit_valid & (unit_position == 2'd3) & ~(unit_end & unit_partial);

  // Tail: units placed so far, the rest zero
  logic [3:0][UNIT_BITS-1:0] tail_next;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      if (unit_valid && unit_position == 2'(k)) begin
        tail_next[k] = unit;
      end else if (2'(k) < unit_position) begin
        tail_next[k] = word_low[k];
      end else begin
        tail_next[k] = '0;
      end
    end
    tail_next[3] = (unit_valid && unit_position == 2'd3) ? unit : '0;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      unit_position <= 2'd0;
      word_index    <= 4'd0;
      word_region   <= 2'd0;
      full_valid    <= 1'b0;
      tail_end      <= 1'b0;
    end else begin
      tail_end <= unit_end;
      if (complete) begin
        full_valid <= 1'b1;
      end else if (full_grant) begin
        full_valid <= 1'b0;
      end
      if (complete) begin
        word_index <= word_index + 4'd1;
      end
      if (unit_valid) begin
        unit_position <= unit_position + 2'd1;
      end
      if (unit_end) begin
        unit_position <= 2'd0;
      end
      if (unit_start) begin
        unit_position <= 2'd0;
        word_index    <= word_base;
        word_region   <= region;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (unit_valid && unit_position != 2'd3) begin
      word_low[unit_position] <= unit;
    end
    if (complete) begin
      full_word    <= {unit, word_low[2], word_low[1], word_low[0]};
      full_address <= {word_region, word_index};
    end
    if (unit_end) begin
      tail_word <= tail_next;
    end
  end

endmodule
