-- ----------------------------------------------------------------------------
-- bank_pipe.m : bank read-modify-write pipeline, cycle by cycle
-- ----------------------------------------------------------------------------

-- ----------------------------------------------------------------------------
-- Sizes and switches
-- ----------------------------------------------------------------------------

const
  WORDS             : 2;
  COUNT_MAX         : 3;
  INC_MAX           : 2;

  BAD_AGE1          : false;
  BAD_AGE2          : false;
  BAD_FORWARDING    : false;
  BAD_PRIORITY      : false;
  BAD_CLEAR_FORWARD : false;

type
  word_t   : scalarset(WORDS);
  count_t  : 0..COUNT_MAX;
  inc_t    : 0..INC_MAX;
  sum_t    : 0..COUNT_MAX + INC_MAX;
  source_t : enum { FROM_WRITE, FROM_LAST, FROM_OLDER, FROM_SRAM, FROM_ZERO };

  -- expect is a ghost field: the word after an update, or the result of a
  -- sweep op. Fields of an empty stage stay undefined.
  op_t : record
    valid  : boolean;
    sweep  : boolean;
    addr   : word_t;
    inc    : inc_t;
    expect : count_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  send_op     : op_t;
  input_op    : op_t;
  read_op     : op_t;
  sum_op      : op_t;
  sum_source  : source_t;
  write_op    : op_t;
  last_op     : op_t;

  sram        : array[word_t] of count_t;
  sram_rdata  : count_t;
  read_data   : count_t;
  write_data  : count_t;
  last_data   : count_t;
  older_data  : count_t;

  -- ghost: events of each word in send order
  ghost       : array[word_t] of count_t;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

function saturate(value : sum_t) : count_t;
begin
  if value > COUNT_MAX then
    return COUNT_MAX;
  end;
  return value;
end;

procedure empty(var op : op_t);
begin
  undefine op;
  op.valid := false;
end;

function holds(op : op_t; a : word_t) : boolean;
begin
  return op.valid & op.addr = a;
end;

-- A matching sweep op forwards zero.
function forward(ahead : op_t; register : source_t) : source_t;
begin
  if ahead.sweep & !BAD_CLEAR_FORWARD then
    return FROM_ZERO;
  end;
  return register;
end;

-- The source of the word an op adds to, chosen at its read stage against
-- the ops one, two and three ahead. The youngest match wins.
function source(op : op_t; ahead1 : op_t; ahead2 : op_t; ahead3 : op_t) : source_t;
var
  match1 : boolean;
  match2 : boolean;
  match3 : boolean;
begin
  match1 := holds(ahead1, op.addr) & !BAD_AGE1;
  match2 := holds(ahead2, op.addr) & !BAD_AGE2;
  match3 := holds(ahead3, op.addr) & !BAD_FORWARDING;

  if BAD_PRIORITY then
    if match3 then
      return forward(ahead3, FROM_OLDER);
    elsif match2 then
      return forward(ahead2, FROM_LAST);
    elsif match1 then
      return forward(ahead1, FROM_WRITE);
    end;
    return FROM_SRAM;
  end;

  if match1 then
    return forward(ahead1, FROM_WRITE);
  elsif match2 then
    return forward(ahead2, FROM_LAST);
  elsif match3 then
    return forward(ahead3, FROM_OLDER);
  end;
  return FROM_SRAM;
end;

function in_flight(a : word_t) : boolean;
begin
  return holds(send_op, a) | holds(input_op, a) | holds(read_op, a)
       | holds(sum_op, a) | holds(write_op, a);
end;

-- ----------------------------------------------------------------------------
-- One clock edge
-- ----------------------------------------------------------------------------

-- Data registers that no later op will use are left undefined, so that
-- states differ only in what matters.
procedure edge(next_op : op_t);
var
  base            : count_t;
  sum             : count_t;
  next_source     : source_t;
  input_source    : source_t;
  next_write_data : count_t;
  next_read_data  : count_t;
  next_rdata      : count_t;
  next_last_data  : count_t;
  next_older_data : count_t;
  keep_last       : boolean;
begin
  -- sum stage: forwarding select and saturating add
  undefine next_write_data;
  if sum_op.valid then
    switch sum_source
      case FROM_WRITE: base := write_data;
      case FROM_LAST:  base := last_data;
      case FROM_OLDER: base := older_data;
      case FROM_SRAM:  base := read_data;
      case FROM_ZERO:  base := 0;
    end;
    sum := saturate(base + sum_op.inc);

    -- A sweep op's sum moves unchanged to the result register, so it is
    -- checked here. Its write data is never used again.
    if sum_op.sweep then
      assert sum = sum_op.expect "sweep result differs from the events";
      if BAD_CLEAR_FORWARD then
        next_write_data := sum;
      end;
    else
      assert sum = sum_op.expect "word count differs from the events";
      next_write_data := sum;
    end;
  end;

  -- read stage: compares against the ops ahead, then the read data register
  undefine next_source;
  undefine next_read_data;
  if read_op.valid then
    next_source := source(read_op, sum_op, write_op, last_op);
    if next_source = FROM_SRAM then
      assert !isundefined(sram_rdata) "port A data used for a word written on the same edge";
      next_read_data := sram_rdata;
    end;
  end;

  -- port A samples the input register; a word port B writes on the same
  -- edge reads as undefined
  undefine next_rdata;
  undefine input_source;
  if input_op.valid then
    input_source := source(input_op, read_op, sum_op, write_op);
    if input_source = FROM_SRAM & !holds(write_op, input_op.addr) then
      next_rdata := sram[input_op.addr];
    end;
  end;

  -- port B write, and the last two written ops kept for forwarding
  undefine next_last_data;
  undefine next_older_data;
  if write_op.valid then
    if write_op.sweep then
      sram[write_op.addr] := 0;
    else
      sram[write_op.addr] := write_data;
    end;
    keep_last := (read_op.valid & next_source = FROM_LAST)
               | (input_op.valid & input_source = FROM_OLDER);
    if keep_last then
      next_last_data := write_data;
    end;
  end;
  if read_op.valid & next_source = FROM_OLDER then
    next_older_data := last_data;
  end;

  -- registers; a written op is kept only where the next read compare
  -- would match it, and past the add an op needs no inc or expect
  if write_op.valid & holds(input_op, write_op.addr) then
    last_op := write_op;
  else
    empty(last_op);
  end;
  write_op := sum_op;
  if write_op.valid then
    undefine write_op.inc;
    undefine write_op.expect;
  end;
  sum_op   := read_op;
  read_op  := input_op;
  input_op := send_op;
  send_op  := next_op;

  if isundefined(next_source) then
    undefine sum_source;
  else
    sum_source := next_source;
  end;
  if isundefined(next_rdata) then
    undefine sram_rdata;
  else
    sram_rdata := next_rdata;
  end;
  if isundefined(next_read_data) then
    undefine read_data;
  else
    read_data := next_read_data;
  end;
  if isundefined(next_write_data) then
    undefine write_data;
  else
    write_data := next_write_data;
  end;
  if isundefined(next_last_data) then
    undefine last_data;
  else
    last_data := next_last_data;
  end;
  if isundefined(next_older_data) then
    undefine older_data;
  else
    older_data := next_older_data;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate "after reset clear"
begin
  empty(send_op);
  empty(input_op);
  empty(read_op);
  empty(sum_op);
  undefine sum_source;
  empty(write_op);
  empty(last_op);
  for a : word_t do
    sram[a]  := 0;
    ghost[a] := 0;
  end;
  undefine sram_rdata;
  undefine read_data;
  undefine write_data;
  undefine last_data;
  undefine older_data;
end;

-- ----------------------------------------------------------------------------
-- Ops from staging, one or none each edge
-- ----------------------------------------------------------------------------

rule "idle"
  true
==>
var
  op : op_t;
begin
  empty(op);
  edge(op);
end;

ruleset a : word_t; inc : 1..INC_MAX do
  rule "update"
    true
  ==>
  var
    op : op_t;
  begin
    op.valid  := true;
    op.sweep  := false;
    op.addr   := a;
    op.inc    := inc;
    op.expect := saturate(ghost[a] + inc);
    ghost[a]  := op.expect;
    edge(op);
  end;
end;

ruleset a : word_t; inc : 0..INC_MAX do
  rule "sweep clear"
    true
  ==>
  var
    op : op_t;
  begin
    op.valid  := true;
    op.sweep  := true;
    op.addr   := a;
    op.inc    := inc;
    op.expect := saturate(ghost[a] + inc);
    ghost[a]  := 0;
    edge(op);
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "word with no op in flight holds its events"
  forall a : word_t do
    !in_flight(a) -> sram[a] = ghost[a]
  end;
