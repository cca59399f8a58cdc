// ============================================================================
// decoder_tb_store.sv : band store and read responder of the decoder bench
// ============================================================================

module decoder_tb_store (
  input  logic         clk,
  input  longint       cycle,
  input  bit           clear,
  input  bit           store_ready,

  // Encoder side
  input  bit           wr_valid,
  input  bit           wr_desc,
  input  bit   [1:0]   wr_bank,
  input  bit   [10:0]  wr_addr,
  input  logic [255:0] wr_data,

  // Decoder read port
  input  logic         rd_req_valid,
  input  logic         rd_req_desc,
  input  logic [1:0]   rd_req_bank,
  input  logic [10:0]  rd_req_addr,
  output logic         rd_req_credit,
  output logic         rd_ret_valid,
  output logic [255:0] rd_ret_data,

  // Contention and checks
  input  int           refuse_percent,
  input  int           extra_delay,
  input  bit   [3:0]   lost,
  input  bit           latency_clear,
  output int           errors
);

  localparam int CREDITS = 8;
  localparam int RETURN  = 5;

  // ==========================================================================
  // Store
  // ==========================================================================

  logic [255:0] payload [4][0:2047];
  logic [127:0] desc    [4][0:127];

  always @(posedge clk) begin
    if (clear) begin
      for (int b = 0; b < 4; b++) begin
        for (int s = 0; s < 128; s++) begin
          desc[b][s] <= '0;
        end
      end
    end else if (wr_valid) begin
      if (wr_desc) begin
        desc[wr_bank][wr_addr[6:0]] <= wr_data[127:0];
      end else begin
        payload[wr_bank][wr_addr] <= wr_data;
      end
    end
  end

  initial begin
    for (int b = 0; b < 4; b++) begin
      for (int a = 0; a < 2048; a++) begin
        payload[b][a] = '0;
      end
      for (int s = 0; s < 128; s++) begin
        desc[b][s] = '0;
      end
    end
  end

  // ==========================================================================
  // Request queue and returns
  // ==========================================================================

  typedef struct {
    longint    launch;
    bit        is_desc;
    bit [1:0]  bank;
    bit [10:0] addr;
  } request_t;

  typedef struct {
    longint       at;
    longint       launch;
    bit [1:0]     bank;
    bit           held;
    logic [255:0] data;
  } return_t;

  request_t queue   [$];
  return_t  returns [$];
  longint   next_present;
  longint   last_return;
  longint   requests;
  longint   credits_sampled;
  longint   credit_due [$];
  int       reported;

  // Largest latency per bank since the last clear, and read counts
  int       latency_max [4];
  longint   slot0_desc  [4];
  longint   total_reads;
  longint   refusals;

  // D1/D2 fault injection: 1 gives D1 a tag two rows on, 2 clears D2, and
  // 3 holds the return of an unchanged D2
  int       inject_kind;
  int       inject_bank;
  int       inject_slot;
  int       inject_tag;
  bit       inject_d1_seen;
  int       injected;

  // Return of the second descriptor after an injected D1 fault, held until
  // the bench lets it go
  bit       hold_second;
  bit       hold_pending;
  bit       hold_release;
  longint   held_at;
  longint   released_at;

  // Lost inputs
  // The decoder registers cfg_in_lost at its pin and its requests at the
  // rd_req pins, so a read decided before lost rose may still appear for
  // two cycles.
  localparam int LOST_PIPELINE = 2;

  int lost_cycles [4];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (!lost[i]) begin
        lost_cycles[i] <= 0;
      end else if (lost_cycles[i] < 1000) begin
        lost_cycles[i] <= lost_cycles[i] + 1;
      end
    end
  end

  string  first_error;
  longint first_error_cycle = -1;

  function automatic void fail(input string text);
    if (first_error_cycle < 0) begin
      first_error       = text;
      first_error_cycle = cycle;
    end
    errors++;
    if (reported < 40) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
    reported++;
  endfunction

  task automatic reset_port();
    queue.delete();
    returns.delete();
    credit_due.delete();
    next_present    = 0;
    last_return     = 0;
    requests        = 0;
    credits_sampled = 0;
    inject_kind     = 0;
    inject_d1_seen  = 1'b0;
    hold_second     = 1'b0;
    hold_pending    = 1'b0;
    hold_release    = 1'b0;
    held_at         = -1;
    released_at     = -1;
  endtask

  initial begin
    errors        = 0;
    reported      = 0;
    rd_req_credit = 1'b0;
    rd_ret_valid  = 1'b0;
    rd_ret_data   = '0;
    injected      = 0;
    total_reads   = 0;
    refusals      = 0;
    for (int b = 0; b < 4; b++) begin
      latency_max[b] = 0;
      slot0_desc[b]  = 0;
    end
    reset_port();
  end

  function automatic logic [127:0] injected_desc(input logic [127:0] value);
    logic [127:0] result;

    result = value;
    if (inject_kind == 0 || !value[0] || int'(value[8:1]) != inject_tag) begin
      return result;
    end
    if (inject_kind == 1) begin
      result[8:1]  = 8'(inject_tag + 2);
      inject_kind  = 0;
      hold_pending = hold_second;
      hold_second  = 1'b0;
      injected++;
    end else if (!inject_d1_seen) begin
      inject_d1_seen = 1'b1;
    end else if (inject_kind == 3) begin
      hold_pending = 1'b1;
      inject_kind  = 0;
      injected++;
    end else begin
      result[0]   = 1'b0;
      result[8:1] = 8'(inject_tag + 2);
      inject_kind = 0;
      injected++;
    end
    return result;
  endfunction

  always @(posedge clk) begin
    request_t     head;
    return_t      entry;
    logic [255:0] data;
    int           slot_input;
    bit           refused;

    rd_req_credit <= 1'b0;
    rd_ret_valid  <= 1'b0;
    rd_ret_data   <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};

    if (clear) begin
      reset_port();
      for (int b = 0; b < 4; b++) begin
        latency_max[b] = 0;
      end
    end else begin

      // Credits that the decoder samples at this edge
      if (rd_req_credit === 1'b1) begin
        credits_sampled++;
      end

      // Request register of the top, edge 1
      if (rd_req_valid === 1'b1) begin
        requests++;
        slot_input = rd_req_desc ? int'(rd_req_addr[6:5]) : int'(rd_req_addr[10:9]);
        if (!store_ready) begin
          fail("read request before the store is ready");
        end
        if (requests > CREDITS + credits_sampled) begin
          fail($sformatf("read request %0d with only %0d credits returned", requests, credits_sampled));
        end
        if (queue.size() >= CREDITS) begin
          fail("request queue of 8 entries overflows");
        end
        if (lost_cycles[slot_input] > LOST_PIPELINE) begin
          fail($sformatf("read of bank %0d address %0d, a slot of lost input %0d",
                         rd_req_bank, rd_req_addr, slot_input));
        end
        if ($isunknown({rd_req_desc, rd_req_bank, rd_req_addr})) begin
          fail("read request with unknown fields");
        end
        queue.push_back('{launch: cycle, is_desc: rd_req_desc, bank: rd_req_bank, addr: rd_req_addr});
      end

      // Bank arbiter, edge 2. The head is presented for one cycle and the
      // next presentation waits for the registered grant or refusal.
      if (queue.size() > 0 && cycle >= next_present && cycle > queue[0].launch) begin
        head    = queue[0];
        refused = (wr_valid && wr_bank == head.bank)
               || (refuse_percent > 0 && $urandom_range(99) < refuse_percent);
        next_present = cycle + 2;
        if (refused) begin
          refusals++;
        end else begin
          void'(queue.pop_front());
          credit_due.push_back(cycle + 1);
          if (head.is_desc) begin
            data = {128'(0), desc[head.bank][head.addr[6:0]]};
            if (inject_kind != 0 && head.bank == 2'(inject_bank) && head.addr[6:0] == 7'(inject_slot)) begin
              data[127:0] = injected_desc(data[127:0]);
            end
            data[255:128] = {$urandom, $urandom, $urandom, $urandom};
            if (head.addr[6:0] == 7'd0) begin
              slot0_desc[head.bank]++;
            end
          end else begin
            data = payload[head.bank][head.addr];
          end
          total_reads++;
          entry.at     = cycle + RETURN + (extra_delay > 0 ? $urandom_range(extra_delay) : 0);
          if (entry.at <= last_return) begin
            entry.at = last_return + 1;
          end
          last_return  = entry.at;
          entry.launch = head.launch;
          entry.bank   = head.bank;
          entry.data   = data;
          entry.held   = 1'b0;
          if (hold_pending && head.is_desc && head.bank == 2'(inject_bank)
              && head.addr[6:0] == 7'(inject_slot) && data[8:1] == 8'(inject_tag)) begin
            entry.held   = 1'b1;
            hold_pending = 1'b0;
            held_at      = cycle;
          end
          returns.push_back(entry);
        end
      end

      // Credit pulse after the grant
      if (credit_due.size() > 0 && credit_due[0] <= cycle) begin
        void'(credit_due.pop_front());
        rd_req_credit <= 1'b1;
      end

      // Return register of the top, edge 7; the decoder samples at edge 8
      if (returns.size() > 0 && returns[0].held && hold_release) begin
        returns[0].held = 1'b0;
        hold_release    = 1'b0;
        released_at     = cycle;
      end
      if (returns.size() > 0 && returns[0].at <= cycle && !returns[0].held) begin
        entry = returns.pop_front();
        rd_ret_valid <= 1'b1;
        rd_ret_data  <= entry.data;
        if (int'(cycle + 2 - entry.launch) > latency_max[entry.bank]) begin
          latency_max[entry.bank] = int'(cycle + 2 - entry.launch);
        end
      end
    end

    if (latency_clear) begin
      for (int b = 0; b < 4; b++) begin
        latency_max[b] = 0;
      end
    end
  end

  function automatic bit idle();
    return queue.size() == 0 && returns.size() == 0 && credit_due.size() == 0;
  endfunction

  task automatic arm(input int kind, input int bank, input int slot, input int tag);
    hold_second    = 1'b0;
    hold_pending   = 1'b0;
    inject_kind    = kind;
    inject_bank    = bank;
    inject_slot    = slot;
    inject_tag     = tag;
    inject_d1_seen = 1'b0;
  endtask

  // D1 of the slot given a tag two rows on, and its D2 return held
  task automatic arm_held(input int bank, input int slot, input int tag);
    arm(1, bank, slot, tag);
    hold_second = 1'b1;
  endtask

  // D2 of the slot returned as written, but held until the bench lets it go
  task automatic arm_hold_second(input int bank, input int slot, input int tag);
    arm(3, bank, slot, tag);
  endtask

endmodule
