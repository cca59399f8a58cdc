-- ============================================================================
-- store.m : slot write and read protocol of the band store
-- ============================================================================

#ifndef ROWS
#define ROWS 3
#endif
#ifndef PAYLOAD
#define PAYLOAD 2
#endif

const
  TAGS     : 8;
  HALF     : 4;
  COUNTS   : 16;
  H        : ROWS;
  WORDS    : PAYLOAD;
  LAST_POS : WORDS + 1;

type
  tag_t    : 0..TAGS-1;
  count_t  : 0..COUNTS-1;
  row_t    : 0..H-1;
  slot_t   : 0..1;
  word_t   : 0..WORDS-1;
  pos_t    : 0..LAST_POS;
  decoder_t : scalarset(2);

  desc_t : record
    valid : boolean;
    tag   : tag_t;
  end;

  kind_t : enum { MSG_DESC, MSG_WORD };

  -- A read return, with the ghost flag of a read taken during a slot write
  message_t : record
    valid   : boolean;
    kind    : kind_t;
    pos     : pos_t;
    desc    : desc_t;
    data    : tag_t;
    tainted : boolean;
  end;

  fetch_t : record
    valid : boolean;
    slot  : slot_t;
  end;

  dstate_t : enum { D_ROW, D_FETCH, D_DRAIN };
  outcome_t : enum { O_RETRY, O_OVERRUN };
  class_t : enum { C_WAIT, C_DONE, C_AHEAD };

  decoder_state_t : record
    state     : dstate_t;
    y         : row_t;
    first_row : row_t;
    other     : boolean;
    last_tag  : tag_t;
    last_valid : boolean;
    -- Ghost tag of the input row at the output row, for the writer bound
    position  : tag_t;
    position_valid : boolean;
    fetch_tag : tag_t;
    next_pos  : pos_t;
    words_ok  : boolean;
    tainted   : boolean;
    outcome   : outcome_t;
    shown     : count_t;
    shown_valid : boolean;
    toggle    : boolean;
    queue     : array [0..1] of fetch_t;
    serve_pos : pos_t;
    channel   : message_t;
  end;

var
  -- Band store, one input, one slice per row
  desc       : array [slot_t] of desc_t;
  word       : array [slot_t] of array [word_t] of tag_t;
  owned      : array [slot_t] of boolean;
  clear_pos  : 0..2;
  store_ready : boolean;

  -- Encoder write port
  w_phase    : 0..LAST_POS + 1;
  w_tag      : tag_t;
  w_index    : row_t;
  w_count    : count_t;
  row_of     : array [tag_t] of 0..H;

  -- Row done event and progress kept by the top
  done_valid : boolean;
  done_index : row_t;
  done_tag   : tag_t;
  p_done     : boolean;
  p_index    : row_t;
  p_tag      : tag_t;

  dec : array [decoder_t] of decoder_state_t;

-- ============================================================================
-- Helpers
-- ============================================================================

function minus(a : tag_t; b : tag_t) : tag_t;
begin
  return (a + TAGS - b) % TAGS;
end;

function slot_of(t : tag_t) : slot_t;
begin
  return t % 2;
end;

procedure clear_message(var m : message_t);
begin
  m.valid := false;
  undefine m.kind;
  undefine m.pos;
  undefine m.desc;
  undefine m.data;
  undefine m.tainted;
end;

procedure issue_fetch(d : decoder_t);
begin
  if !dec[d].queue[0].valid then
    dec[d].queue[0].valid := true;
    dec[d].queue[0].slot := slot_of(dec[d].fetch_tag);
    dec[d].serve_pos := 0;
  else
    assert !dec[d].queue[1].valid "more than two fetches in flight";
    dec[d].queue[1].valid := true;
    dec[d].queue[1].slot := slot_of(dec[d].fetch_tag);
  end;
  dec[d].state := D_FETCH;
  dec[d].next_pos := 0;
  dec[d].words_ok := true;
  dec[d].tainted := false;
  undefine dec[d].outcome;
end;

procedure end_row(d : decoder_t);
begin
  dec[d].state := D_ROW;
  dec[d].y := (dec[d].y + 1) % H;
  if dec[d].position_valid then
    dec[d].position := (dec[d].position + 1) % TAGS;
  end;
  dec[d].toggle := !dec[d].toggle;
  undefine dec[d].fetch_tag;
  undefine dec[d].next_pos;
  undefine dec[d].words_ok;
  undefine dec[d].tainted;
  undefine dec[d].outcome;
end;

-- Ghost row count of a tag that the writer wrote less than TAGS rows ago
function count_of(t : tag_t) : count_t;
begin
  return (w_count + COUNTS - minus(w_tag, t)) % COUNTS;
end;

-- A row given up as grey is passed, and later rows must come after it
procedure pass_row(d : decoder_t; t : tag_t);
begin
  dec[d].shown := count_of(t);
  dec[d].shown_valid := true;
end;

procedure show_slot(d : decoder_t);
var
  t : tag_t;
  c : count_t;
begin
  t := dec[d].fetch_tag;
  c := count_of(t);
  assert dec[d].words_ok "slot shown with data of another row";
  assert !dec[d].tainted "slot shown with a word read while the writer owned it";
  assert row_of[t] = dec[d].y "slot shown in the wrong output row or not written since reset";
  if dec[d].shown_valid then
    assert (c + COUNTS - dec[d].shown) % COUNTS != 0 & (c + COUNTS - dec[d].shown) % COUNTS <= COUNTS / 2 "rows shown out of order";
  end;
  dec[d].shown := c;
  dec[d].shown_valid := true;
  end_row(d);
end;

-- A decoder is never stalled long enough for an input to lead the row it
-- waits for by H - 1 rows, or the row it fetches by H rows. Beyond that the
-- index and the eight tags no longer tell the lead apart. A decoder that
-- passes rows of a lost input runs up to H - 1 rows ahead of the writer.
function too_far(lead : tag_t; limit : tag_t) : boolean;
begin
  return lead > limit & lead <= TAGS - H;
end;

-- Rows above the window belong to a window of another input, which is lost
function other_row(d : decoder_t) : boolean;
begin
  return dec[d].other & dec[d].y < dec[d].first_row;
end;

function distance(d : decoder_t) : row_t;
begin
  return (p_index + H - dec[d].y) % H;
end;

function row_tag(d : decoder_t) : tag_t;
begin
  return minus(p_tag, distance(d));
end;

-- The tag of the row must be newer than the last one taken from the input
function row_class(d : decoder_t) : class_t;
var
  step : tag_t;
begin
  if !p_done then
    return C_WAIT;
  end;
-- Fault: without the tag test the progress index alone decides
#ifndef FAULT_INDEX_RULE
  if dec[d].last_valid then
    step := minus(row_tag(d), dec[d].last_tag);
    if step = 0 | step >= HALF then
      return C_WAIT;
    end;
  end;
#endif
  if distance(d) <= 1 then
    return C_DONE;
  end;
-- Without a last tag an input two or more rows away may be behind, so it
-- is waited for and never taken as overwritten
#ifndef FAULT_INDEX_RULE
  if !dec[d].last_valid then
    return C_WAIT;
  end;
#endif
  if distance(d) + 2 <= H then
    return C_AHEAD;
  else
    return C_WAIT;
  end;
end;

-- ============================================================================
-- Reset, with arbitrary descriptors and words left from before
-- ============================================================================

ruleset g0 : tag_t; g1 : tag_t; v0 : boolean; v1 : boolean; y0 : row_t; o : boolean do
startstate "core reset"
  desc[0].valid := v0;
  desc[0].tag := g0;
  desc[1].valid := v1;
  desc[1].tag := g1;
  for w : word_t do
    word[0][w] := g0;
    word[1][w] := g1;
  end;
  for s : slot_t do
    owned[s] := false;
  end;
  clear_pos := 0;
#ifdef FAULT_NO_CLEAR
  store_ready := true;
#else
  store_ready := false;
#endif
  w_phase := 0;
  w_tag := 0;
  w_index := 0;
  w_count := 0;
  for t : tag_t do
    row_of[t] := H;
  end;
  done_valid := false;
  undefine done_index;
  undefine done_tag;
  p_done := false;
  p_index := 0;
  p_tag := 0;
  for d : decoder_t do
    dec[d].state := D_ROW;
    dec[d].y := 0;
    dec[d].first_row := y0;
#ifdef NO_LOST_ROWS
    dec[d].other := false;
#else
    dec[d].other := o;
#endif
    undefine dec[d].last_tag;
    dec[d].last_valid := false;
    undefine dec[d].position;
    dec[d].position_valid := false;
    undefine dec[d].fetch_tag;
    undefine dec[d].next_pos;
    undefine dec[d].words_ok;
    undefine dec[d].tainted;
    undefine dec[d].outcome;
    undefine dec[d].shown;
    dec[d].shown_valid := false;
    dec[d].toggle := false;
    for i : 0..1 do
      dec[d].queue[i].valid := false;
      undefine dec[d].queue[i].slot;
    end;
    undefine dec[d].serve_pos;
    clear_message(dec[d].channel);
  end;
end;
end;

-- ============================================================================
-- Descriptor clear
-- ============================================================================

rule "clear descriptor"
  !store_ready
==>
begin
  desc[clear_pos].valid := false;
  desc[clear_pos].tag := 0;
  if clear_pos = 1 then
    store_ready := true;
    clear_pos := 0;
  else
    clear_pos := clear_pos + 1;
  end;
end;

-- ============================================================================
-- Encoder writes one slot per row
-- ============================================================================

function writer_may_start() : boolean;
begin
  for d : decoder_t do
    if dec[d].position_valid then
      if dec[d].state = D_ROW & too_far(minus(w_tag, dec[d].position), H - 2) then
        return false;
      end;
      if dec[d].state != D_ROW & too_far(minus(w_tag, dec[d].position), H - 1) then
        return false;
      end;
    end;
  end;
  return true;
end;

rule "write descriptor invalid"
  store_ready & w_phase = 0 & writer_may_start()
==>
begin
  desc[slot_of(w_tag)].valid := false;
  desc[slot_of(w_tag)].tag := w_tag;
  owned[slot_of(w_tag)] := true;
  row_of[w_tag] := w_index;
  w_phase := 1;
end;

rule "write payload word"
  w_phase >= 1 & w_phase <= WORDS
==>
begin
  word[slot_of(w_tag)][w_phase - 1] := w_tag;
  w_phase := w_phase + 1;
end;

rule "write descriptor valid"
  w_phase = LAST_POS
==>
begin
  desc[slot_of(w_tag)].valid := true;
  owned[slot_of(w_tag)] := false;
  w_phase := LAST_POS + 1;
end;

rule "send row done"
  w_phase = LAST_POS + 1 & !done_valid
==>
begin
  done_valid := true;
  done_index := w_index;
  done_tag := w_tag;
  w_tag := (w_tag + 1) % TAGS;
  w_count := (w_count + 1) % COUNTS;
  w_index := (w_index + 1) % H;
  w_phase := 0;
end;

rule "update progress"
  done_valid
==>
begin
  p_done := true;
  p_index := done_index;
  p_tag := done_tag;
  done_valid := false;
  undefine done_index;
  undefine done_tag;
end;

-- ============================================================================
-- Decoders
-- ============================================================================

ruleset d : decoder_t do

-- Rows in the window of a lost input start at once and show grey. The last
-- tag of the modelled input moves on by one, as in every row that takes
-- nothing from it.
rule "row of a lost input"
  store_ready & dec[d].state = D_ROW & other_row(d)
==>
begin
-- Fault: the last tag is kept, so it falls behind the input
#ifndef FAULT_STALE_TAG
  if dec[d].last_valid then
    dec[d].last_tag := (dec[d].last_tag + 1) % TAGS;
  end;
#endif
  end_row(d);
end;

-- Rows without a window wait for the live input as well. A first row may
-- find the writer further ahead than the bound allows, so it waits until the
-- bound holds.
rule "start row"
  store_ready & dec[d].state = D_ROW & !other_row(d) & row_class(d) != C_WAIT
  & !too_far(minus(w_tag, row_tag(d)), H - 1)
==>
var
  c : class_t;
  t : tag_t;
begin
  c := row_class(d);
  t := row_tag(d);
  dec[d].last_tag := t;
  dec[d].last_valid := true;
  dec[d].position := t;
  dec[d].position_valid := true;
  if dec[d].y >= dec[d].first_row & c = C_DONE then
    dec[d].fetch_tag := t;
    issue_fetch(d);
  else
    pass_row(d, t);
    end_row(d);
  end;
end;

-- The bank returns the next read of the oldest fetch
rule "bank read"
  dec[d].queue[0].valid & !dec[d].channel.valid
==>
var
  s : slot_t;
  p : pos_t;
begin
  s := dec[d].queue[0].slot;
  p := dec[d].serve_pos;
  dec[d].channel.valid := true;
  dec[d].channel.pos := p;
  if p = 0 | p = LAST_POS then
    dec[d].channel.kind := MSG_DESC;
    dec[d].channel.desc := desc[s];
    dec[d].channel.tainted := false;
  else
    dec[d].channel.kind := MSG_WORD;
    dec[d].channel.data := word[s][p - 1];
    dec[d].channel.tainted := owned[s];
  end;
  if p = LAST_POS then
    dec[d].queue[0] := dec[d].queue[1];
    dec[d].queue[1].valid := false;
    undefine dec[d].queue[1].slot;
    if dec[d].queue[0].valid then
      dec[d].serve_pos := 0;
    else
      undefine dec[d].serve_pos;
      undefine dec[d].queue[0].slot;
    end;
  else
    dec[d].serve_pos := p + 1;
  end;
end;

rule "take return"
  dec[d].channel.valid
==>
var
  m : message_t;
  p : pos_t;
begin
  m := dec[d].channel;
  clear_message(dec[d].channel);
  assert dec[d].state != D_ROW "return while no fetch is in progress";
  p := dec[d].next_pos;
  if p = 0 | p = LAST_POS then
    assert m.kind = MSG_DESC & m.pos = p "descriptor expected";
  else
    assert m.kind = MSG_WORD & m.pos = p "payload word expected";
  end;

  if dec[d].state = D_DRAIN then
    if p = LAST_POS then
      if dec[d].outcome = O_RETRY then
        issue_fetch(d);
      else
        pass_row(d, dec[d].fetch_tag);
        end_row(d);
      end;
    else
      dec[d].next_pos := p + 1;
    end;
  elsif p = 0 then
    if !m.desc.valid | m.desc.tag = minus(dec[d].fetch_tag, 2) then
      dec[d].outcome := O_RETRY;
    elsif m.desc.tag != dec[d].fetch_tag then
      dec[d].outcome := O_OVERRUN;
    end;
    if isundefined(dec[d].outcome) then
      dec[d].next_pos := 1;
    else
#ifdef FAULT_NO_DRAIN
      -- Fault: the decision is acted on at once and the later returns are not awaited
      if dec[d].outcome = O_RETRY then
        issue_fetch(d);
      else
        end_row(d);
      end;
#else
      dec[d].state := D_DRAIN;
      dec[d].next_pos := 1;
#endif
    end;
  elsif p = LAST_POS then
    if m.desc.valid & m.desc.tag = dec[d].fetch_tag then
      show_slot(d);
    else
      pass_row(d, dec[d].fetch_tag);
      end_row(d);
    end;
  else
    dec[d].words_ok := dec[d].words_ok & m.data = dec[d].fetch_tag;
    dec[d].tainted := dec[d].tainted | m.tainted;
    dec[d].next_pos := p + 1;
  end;
end;

end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "writer owns only the slot it writes"
  forall s : slot_t do
    owned[s] -> (w_phase >= 1 & w_phase <= LAST_POS & slot_of(w_tag) = s)
  end;

liveness "every decoder finishes rows"
  forall d : decoder_t do
    dec[d].toggle
  end;

liveness "every decoder finishes rows again"
  forall d : decoder_t do
    !dec[d].toggle
  end;
