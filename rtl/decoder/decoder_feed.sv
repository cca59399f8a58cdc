// ============================================================================
// decoder_feed.sv : staged bits of one substream for its lane
// ============================================================================

module decoder_feed #(
  parameter int SUBSTREAM = 0
) (
  input  logic             clk,
  input  logic             rst_n,

  // Staging slot table
  input  logic [3:0]       slot_ready,
  input  logic [3:0]       slot_grey,
  input  logic [3:0][4:0]  slot_scale,
  input  logic [3:0][83:0] slot_starts,
  input  logic [3:0][6:0]  slot_last_chunk,
  input  logic [2:0]       alloc_pointer,
  output logic [2:0]       slot_pointer,

  // Staging reads
  output logic             read_request,
  output logic [5:0]       read_address,
  output logic             read_half,
  output logic [1:0]       read_entry,
  input  logic             read_grant,
  input  logic             return_valid,
  input  logic [1:0]       return_entry,
  input  logic [127:0]     return_data,

  // Chunks to the lane, first slot bit in chunk_data[31], chunk_skip unused
  // bits at the bottom
  output logic             chunk_valid,
  output logic [31:0]      chunk_data,
  output logic [4:0]       chunk_skip,
  output logic             chunk_first,
  output logic [1:0]       chunk_mode,
  output logic             chunk_final,
  input  logic             chunk_take,
  input  logic             terminal
);

  localparam logic [1:0] FEED_NORMAL = 2'd0;
  localparam logic [1:0] FEED_DC     = 2'd1;
  localparam logic [1:0] FEED_ZERO   = 2'd2;

  localparam int START_LSB = (SUBSTREAM == 0) ? 0 : 12 * (SUBSTREAM - 1);
  localparam int END_LSB   = (SUBSTREAM == 7) ? 0 : 12 * SUBSTREAM;

  // ==========================================================================
  // Substream bounds of the slot at the pointer
  // ==========================================================================

  logic [1:0]  slot;
  logic        allocated;
  logic [11:0] start;
  logic [4:0]  first_half;
  logic [4:0]  last_half;
  logic [1:0]  last_chunk;
  logic [1:0]  mode;
  logic [12:0] bound;

  assign slot      = slot_pointer[1:0];
  assign allocated = slot_pointer != alloc_pointer;

  always_comb begin
    start = (SUBSTREAM == 0) ? 12'd0 : slot_starts[slot][START_LSB +: 12];
    bound = (SUBSTREAM == 7) ? 13'd0 : {1'b0, slot_starts[slot][END_LSB +: 12]};
    first_half = start[11:7];

    if (SUBSTREAM == 7) begin
      last_half  = slot_last_chunk[slot][6:2];
      last_chunk = slot_last_chunk[slot][1:0];
    end else if (bound > {1'b0, start}) begin
      last_half  = 5'(({1'b0, bound} - 14'd1) >> 7);
      last_chunk = 2'(({1'b0, bound} - 14'd1) >> 5);
    end else begin
      last_half  = first_half;
      last_chunk = start[6:5];
    end
    if (last_half < first_half) begin
      last_half  = first_half;
      last_chunk = 2'd3;
    end

    // The DC codes of scale 31 end at bit 287, in the first chunk of half 2
    mode = FEED_NORMAL;
    if (slot_scale[slot] == 5'd31) begin
      mode = (SUBSTREAM == 0) ? FEED_DC : FEED_ZERO;
      start = 12'd0;
      first_half = 5'd0;
      last_half = 5'd2;
      last_chunk = 2'd0;
    end
  end

  // ==========================================================================
  // Request stream
  // ==========================================================================


  logic        busy_q;
  logic [4:0]  half_q;
  logic [4:0]  last_q;
  logic [4:0]  first_q;
  logic [1:0]  last_chunk_q;
  logic [1:0]  chunk0_q;
  logic [4:0]  skip_q;
  logic [1:0]  mode_q;
  logic [1:0]  fill_slice_q;
  logic [1:0]  parse_slice_q;
  logic        pending_q;

  logic [1:0]  used_q;
  logic [1:0]  head_q;
  logic [1:0]  tail;
  logic        push;
  logic        abort;
  logic        pop;

  // Three entries let a half be requested two halves ahead, which covers the
  // read round trip at the full chunk rate of the lane.
  logic [2:0]  end_of_queue;

  assign end_of_queue = {1'b0, head_q} + {1'b0, used_q};
  assign tail         = (end_of_queue >= 3'd3) ? 2'(end_of_queue - 3'd3) : end_of_queue[1:0];

  assign abort = terminal & busy_q & (fill_slice_q == parse_slice_q);
  assign push  = busy_q & !abort & (used_q != 2'd3) & !pending_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_pointer  <= 3'd0;
      busy_q        <= 1'b0;
      fill_slice_q  <= 2'd0;
      pending_q     <= 1'b0;
    end else begin
      if (!busy_q && allocated && slot_grey[slot]) begin
        slot_pointer <= slot_pointer + 3'd1;
      end else if (!busy_q && allocated && slot_ready[slot]) begin
        busy_q <= 1'b1;
      end

      if (abort || (push && (half_q == last_q || mode_q == FEED_ZERO))) begin
        busy_q        <= 1'b0;
        slot_pointer  <= slot_pointer + 3'd1;
        fill_slice_q  <= fill_slice_q + 2'd1;
      end

      if (push && mode_q != FEED_ZERO) begin
        pending_q <= 1'b1;
      end else if (read_grant) begin
        pending_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!busy_q) begin
      half_q       <= first_half;
      last_q       <= last_half;
      last_chunk_q <= last_chunk;
      first_q      <= first_half;
      chunk0_q     <= start[6:5];
      skip_q       <= start[4:0];
      mode_q       <= mode;
    end else if (push) begin
      half_q <= half_q + 5'd1;
    end
    if (push) begin
      read_address <= {slot, half_q[4:1]};
      read_half    <= half_q[0];
      read_entry   <= tail;
    end
  end

  assign read_request = pending_q;

  // ==========================================================================
  // Half queue
  // ==========================================================================

  logic [2:0][127:0] data_q;
  logic [2:0]        filled_q;
  logic [2:0]        stale_q;
  logic [2:0]        start_q;
  logic [2:0]        final_q;
  logic [2:0][1:0]   final_chunk_q;
  logic [2:0][1:0]   entry_chunk0_q;
  logic [2:0][4:0]   entry_skip_q;
  logic [2:0][1:0]   entry_mode_q;
  logic [2:0][1:0]   slice_q;
  logic [1:0]        index_q;
  logic              started_q;
  logic [4:0]        carry_q;

  logic [1:0]        index;
  logic [1:0]        next_entry;
  logic              head_start;
  logic              head_ready;
  logic              head_final;
  logic              spliced;
  logic              spliced_ready;
  logic [31:0]       chunk;
  logic [31:0]       following;
  logic [4:0]        shift;
  logic [31:0]       aligned;

  assign head_start = start_q[head_q] & !started_q;
  assign head_ready = (used_q != 2'd0) & filled_q[head_q] & !stale_q[head_q];
  assign index      = started_q ? index_q : (start_q[head_q] ? entry_chunk0_q[head_q] : 2'd0);
  assign head_final = final_q[head_q] & (index == final_chunk_q[head_q]);
  assign next_entry = (head_q == 2'd2) ? 2'd0 : head_q + 2'd1;
  assign chunk      = data_q[head_q][32 * index +: 32];

  // A first chunk that starts inside a chunk takes its last bits from the
  // chunk after it, so that the lane starts with 32 bits and parses at once.
  // The chunk after it then goes without those bits.
  assign spliced       = head_start & (entry_skip_q[head_q] != 5'd0) & !head_final;
  assign spliced_ready = (index != 2'd3) | ((used_q >= 2'd2) & filled_q[next_entry] & !stale_q[next_entry]);
  assign following     = (index == 2'd3) ? data_q[next_entry][31:0] : data_q[head_q][32 * 2'(index + 2'd1) +: 32];
  assign shift         = head_start ? entry_skip_q[head_q] : carry_q;
  assign aligned       = 32'({(spliced ? following : 32'd0), chunk} >> shift);

  for (genvar i = 0; i < 32; i++) begin : g_reverse
    assign chunk_data[31 - i] = aligned[i];
  end

  assign chunk_valid = head_ready & (!spliced | spliced_ready);
  assign chunk_first = head_start;
  assign chunk_skip  = spliced ? 5'd0 : shift;
  assign chunk_mode  = entry_mode_q[head_q];
  assign chunk_final = head_final;

  // The last chunk of a substream moves the feed on to the next one, whose
  // first chunk the lane holds until the substream ends. Entries left over
  // from a substream that ended early are dropped at its end.
  always_comb begin
    pop = 1'b0;
    if (chunk_take && (index == 2'd3 || head_final)) begin
      pop = 1'b1;
    end else if (used_q != 2'd0 && filled_q[head_q] && stale_q[head_q]) begin
      pop = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (return_valid) begin
      data_q[return_entry] <= return_data;
    end
    if (push) begin
      start_q[tail]        <= half_q == first_q;
      final_q[tail]        <= (half_q == last_q) | (mode_q == FEED_ZERO);
      final_chunk_q[tail]  <= (half_q == last_q) ? last_chunk_q : 2'd0;
      entry_chunk0_q[tail] <= chunk0_q;
      entry_skip_q[tail]   <= skip_q;
      entry_mode_q[tail]   <= mode_q;
      slice_q[tail]        <= fill_slice_q;
    end
    if (chunk_take) begin
      index_q <= index + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used_q         <= 2'd0;
      head_q         <= 2'd0;
      filled_q       <= 3'b000;
      stale_q        <= 3'b000;
      started_q      <= 1'b0;
      carry_q        <= 5'd0;
      parse_slice_q  <= 2'd0;
    end else begin
      used_q <= used_q + {1'b0, push} - {1'b0, pop};

      if (pop) begin
        head_q    <= next_entry;
        started_q <= 1'b0;
      end else if (chunk_take) begin
        started_q <= 1'b1;
      end

      if (chunk_take) begin
        carry_q <= spliced ? entry_skip_q[head_q] : 5'd0;
      end

      if (return_valid) begin
        filled_q[return_entry] <= 1'b1;
      end
      if (push) begin
        filled_q[tail] <= mode_q == FEED_ZERO;
        stale_q[tail]  <= 1'b0;
      end

      // Entries of the finished substream are dropped once their data is in.
      // The queue can hold entries of the next three slices, so the slice
      // count has two bits.
      if (terminal) begin
        parse_slice_q <= parse_slice_q + 2'd1;
        for (int e = 0; e < 3; e++) begin
          logic [1:0] age;
          age = (2'(e) >= head_q) ? 2'(2'(e) - head_q) : 2'(2'(e) + 2'd3 - head_q);
          if (slice_q[e] == parse_slice_q && age < used_q) begin
            stale_q[e] <= 1'b1;
          end
        end
      end
    end
  end

endmodule
