-- ----------------------------------------------------------------------------
-- staging.m : staging, send and sweep protocol of one bank
-- ----------------------------------------------------------------------------

-- ----------------------------------------------------------------------------
-- Sizes, timing and switches
-- ----------------------------------------------------------------------------

const
  ENTRIES           : 2;
  WORDS             : 3;   -- the slot rule is written for three words
  UPDATE_MAX        : 2;
  COUNT_MAX         : 3;
  DROP_MAX          : 3;
  ENTRY_MAX         : ENTRIES * UPDATE_MAX;
  INCS              : UPDATE_MAX * UPDATE_MAX * UPDATE_MAX;

  -- edges counted from the one that samples the pix_sf_end slot
  ENTRY_EDGE        : 4;
  SEND_LAST         : 5;
  SWEEP_FIRST       : 9;

  BAD_SEND_MATCH    : false;
  BAD_SWEEP_SAT     : false;
  BAD_HOLE_SKIP     : false;

type
  word_t     : 0..WORDS - 1;
  words_t    : 0..WORDS;
  entry_t    : 0..ENTRIES - 1;
  fill_t     : 0..ENTRIES;
  update_t   : 0..UPDATE_MAX;
  pend_t     : 0..ENTRY_MAX;
  count_t    : 0..COUNT_MAX;
  read_t     : 0..COUNT_MAX + ENTRY_MAX;
  drop_t     : 0..DROP_MAX;
  edge_t     : 0..SWEEP_FIRST;
  phase_t    : enum { ACQUIRE, GAP };
  order_t    : 0..15;
  incs_t     : 0..INCS - 1;

  -- An occupied entry is valid, or a hole left by the sweep until the head
  -- steps over it. rank and wait are ghost fields: the valid entries
  -- allocated earlier, and the send edges the entry has waited through.
  entry_rec : record
    occupied : boolean;
    valid    : boolean;
    addr     : word_t;
    count    : pend_t;
    rank     : entry_t;
    wait     : entry_t;
  end;

  update_rec : record
    addr : word_t;
    inc  : update_t;
  end;

  slot_rec : record
    size    : words_t;
    updates : array[word_t] of update_rec;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  phase        : phase_t;
  gap_edge     : edge_t;
  sweep_word   : words_t;

  entries      : array[entry_t] of entry_rec;
  head         : entry_t;
  tail         : entry_t;
  drops        : drop_t;

  -- sweep lookup register: the hit entry is taken one edge later
  sweep_taking : boolean;
  sweep_addr   : word_t;
  sweep_hit    : boolean;
  sweep_entry  : entry_t;

  sram         : array[word_t] of count_t;

  ghost_hist   : array[word_t] of count_t;
  ghost_drops  : drop_t;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

function saturate(value : read_t) : count_t;
begin
  if value > COUNT_MAX then
    return COUNT_MAX;
  end;
  return value;
end;

function add_drops(value : drop_t; inc : update_t) : drop_t;
begin
  if value + inc > DROP_MAX then
    return DROP_MAX;
  end;
  return value + inc;
end;

function step(e : entry_t; n : fill_t) : entry_t;
begin
  return (e + n) % ENTRIES;
end;

function distance(origin : entry_t; e : entry_t) : entry_t;
begin
  return (e + ENTRIES - origin) % ENTRIES;
end;

function valid_count() : fill_t;
var
  n : fill_t;
begin
  n := 0;
  for e : entry_t do
    if entries[e].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function occupied_count() : fill_t;
var
  n : fill_t;
begin
  n := 0;
  for e : entry_t do
    if entries[e].occupied then
      n := n + 1;
    end;
  end;
  return n;
end;

function pending(a : word_t) : pend_t;
var
  n : pend_t;
begin
  n := 0;
  for e : entry_t do
    if entries[e].valid & entries[e].addr = a then
      n := n + entries[e].count;
    end;
  end;
  return n;
end;

-- valid entries between the head and e, in ring order
function ring_rank(e : entry_t) : fill_t;
var
  n : fill_t;
begin
  n := 0;
  for f : entry_t do
    if entries[f].valid & distance(head, f) < distance(head, e) then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure free_entry(e : entry_t);
begin
  undefine entries[e];
  entries[e].occupied := false;
  entries[e].valid    := false;
end;

-- The entry stays occupied as a hole. Ranks behind it move up.
procedure invalidate(e : entry_t);
var
  rank : entry_t;
begin
  rank := entries[e].rank;
  undefine entries[e];
  entries[e].occupied := true;
  entries[e].valid    := false;
  for f : entry_t do
    if entries[f].valid & entries[f].rank > rank then
      entries[f].rank := entries[f].rank - 1;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Bank, taken as one in-order read-modify-write (bank_pipe.m checks that
-- the pipeline gives the same results)
-- ----------------------------------------------------------------------------

procedure bank_update(a : word_t; inc : pend_t);
begin
  sram[a] := saturate(sram[a] + inc);
end;

function bank_read_clear(a : word_t; inc : pend_t) : count_t;
var
  sum : read_t;
begin
  sum := sram[a] + inc;
  sram[a] := 0;
  if BAD_SWEEP_SAT then
    return sum % (COUNT_MAX + 1);
  end;
  return saturate(sum);
end;

-- ----------------------------------------------------------------------------
-- Staging, one edge
-- ----------------------------------------------------------------------------

procedure staging_edge(slot : slot_rec; send_on : boolean; request : boolean; request_addr : word_t);
var
  allowed    : boolean;
  send       : boolean;
  hole       : boolean;
  take       : boolean;
  matched    : boolean;
  taken      : array[word_t] of boolean;
  unmatched  : words_t;
  a          : word_t;
  inc        : update_t;
  result     : count_t;
  next_hit   : boolean;
  next_entry : entry_t;
begin
  -- sweep lookup for the next edge, from the entries before this edge
  next_hit := false;
  undefine next_entry;
  if request then
    assert !send_on "sweep request while sending is enabled";
    assert slot.size = 0 "sweep request with word updates arriving";
    for e : entry_t do
      if entries[e].valid & entries[e].addr = request_addr then
        assert !next_hit "two entries match one sweep request";
        next_hit   := true;
        next_entry := e;
      end;
    end;
  end;

  -- send or sweep op into the output register
  allowed := send_on & !sweep_taking;
  send    := allowed & entries[head].valid;
  hole    := !BAD_HOLE_SKIP & entries[head].occupied & !entries[head].valid;
  take    := sweep_taking & sweep_hit;
  if take then
    take := entries[sweep_entry].valid;
  end;

  if sweep_taking then
    if take then
      result := bank_read_clear(sweep_addr, entries[sweep_entry].count);
    else
      result := bank_read_clear(sweep_addr, 0);
    end;

    -- the top checks pk_rdata, and pk_drops with word 0
    assert result = ghost_hist[sweep_addr] "sweep result differs from the events";
    ghost_hist[sweep_addr] := 0;
    if sweep_addr = 0 then
      assert drops = ghost_drops "drop count differs from the dropped events";
      drops       := 0;
      ghost_drops := 0;
    end;
  elsif send then
    assert entries[head].rank = 0 "send out of arrival order";
    bank_update(entries[head].addr, entries[head].count);
  end;

  -- match, the entry leaving at this edge excepted
  for k : word_t do
    taken[k] := true;
    if k < slot.size then
      a       := slot.updates[k].addr;
      inc     := slot.updates[k].inc;
      matched := false;
      for e : entry_t do
        if entries[e].valid & entries[e].addr = a
           & (BAD_SEND_MATCH | !(allowed & e = head))
           & !(take & e = sweep_entry) then
          assert !matched "two entries match one word update";
          assert entries[e].count + inc <= ENTRY_MAX "entry count passes its bound";
          entries[e].count := entries[e].count + inc;
          ghost_hist[a]    := saturate(ghost_hist[a] + inc);
          matched := true;
        end;
      end;
      taken[k] := matched;
    end;
  end;

  -- allocate: the n-th unmatched update takes the entry n past the tail if
  -- n < ENTRIES and that entry was free before this edge, else it is dropped
  unmatched := 0;
  for k : word_t do
    if !taken[k] then
      a   := slot.updates[k].addr;
      inc := slot.updates[k].inc;
      if unmatched < ENTRIES & !entries[step(tail, unmatched % ENTRIES)].occupied then
        ghost_hist[a] := saturate(ghost_hist[a] + inc);
      else
        drops       := add_drops(drops, inc);
        ghost_drops := add_drops(ghost_drops, inc);
        taken[k]    := true;
      end;
      unmatched := unmatched + 1;
    end;
  end;

  -- entries waiting through a send edge
  if allowed then
    for e : entry_t do
      if entries[e].valid & !(send & e = head) then
        assert entries[e].wait < ENTRIES - 1 "entry waits past its send edge";
        entries[e].wait := entries[e].wait + 1;
      end;
    end;
  end;

  -- entries leaving at this edge
  if take then
    invalidate(sweep_entry);
  end;
  if send then
    invalidate(head);
  end;
  if send | hole then
    free_entry(head);
    head := step(head, 1);
  end;

  -- entries filled at this edge
  for k : word_t do
    if !taken[k] then
      entries[tail].occupied := true;
      entries[tail].valid    := true;
      entries[tail].addr     := slot.updates[k].addr;
      entries[tail].count    := slot.updates[k].inc;
      entries[tail].rank     := valid_count() - 1;
      entries[tail].wait     := 0;
      tail := step(tail, 1);
    end;
  end;

  sweep_taking := request;
  sweep_hit    := next_hit;
  if request then
    sweep_addr := request_addr;
  else
    undefine sweep_addr;
  end;
  if next_hit then
    sweep_entry := next_entry;
  else
    undefine sweep_entry;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate "after reset clear"
begin
  phase := ACQUIRE;
  undefine gap_edge;
  sweep_word := 0;
  for e : entry_t do
    free_entry(e);
  end;
  head  := 0;
  tail  := 0;
  drops := 0;
  sweep_taking := false;
  undefine sweep_addr;
  sweep_hit := false;
  undefine sweep_entry;
  for a : word_t do
    sram[a]       := 0;
    ghost_hist[a] := 0;
  end;
  ghost_drops := 0;
end;

-- ----------------------------------------------------------------------------
-- Acquisition: one slot's word updates reach staging each edge
-- ----------------------------------------------------------------------------

-- A slot brings word updates for distinct words, in the order of their
-- lowest lane. order numbers the 16 ordered sets of three words, and incs
-- holds an inc of 1..UPDATE_MAX for each word update.
function order_size(order : order_t) : words_t;
begin
  if order = 0 then
    return 0;
  elsif order <= 3 then
    return 1;
  elsif order <= 9 then
    return 2;
  end;
  return 3;
end;

function order_word(order : order_t; k : word_t) : word_t;
var
  first  : word_t;
  second : word_t;
begin
  if order <= 3 then
    return order - 1;
  end;
  first := ((order - 4) % 6) / 2;
  if (order - 4) % 2 = 0 then
    second := (first + 1) % 3;
  else
    second := (first + 2) % 3;
  end;
  if k = 0 then
    return first;
  elsif k = 1 then
    return second;
  end;
  return 3 - first - second;
end;

function incs_used(size : words_t) : 1..INCS;
var
  n : 1..INCS;
begin
  n := 1;
  for j : word_t do
    if j < size then
      n := n * UPDATE_MAX;
    end;
  end;
  return n;
end;

function inc_of(incs : incs_t; k : word_t) : update_t;
var
  code : incs_t;
begin
  code := incs;
  for j : word_t do
    if j < k then
      code := code / UPDATE_MAX;
    end;
  end;
  return code % UPDATE_MAX + 1;
end;

ruleset order : order_t; incs : incs_t; last : boolean do
  rule "slot"
    phase = ACQUIRE & incs < incs_used(order_size(order))
  ==>
  var
    slot : slot_rec;
  begin
    undefine slot;
    slot.size := order_size(order);
    for k : word_t do
      if k < slot.size then
        slot.updates[k].addr := order_word(order, k);
        slot.updates[k].inc  := inc_of(incs, k);
      end;
    end;

    staging_edge(slot, true, false, 0);

    -- this edge is sf + ENTRY_EDGE when the slot was the pix_sf_end slot
    if last then
      phase    := GAP;
      gap_edge := ENTRY_EDGE + 1;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Gap: end of sending, then the sweep, which may stall for link room
-- ----------------------------------------------------------------------------

ruleset stall : boolean do
  rule "gap edge"
    phase = GAP & (!stall | gap_edge = SWEEP_FIRST)
  ==>
  var
    slot    : slot_rec;
    request : boolean;
  begin
    undefine slot;
    slot.size := 0;
    request := gap_edge = SWEEP_FIRST & sweep_word < WORDS & !stall;
    staging_edge(slot, gap_edge <= SEND_LAST, request, sweep_word % WORDS);
    if request then
      sweep_word := sweep_word + 1;
    end;
    if gap_edge < SWEEP_FIRST then
      gap_edge := gap_edge + 1;
    end;
  end;
end;

-- The gap ends once every word is swept and the last lookup taken, and
-- pix_open rises. A stall above stands for the records and rebalance.
rule "gap end"
  phase = GAP & sweep_word = WORDS & !sweep_taking
==>
begin
  assert valid_count() = 0 "gap ends with entries pending";
  phase      := ACQUIRE;
  undefine gap_edge;
  sweep_word := 0;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "every event is in the SRAM or a pending entry"
  forall a : word_t do
    ghost_hist[a] = saturate(sram[a] + pending(a))
  end;

invariant "at most one valid entry per word"
  forall e : entry_t do
    forall f : entry_t do
      (e != f & entries[e].valid & entries[f].valid) -> entries[e].addr != entries[f].addr
    end
  end;

invariant "occupied entries run from the head to the tail"
  forall e : entry_t do
    (entries[e].occupied = (distance(head, e) < occupied_count()))
    & (entries[e].valid -> entries[e].occupied)
  end
  & step(head, occupied_count()) = tail;

invariant "valid entries stand in arrival order"
  forall e : entry_t do
    entries[e].valid -> entries[e].rank = ring_rank(e)
  end;

liveness "staging drains and the gap ends"
  phase = ACQUIRE & occupied_count() = 0;
