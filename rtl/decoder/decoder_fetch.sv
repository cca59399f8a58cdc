// ============================================================================
// decoder_fetch.sv : slot reads, row tag checks and staging slots
// ============================================================================

module decoder_fetch (
  input  logic             clk,
  input  logic             rst_n,

  // Slice jobs from the window scan
  input  logic             job_valid,
  output logic             job_ready,
  input  logic             job_fetch,
  input  logic             job_sof,
  input  logic [1:0]       job_input,
  input  logic [1:0]       job_bank,
  input  logic [6:0]       job_slot,
  input  logic [7:0]       job_tag,
  input  logic [2:0]       job_row,

  // Slice order for the egress
  output logic             order_valid,
  input  logic             order_pop,
  output logic             order_fetch,
  output logic [1:0]       order_slot,
  output logic             order_sof,
  input  logic             egress_done,
  input  logic [1:0]       egress_slot,

  // Staging slot table
  output logic [3:0]       slot_ready,
  output logic [3:0]       slot_grey,
  output logic [3:0][4:0]  slot_scale,
  output logic [3:0][83:0] slot_starts,
  output logic [3:0][6:0]  slot_last_chunk,
  output logic [2:0]       alloc_pointer,
  input  logic [7:0][2:0]  feed_pointer,
  input  logic [2:0]       generator_pointer,

  // Read port, the request fields are the partition pin registers
  output logic             rd_req_valid,
  output logic             rd_req_desc,
  output logic [1:0]       rd_req_bank,
  output logic [10:0]      rd_req_addr,
  input  logic             credit,
  input  logic             ret_valid,
  input  logic [255:0]     ret_data,

  // Payload writes into the staging memory
  output logic             stage_write,
  output logic [5:0]       stage_address,

  // Inputs and probe
  input  logic [3:0]       input_lost,
  input  logic [31:0]      input_tag,
  input  logic             probe,
  input  logic [1:0]       probe_bank,

  // Monitor events
  output logic             overrun_event,
  output logic             retry_event,
  output logic             latency_valid,
  output logic [1:0]       latency_bank,
  output logic [7:0]       latency_value
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [2:0] SLOT_FREE  = 3'd0;
  localparam logic [2:0] SLOT_ISSUE = 3'd1;
  localparam logic [2:0] SLOT_WAIT  = 3'd2;
  localparam logic [2:0] SLOT_READY = 3'd3;
  localparam logic [2:0] SLOT_GREY  = 3'd4;

  localparam logic [1:0] FIRST_OK      = 2'd0;
  localparam logic [1:0] FIRST_RETRY   = 2'd1;
  localparam logic [1:0] FIRST_OVERRUN = 2'd2;

  localparam logic [4:0] ITEM_LAST = 5'd17;

  // ==========================================================================
  // Slot table
  // ==========================================================================

  logic [3:0][2:0]  state_q;
  logic [3:0][2:0]  ticket_q;
  logic [3:0][1:0]  bank_q;
  logic [3:0][6:0]  index_q;
  logic [3:0][7:0]  tag_q;
  logic [3:0][1:0]  input_q;
  logic [3:0][2:0]  row_q;
  logic [3:0]       cancel_q;
  logic [3:0]       done_q;
  logic [3:0][1:0]  first_q;

  logic [2:0]       alloc_q;
  logic [2:0]       release_q;
  logic [2:0]       in_use;

  assign alloc_pointer = alloc_q;
  assign in_use        = alloc_q - release_q;

  for (genvar k = 0; k < 4; k++) begin : g_flags
    assign slot_ready[k] = state_q[k] == SLOT_READY;
    assign slot_grey[k]  = state_q[k] == SLOT_GREY;
  end

  // ==========================================================================
  // Slice order queue
  // ==========================================================================

  // The scan issues at most four slices that have not left at vout, so four
  // entries are enough.
  logic [3:0][3:0] order_q;
  logic [1:0]      order_write_q;
  logic [1:0]      order_read_q;
  logic [2:0]      order_used_q;
  logic            order_push;
  logic [3:0]      order_entry;

  assign order_valid = order_used_q != 3'd0;
  assign order_fetch = order_q[order_read_q][3];
  assign order_slot  = order_q[order_read_q][2:1];
  assign order_sof   = order_q[order_read_q][0];

  always_ff @(posedge clk) begin
    if (order_push) begin
      order_q[order_write_q] <= order_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_write_q <= 2'd0;
      order_read_q  <= 2'd0;
      order_used_q  <= 3'd0;
    end else begin
      if (order_push) begin
        order_write_q <= order_write_q + 2'd1;
      end
      if (order_pop) begin
        order_read_q <= order_read_q + 2'd1;
      end
      order_used_q <= order_used_q + {2'b00, order_push} - {2'b00, order_pop};
    end
  end

  // ==========================================================================
  // Job allocation
  // ==========================================================================

  logic       row_flag_q;
  logic [2:0] row_flagged_q;
  logic       row_grey;
  logic       allocate;

  assign row_grey   = row_flag_q & (job_row == row_flagged_q);
  assign job_ready  = (order_used_q != 3'd4) & (!job_fetch | row_grey | (in_use != 3'd4));
  assign allocate   = job_valid & job_ready & job_fetch & !row_grey;
  assign order_push = job_valid & job_ready;
  assign order_entry = {allocate, alloc_q[1:0], job_sof};

  always_ff @(posedge clk) begin
    if (allocate) begin
      ticket_q[alloc_q[1:0]] <= alloc_q;
      bank_q[alloc_q[1:0]]   <= job_bank;
      index_q[alloc_q[1:0]]  <= job_slot;
      tag_q[alloc_q[1:0]]    <= job_tag;
      input_q[alloc_q[1:0]]  <= job_input;
      row_q[alloc_q[1:0]]    <= job_row;
    end
  end

  // ==========================================================================
  // Request issue
  // ==========================================================================

  logic        active_q;
  logic [1:0]  current_q;
  logic [4:0]  item_q;
  logic [3:0]  credits_q;
  logic        probe_pending_q;
  logic [1:0]  probe_bank_q;
  logic [7:0]  now_q;

  logic        found;
  logic [1:0]  oldest;
  logic        waiting;
  logic        tags_full;
  logic        tags_empty;
  logic        can_issue;
  logic        issue;
  logic        issue_probe;
  logic        begin_slot;

  always_comb begin
    found   = 1'b0;
    oldest  = release_q[1:0];
    waiting = 1'b0;
    for (int i = 0; i < 4; i++) begin
      logic [1:0] k;
      k = 2'(release_q[1:0] + 2'(i));
      if (3'(i) < in_use && state_q[k] == SLOT_ISSUE && !found) begin
        found  = 1'b1;
        oldest = k;
      end
      if (state_q[k] == SLOT_WAIT) begin
        waiting = 1'b1;
      end
    end
  end

  assign can_issue   = (credits_q != 4'd0) & !tags_full;
  assign begin_slot  = !active_q & found;
  assign issue       = active_q & can_issue;
  assign issue_probe = !active_q & !found & !waiting & tags_empty & probe_pending_q & can_issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q        <= 1'b0;
      credits_q       <= 4'd8;
      probe_pending_q <= 1'b0;
      rd_req_valid    <= 1'b0;
      now_q           <= 8'd0;
    end else begin
      now_q        <= now_q + 8'd1;
      rd_req_valid <= issue | issue_probe;
      credits_q    <= credits_q - {3'b000, issue | issue_probe} + {3'b000, credit};

      if (begin_slot && !cancel_q[oldest]) begin
        active_q <= 1'b1;
      end else if (issue && item_q == ITEM_LAST) begin
        active_q <= 1'b0;
      end

      if (probe) begin
        probe_pending_q <= 1'b1;
      end else if (issue_probe) begin
        probe_pending_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (begin_slot) begin
      current_q <= oldest;
      item_q    <= 5'd0;
    end else if (issue) begin
      item_q <= item_q + 5'd1;
    end
    if (probe) begin
      probe_bank_q <= probe_bank;
    end

    if (issue_probe) begin
      rd_req_desc <= 1'b1;
      rd_req_bank <= probe_bank_q;
      rd_req_addr <= 11'd0;
    end else begin
      rd_req_desc <= (item_q == 5'd0) | (item_q == ITEM_LAST);
      rd_req_bank <= bank_q[current_q];
      if (item_q == 5'd0 || item_q == ITEM_LAST) begin
        rd_req_addr <= {4'b0000, index_q[current_q]};
      end else begin
        rd_req_addr <= {index_q[current_q], 4'(item_q - 5'd1)};
      end
    end
  end

  // ==========================================================================
  // Outstanding request tags
  // ==========================================================================

  // Fields: probe, staging slot, item (0 first descriptor, 1..16 payload,
  // 17 second descriptor), bank and the cycle stamp of the request pin.
  logic [15:0][17:0] tags_q;
  logic [3:0]        tags_write_q;
  logic [3:0]        tags_read_q;
  logic [4:0]        tags_used_q;
  logic [17:0]       tag_push;
  logic [17:0]       tag_head;
  logic [3:0]        tags_read_next;

  assign tags_full      = tags_used_q == 5'd16;
  assign tags_empty     = tags_used_q == 5'd0;
  assign tag_push       = issue_probe ? {1'b1, 2'b00, 5'd0, probe_bank_q, now_q + 8'd1}
                                      : {1'b0, current_q, item_q, bank_q[current_q], now_q + 8'd1};
  assign tags_read_next = tags_read_q + {3'b000, ret_valid};

  // The head entry is read a cycle ahead into a register, which keeps the
  // tag memory select out of the return and cancel paths. A tag pushed into
  // an empty queue goes straight to the head.
  always_ff @(posedge clk) begin
    if ((issue || issue_probe) && tags_read_next == tags_write_q) begin
      tag_head <= tag_push;
    end else begin
      tag_head <= tags_q[tags_read_next];
    end
  end

  always_ff @(posedge clk) begin
    if (issue || issue_probe) begin
      tags_q[tags_write_q] <= tag_push;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tags_write_q <= 4'd0;
      tags_read_q  <= 4'd0;
      tags_used_q  <= 5'd0;
    end else begin
      if (issue || issue_probe) begin
        tags_write_q <= tags_write_q + 4'd1;
      end
      if (ret_valid) begin
        tags_read_q <= tags_read_q + 4'd1;
      end
      tags_used_q <= tags_used_q + {4'b0000, issue | issue_probe} - {4'b0000, ret_valid};
    end
  end

  // ==========================================================================
  // Returns
  // ==========================================================================

  logic        head_probe;
  logic [1:0]  head_slot;
  logic [4:0]  head_item;
  logic        head_first;
  logic        head_second;
  logic        head_word;
  logic        desc_valid;
  logic [7:0]  desc_tag;
  logic [7:0]  expected;
  logic [1:0]  first_result;
  logic        second_match;

  assign head_probe  = tag_head[17];
  assign head_slot   = tag_head[16:15];
  assign head_item   = tag_head[14:10];
  assign head_first  = ret_valid & !head_probe & (head_item == 5'd0);
  assign head_second = ret_valid & !head_probe & (head_item == ITEM_LAST);
  assign head_word   = ret_valid & !head_probe & !head_first & !head_second;

  assign desc_valid   = ret_data[0];
  assign desc_tag     = ret_data[8:1];
  assign expected     = tag_q[head_slot];
  assign second_match = desc_valid & (desc_tag == expected);

  // A slot without its row once the input has completed a later row will
  // never get that tag, so D1 then counts as an overrun and is not retried.
  // The progress is taken as D1 returns, and every row that it counts was
  // written before D1 was read.
  logic [3:0] passed_q;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      logic [7:0] step;
      step        = input_tag[8 * input_q[k] +: 8] - tag_q[k];
      passed_q[k] <= (step != 8'd0) & !step[7];
    end
  end

  always_comb begin
    if (desc_valid && desc_tag == expected) begin
      first_result = FIRST_OK;
    end else if ((!desc_valid || desc_tag == expected - 8'd2) && !passed_q[head_slot]) begin
      first_result = FIRST_RETRY;
    end else begin
      first_result = FIRST_OVERRUN;
    end
  end

  assign stage_write   = head_word;
  assign stage_address = {head_slot, 4'(head_item - 5'd1)};

  assign latency_valid = ret_valid;
  assign latency_bank  = tag_head[9:8];
  assign latency_value = now_q - tag_head[7:0];

  // ==========================================================================
  // Last one bit of the payload
  // ==========================================================================

  // Substream 7 has no end in the descriptor. Its last code ends at most 14
  // bits after the last one bit of the slot, which bounds the chunks it reads.
  // The search is registered, because the bound is needed only at the second
  // descriptor.
  logic        found_q;
  logic [1:0]  found_slot_q;
  logic [3:0]  found_word_q;
  logic [7:0]  top_bit_q;
  logic [7:0]  top_bit;
  logic [7:0]  last_bit_chunk;
  logic [6:0]  word_last_chunk;

  always_comb begin
    top_bit = 8'd0;
    for (int i = 0; i < 256; i++) begin
      if (ret_data[i]) begin
        top_bit = 8'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      found_q <= 1'b0;
    end else begin
      found_q <= head_word & (|ret_data);
    end
  end

  always_ff @(posedge clk) begin
    found_slot_q <= head_slot;
    found_word_q <= 4'(head_item - 5'd1);
    top_bit_q    <= top_bit;
  end

  assign last_bit_chunk  = 8'(({1'b0, found_word_q, top_bit_q} + 13'd14) >> 5);
  assign word_last_chunk = last_bit_chunk[7] ? 7'd127 : last_bit_chunk[6:0];

  // ==========================================================================
  // Slot state
  // ==========================================================================

  logic [2:0] order_of_head;
  logic       overrun;
  logic       retry;
  logic       releasable;

  assign order_of_head = ticket_q[head_slot] - release_q;
  assign overrun = head_second & ((first_q[head_slot] == FIRST_OVERRUN)
                                  | ((first_q[head_slot] == FIRST_OK) & !second_match));
  assign retry   = head_second & (first_q[head_slot] == FIRST_RETRY) & !input_lost[input_q[head_slot]];

  always_comb begin
    releasable = (in_use != 3'd0) & done_q[release_q[1:0]] & (generator_pointer != release_q);
    for (int f = 0; f < 8; f++) begin
      if (feed_pointer[f] == release_q) begin
        releasable = 1'b0;
      end
    end
  end

  assign overrun_event = overrun;
  assign retry_event   = retry;

  always_ff @(posedge clk) begin
    if (head_first) begin
      first_q[head_slot]         <= first_result;
      slot_scale[head_slot]      <= ret_data[13:9];
      slot_starts[head_slot]     <= ret_data[97:14];
      slot_last_chunk[head_slot] <= 7'd127;
    end
    if (found_q) begin
      slot_last_chunk[found_slot_q] <= word_last_chunk;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q       <= '0;
      cancel_q      <= '0;
      done_q        <= '0;
      alloc_q       <= 3'd0;
      release_q     <= 3'd0;
      row_flag_q    <= 1'b0;
      row_flagged_q <= 3'd0;
    end else begin

      // Allocation and release
      if (allocate) begin
        state_q[alloc_q[1:0]]  <= SLOT_ISSUE;
        cancel_q[alloc_q[1:0]] <= 1'b0;
        done_q[alloc_q[1:0]]   <= 1'b0;
        alloc_q                <= alloc_q + 3'd1;
      end
      if (job_valid && job_ready && row_flag_q && job_row != row_flagged_q) begin
        row_flag_q <= 1'b0;
      end
      if (releasable) begin
        state_q[release_q[1:0]] <= SLOT_FREE;
        release_q               <= release_q + 3'd1;
      end
      if (egress_done) begin
        done_q[egress_slot] <= 1'b1;
      end

      // Issue start
      if (begin_slot) begin
        state_q[oldest] <= cancel_q[oldest] ? SLOT_GREY : SLOT_WAIT;
      end

      // Outcome at the second descriptor
      if (head_second) begin
        if (first_q[head_slot] == FIRST_RETRY) begin
          state_q[head_slot] <= retry ? SLOT_ISSUE : SLOT_GREY;
        end else if (overrun || cancel_q[head_slot]) begin
          state_q[head_slot] <= SLOT_GREY;
        end else begin
          state_q[head_slot] <= SLOT_READY;
        end
      end

      // An overrun turns the rest of its row grey
      if (overrun) begin
        row_flag_q    <= 1'b1;
        row_flagged_q <= row_q[head_slot];
        for (int k = 0; k < 4; k++) begin
          logic [2:0] order_k;
          order_k = ticket_q[k] - release_q;
          if (order_k > order_of_head && order_k < in_use && row_q[k] == row_q[head_slot]) begin
            cancel_q[k] <= 1'b1;
            if (state_q[k] == SLOT_READY) begin
              state_q[k] <= SLOT_GREY;
            end
          end
        end
        if (allocate && job_row == row_q[head_slot]) begin
          cancel_q[alloc_q[1:0]] <= 1'b1;
        end
      end
    end
  end

endmodule
