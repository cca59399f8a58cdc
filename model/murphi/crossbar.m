-- ============================================================================
-- crossbar.m : read crossbar pipeline, one rule per clock cycle
-- ============================================================================

#ifndef EXTRA
#define EXTRA 0
#endif

const
  DECODERS : 2;
  BANKS    : 2;
  CREDITS  : 2;
  SEQS     : 8;
  NONE     : BANKS;
  STAGES   : 1 + EXTRA;

type
  decoder_t : 0..DECODERS-1;
  bank_t    : 0..BANKS-1;
  action_t  : 0..BANKS;
  seq_t     : 0..SEQS-1;
  credit_t  : 0..CREDITS;
  stored_t  : 0..CREDITS-2;

  entry_t : record
    valid : boolean;
    bank  : bank_t;
    seq   : seq_t;
  end;

  slot_t : record
    valid   : boolean;
    decoder : decoder_t;
    seq     : seq_t;
  end;

  ret_t : record
    valid : boolean;
    seq   : seq_t;
  end;

  -- Decoder side of the credit loop
  decoder_state_t : record
    credits     : credit_t;
    credit_in   : boolean;
    request     : entry_t;
    issue_seq   : seq_t;
    expect_seq  : seq_t;
    outstanding : 0..SEQS;
    ret_in      : ret_t;
  end;

  -- Request FIFO of one decoder in the top
  fifo_state_t : record
    head       : entry_t;
    waiting    : boolean;
    stored     : array [stored_t] of entry_t;
    count      : 0..CREDITS-1;
    credit_out : boolean;
    grant      : boolean;
    ret_reg    : ret_t;
    grant_seq  : seq_t;
  end;

  -- Address register and the read stages of a bank. The stages between
  -- the address and return registers are one stage here, as every bank has
  -- the same depth. EXTRA adds repeater stages to bank 1 only.
  bank_state_t : record
    pointer : decoder_t;
    access  : slot_t;
    data    : array [0..STAGES-1] of slot_t;
  end;

var
  dec  : array [decoder_t] of decoder_state_t;
  fifo : array [decoder_t] of fifo_state_t;
  bank : array [bank_t] of bank_state_t;

-- ============================================================================
-- Helpers
-- ============================================================================

procedure clear_entry(var e : entry_t);
begin
  e.valid := false;
  undefine e.bank;
  undefine e.seq;
end;

procedure clear_slot(var s : slot_t);
begin
  s.valid := false;
  undefine s.decoder;
  undefine s.seq;
end;

procedure clear_ret(var r : ret_t);
begin
  r.valid := false;
  undefine r.seq;
end;

function next_seq(s : seq_t) : seq_t;
begin
  return (s + 1) % SEQS;
end;

function presents(f : fifo_state_t) : boolean;
begin
#ifdef FAULT_HOLD
  -- Fault: the grant comes back too late to stop the next presentation
  return f.head.valid;
#else
  return f.head.valid & !f.waiting;
#endif
end;

-- ============================================================================
-- Reset
-- ============================================================================

startstate "reset"
begin
  for d : decoder_t do
    dec[d].credits := CREDITS;
    dec[d].credit_in := false;
    clear_entry(dec[d].request);
    dec[d].issue_seq := 0;
    dec[d].expect_seq := 0;
    dec[d].outstanding := 0;
    clear_ret(dec[d].ret_in);
    clear_entry(fifo[d].head);
    fifo[d].waiting := false;
    for i : stored_t do
      clear_entry(fifo[d].stored[i]);
    end;
    fifo[d].count := 0;
    fifo[d].credit_out := false;
    fifo[d].grant := false;
    clear_ret(fifo[d].ret_reg);
    fifo[d].grant_seq := 0;
  end;
  for b : bank_t do
    bank[b].pointer := 0;
    clear_slot(bank[b].access);
    for i : 0..STAGES-1 do
      clear_slot(bank[b].data[i]);
    end;
  end;
end;

-- ============================================================================
-- One clock cycle
-- ============================================================================

-- Each decoder may issue a request to a bank, and the encoder may write a
-- bank. All registers then take their next state from the old values.
ruleset a0 : action_t; a1 : action_t; write : action_t do
rule "cycle"
  (a0 = NONE | dec[0].credits > 0) & (a1 = NONE | dec[1].credits > 0)
==>
var
  old_dec   : array [decoder_t] of decoder_state_t;
  old_fifo  : array [decoder_t] of fifo_state_t;
  old_bank  : array [bank_t] of bank_state_t;
  act       : array [decoder_t] of action_t;
  present   : array [decoder_t] of boolean;
  granted   : array [decoder_t] of boolean;
  pop       : boolean;
  head_free : boolean;
  take_stored   : boolean;
  take_incoming : boolean;
  push      : boolean;
  found     : boolean;
  chosen    : decoder_t;
  candidate : decoder_t;
  returns   : 0..BANKS;
begin
  old_dec := dec;
  old_fifo := fifo;
  old_bank := bank;
  act[0] := a0;
  act[1] := a1;

  -- Heads presented this cycle
  for d : decoder_t do
    present[d] := presents(old_fifo[d]);
    granted[d] := false;
  end;

  -- Bank arbiters, write first, then round robin
  for b : bank_t do
    found := false;
    chosen := old_bank[b].pointer;
    for i : decoder_t do
      candidate := (old_bank[b].pointer + i) % DECODERS;
      if !found & present[candidate] & old_fifo[candidate].head.bank = b then
        found := true;
        chosen := candidate;
      end;
    end;
    if found & write != b then
      granted[chosen] := true;
      assert old_fifo[chosen].head.seq = old_fifo[chosen].grant_seq "request granted twice or out of order";
      fifo[chosen].grant_seq := next_seq(old_fifo[chosen].grant_seq);
      bank[b].pointer := (chosen + 1) % DECODERS;
      bank[b].access.valid := true;
      bank[b].access.decoder := chosen;
      bank[b].access.seq := old_fifo[chosen].head.seq;
    else
      clear_slot(bank[b].access);
    end;
    if b = 1 then
      for i : 0..STAGES-1 do
        if i = 0 then
          bank[b].data[0] := old_bank[b].access;
        else
          bank[b].data[i] := old_bank[b].data[i - 1];
        end;
      end;
    else
      bank[b].data[STAGES - 1] := old_bank[b].access;
    end;
  end;

  -- Request FIFOs
  for d : decoder_t do
#ifdef FAULT_SAME_CYCLE_POP
    -- Fault: the head leaves the FIFO in the cycle it is presented
    pop := present[d];
#elif defined(FAULT_HOLD)
    pop := old_fifo[d].grant;
#else
    pop := old_fifo[d].waiting & old_fifo[d].grant;
#endif
    head_free := !old_fifo[d].head.valid | pop;
    take_stored := head_free & old_fifo[d].count != 0;
    take_incoming := head_free & old_fifo[d].count = 0 & old_dec[d].request.valid;
    push := old_dec[d].request.valid & !take_incoming;

    if take_stored then
      fifo[d].head := old_fifo[d].stored[0];
      for i : stored_t do
        if i < CREDITS - 2 then
          fifo[d].stored[i] := old_fifo[d].stored[i + 1];
        end;
      end;
      clear_entry(fifo[d].stored[CREDITS - 2]);
    elsif take_incoming then
      fifo[d].head := old_dec[d].request;
    elsif pop then
      clear_entry(fifo[d].head);
    end;

    if push then
      assert fifo[d].count - (take_stored ? 1 : 0) < CREDITS - 1 "request FIFO overflow";
      fifo[d].stored[old_fifo[d].count - (take_stored ? 1 : 0)] := old_dec[d].request;
    end;
    fifo[d].count := old_fifo[d].count + (push ? 1 : 0) - (take_stored ? 1 : 0);
    fifo[d].waiting := present[d];
    fifo[d].grant := granted[d];
    fifo[d].credit_out := pop;
  end;

  -- Return registers, one bank at most per decoder
  for d : decoder_t do
    returns := 0;
    clear_ret(fifo[d].ret_reg);
    for b : bank_t do
      if old_bank[b].data[STAGES - 1].valid & old_bank[b].data[STAGES - 1].decoder = d then
        returns := returns + 1;
        fifo[d].ret_reg.valid := true;
        fifo[d].ret_reg.seq := old_bank[b].data[STAGES - 1].seq;
      end;
    end;
    assert returns <= 1 "two banks return to one decoder in one cycle";
  end;

  -- Decoders
  for d : decoder_t do
    if old_dec[d].ret_in.valid then
      assert old_dec[d].ret_in.seq = old_dec[d].expect_seq "return lost or out of order";
      dec[d].expect_seq := next_seq(old_dec[d].expect_seq);
      dec[d].outstanding := dec[d].outstanding - 1;
    end;
    dec[d].ret_in := old_fifo[d].ret_reg;

    dec[d].credit_in := old_fifo[d].credit_out;
    dec[d].credits := old_dec[d].credits - (act[d] != NONE ? 1 : 0) + (old_dec[d].credit_in ? 1 : 0);
    if act[d] != NONE then
      dec[d].request.valid := true;
      dec[d].request.bank := act[d];
      dec[d].request.seq := old_dec[d].issue_seq;
      dec[d].issue_seq := next_seq(old_dec[d].issue_seq);
      assert dec[d].outstanding < SEQS - 1 "sequence numbers too few for the requests in flight";
      dec[d].outstanding := dec[d].outstanding + 1;
    else
      clear_entry(dec[d].request);
    end;
  end;
end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

-- A credit is held by the decoder, by a request on its way, or by a return pulse
invariant "credits conserved"
  forall d : decoder_t do
    dec[d].credits + (dec[d].request.valid ? 1 : 0) + (fifo[d].head.valid ? 1 : 0)
      + fifo[d].count + (fifo[d].credit_out ? 1 : 0) + (dec[d].credit_in ? 1 : 0) = CREDITS
  end;

-- Every request ever issued can still come back
liveness "all requests return"
  forall d : decoder_t do
    dec[d].outstanding = 0
  end;
