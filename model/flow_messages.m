-- -----------------------------------------------------------------------------
-- flow_messages.m : flow ownership messages between dispatcher, store and lanes
-- -----------------------------------------------------------------------------

-- Every message is one atomic step, so each agent sees every order of
-- arrival. A context travels as one message, where the links carry four
-- beats, and every scanning operation makes one report. The model is run at
-- the sizes below (LANES, LANE_SLOTS, FLOWS, BEATS), which run_models.sh sets.
--
--   1 lane, 1 slot, 2 flows, all beats    a beat needs an eviction
--   1 lane, 2 slots, 2 flows, all beats   a stream ends while the next
--                                         stream of its flow starts elsewhere
--   1 lane, 2 slots, 3 flows, no last     the victim is chosen among slots
--   2 lanes, 1 slot, 3 flows, no last     a flow resumes in another lane
--
-- BEATS limits the ingress beats: 0 every kind, 1 payload only, 2 payload
-- with or without start of stream. PROGRESS turns the liveness properties on
-- at the small sizes, where rumur can prove them in time. Without them a beat
-- that is never taken still shows as a deadlock, because every rule other than
-- the ingress drains a finite buffer.
--
-- Slot buffers hold 2 entries and report buffers 1 (4 each in the design).
-- Sequence numbers count modulo 2 and a context version changes only when the
-- context leaves a slot or a stream starts, which is enough to see a reorder
-- of neighbours and a stale context.
--
-- BROKEN selects a rule that is deliberately broken, to show that the model
-- finds the fault:
--   1  the evicting entry is freed when the evict is sent, not when the store
--      write completes
--   2  a lane sends an evicted context while its reports still wait in the
--      report buffer of the top

const
  LANES:        1;
  LANE_SLOTS:   1;
  FLOWS:        2;
  DEPTH:        2;
  TOP_REPORTS:  1;
  SEQS:         2;
  VERSIONS:     2;
  BEATS:        0;
  PROGRESS:     true;
  BROKEN:       0;

type
  lane_t:    scalarset(LANES);
  slot_t:    scalarset(LANE_SLOTS);
  flow_t:    scalarset(FLOWS);
  seq_t:     0..SEQS-1;
  version_t: 0..VERSIONS-1;
  parity_t:  0..1;

  entry_state_t: enum { FREE, RESIDENT, EVICTING };

  entry_t: record
    state: entry_state_t;
    flow:  flow_t;
  end;

  -- slot-buffer operations
  op_kind_t: enum { PAYLOAD, CONTROL, CONTEXT, EVICT };

  op_t: record
    kind:    op_kind_t;
    flow:    flow_t;
    closes:  boolean;
    opens:   boolean;
    parity:  parity_t;
    seq:     seq_t;
    version: version_t;
    stream:  parity_t;
  end;

  buffer_t: record
    fill: 0..DEPTH;
    op:   array [0..DEPTH-1] of op_t;
  end;

  report_t: record
    flow:   flow_t;
    parity: parity_t;
    seq:    seq_t;
  end;

  top_fifo_t: record
    fill:   0..TOP_REPORTS;
    report: array [0..TOP_REPORTS-1] of report_t;
  end;

  context_t: record
    valid:   boolean;
    flow:    flow_t;
    parity:  parity_t;
    version: version_t;
  end;

  -- beat held by the dispatcher, with the operations still to send
  stage_t: enum { DECIDE, SENDING };

  beat_t: record
    valid:        boolean;
    flow:         flow_t;
    start:        boolean;
    last:         boolean;
    payload:      boolean;
    stage:        stage_t;
    lane:         lane_t;
    slot:         slot_t;
    send_context: boolean;
    parity:       parity_t;
    version:      version_t;
    send_control: boolean;
    closes:       boolean;
    opens:        boolean;
    send_payload: boolean;
  end;

var
  -- dispatcher
  table:         array [lane_t] of array [slot_t] of entry_t;
  beat:          beat_t;

  -- lanes
  buffer:        array [lane_t] of array [slot_t] of buffer_t;
  slot_context:  array [lane_t] of array [slot_t] of context_t;

  -- top report path and context store
  top_reports:   array [lane_t] of top_fifo_t;
  top_context:   array [lane_t] of context_t;
  store_valid:   array [flow_t] of boolean;
  store_word:    array [flow_t] of version_t;
  store_parity:  array [flow_t] of parity_t;
  store_done:    array [flow_t] of boolean;

  -- checker state
  stream_parity: array [flow_t] of parity_t;
  next_seq:      array [flow_t] of seq_t;
  leave_seq:     array [flow_t] of array [parity_t] of seq_t;
  live_version:  array [flow_t] of array [parity_t] of version_t;

-- -----------------------------------------------------------------------------
-- Queries
-- -----------------------------------------------------------------------------

function holds(l: lane_t; s: slot_t; f: flow_t): boolean;
begin
  return table[l][s].state != FREE & table[l][s].flow = f;
end;

function known(f: flow_t): boolean;
begin
  return exists l: lane_t do exists s: slot_t do holds(l, s, f) endexists endexists;
end;

function resident(f: flow_t): boolean;
begin
  return exists l: lane_t do exists s: slot_t do
    table[l][s].state = RESIDENT & table[l][s].flow = f
  endexists endexists;
end;

function evicting(f: flow_t): boolean;
begin
  return exists l: lane_t do exists s: slot_t do
    table[l][s].state = EVICTING & table[l][s].flow = f
  endexists endexists;
end;

function any_free(): boolean;
begin
  return exists l: lane_t do exists s: slot_t do table[l][s].state = FREE endexists endexists;
end;

function any_evicting(): boolean;
begin
  return exists l: lane_t do exists s: slot_t do table[l][s].state = EVICTING endexists endexists;
end;

function entries(f: flow_t): 0..LANES*LANE_SLOTS;
var count: 0..LANES*LANE_SLOTS;
begin
  count := 0;
  for l: lane_t do
    for s: slot_t do
      if holds(l, s, f) then
        count := count + 1;
      endif;
    endfor;
  endfor;
  return count;
end;

-- Every place that can hold the context of one stream of a flow.
function copies(f: flow_t; p: parity_t): 0..16;
var count: 0..16;
begin
  count := 0;
  for l: lane_t do
    for s: slot_t do
      if slot_context[l][s].valid & slot_context[l][s].flow = f
         & slot_context[l][s].parity = p then
        count := count + 1;
      endif;
      for i := 0 to DEPTH-1 do
        if i < buffer[l][s].fill & buffer[l][s].op[i].kind = CONTEXT
           & buffer[l][s].op[i].flow = f & buffer[l][s].op[i].parity = p then
          count := count + 1;
        endif;
      endfor;
    endfor;
    if top_context[l].valid & top_context[l].flow = f
       & top_context[l].parity = p then
      count := count + 1;
    endif;
  endfor;
  if store_valid[f] & store_parity[f] = p then
    count := count + 1;
  endif;
  if beat.valid & beat.stage = SENDING & beat.send_context & beat.flow = f
     & beat.parity = p then
    count := count + 1;
  endif;
  return count;
end;

-- Contexts, reports or scanning operations of one stream that are left.
function in_flight(f: flow_t; p: parity_t): boolean;
begin
  return
    copies(f, p) > 0
    | (exists l: lane_t do exists s: slot_t do exists i: 0..DEPTH-1 do
       i < buffer[l][s].fill
       & (buffer[l][s].op[i].kind = PAYLOAD
          | buffer[l][s].op[i].kind = CONTROL & buffer[l][s].op[i].closes)
       & buffer[l][s].op[i].flow = f & buffer[l][s].op[i].parity = p
     endexists endexists endexists)
    | (exists l: lane_t do exists i: 0..TOP_REPORTS-1 do
         i < top_reports[l].fill
         & top_reports[l].report[i].flow = f & top_reports[l].report[i].parity = p
       endexists endexists);
end;

-- Checker counters of a stream with nothing left are returned to 0, so that
-- drained states that differ only in old counter values are one state.
procedure settle(f: flow_t);
var open: boolean;
var left: array [parity_t] of boolean;
begin
  open := known(f) | store_valid[f];
  for p: parity_t do
    left[p] := in_flight(f, p);
    if !left[p] then
      leave_seq[f][p] := 0;
      live_version[f][p] := 0;
      if p = stream_parity[f] & open then
        next_seq[f] := 0;
      endif;
    endif;
  endfor;
  if !open & !left[0] & !left[1] then
    stream_parity[f] := 0;
    next_seq[f] := 0;
  endif;
end;

procedure settle_all();
begin
  for f: flow_t do
    settle(f);
  endfor;
end;

-- -----------------------------------------------------------------------------
-- Dispatcher actions
-- -----------------------------------------------------------------------------

procedure push(l: lane_t; s: slot_t; op: op_t);
begin
  assert buffer[l][s].fill < DEPTH "slot buffer overrun";
  buffer[l][s].op[buffer[l][s].fill] := op;
  buffer[l][s].fill := buffer[l][s].fill + 1;
end;

procedure finish_beat();
begin
  if beat.last then
    undefine table[beat.lane][beat.slot];
    table[beat.lane][beat.slot].state := FREE;
  endif;
  undefine beat;
  beat.valid := false;
end;

-- The operations of one beat, by flow state (interface section 3.4).
procedure plan(l: lane_t; s: slot_t; open: boolean);
begin
  beat.stage        := SENDING;
  beat.lane         := l;
  beat.slot         := s;
  beat.send_payload := beat.payload;
  if open then
    beat.closes := beat.start | !beat.payload & beat.last;
    beat.opens  := beat.start & (beat.payload | !beat.last);
  else
    beat.closes := false;
    beat.opens  := true;
  endif;
  beat.send_control := beat.closes | beat.opens;
  if !beat.send_context & !beat.send_control & !beat.send_payload then
    finish_beat();
  endif;
end;

procedure take_seq(f: flow_t; var op: op_t);
begin
  op.parity   := stream_parity[f];
  op.seq      := next_seq[f];
  next_seq[f] := (next_seq[f] + 1) % SEQS;
end;

-- -----------------------------------------------------------------------------
-- Lane actions
-- -----------------------------------------------------------------------------

procedure report(l: lane_t; op: op_t);
var r: report_t;
begin
  assert top_reports[l].fill < TOP_REPORTS "report buffer overrun";
  r.flow   := op.flow;
  r.parity := op.parity;
  r.seq    := op.seq;
  top_reports[l].report[top_reports[l].fill] := r;
  top_reports[l].fill := top_reports[l].fill + 1;
end;

procedure close_slot(l: lane_t; s: slot_t);
begin
  undefine slot_context[l][s];
  slot_context[l][s].valid := false;
end;

procedure scan_byte(l: lane_t; s: slot_t; op: op_t);
begin
  if !slot_context[l][s].valid | slot_context[l][s].flow != op.flow
     | slot_context[l][s].parity != op.parity then
    error "bytes reach a slot that does not hold their stream";
  endif;
  if slot_context[l][s].version != live_version[op.flow][op.parity] then
    error "bytes scanned on a stale context";
  endif;
end;

-- -----------------------------------------------------------------------------
-- Start
-- -----------------------------------------------------------------------------

startstate "reset"
begin
  for l: lane_t do
    for s: slot_t do
      undefine table[l][s];
      table[l][s].state := FREE;
      undefine buffer[l][s];
      buffer[l][s].fill := 0;
      undefine slot_context[l][s];
      slot_context[l][s].valid := false;
    endfor;
    undefine top_reports[l];
    top_reports[l].fill := 0;
    undefine top_context[l];
    top_context[l].valid := false;
  endfor;
  for f: flow_t do
    store_valid[f] := false;
    undefine store_word[f];
    undefine store_parity[f];
    store_done[f] := false;
    stream_parity[f] := 0;
    next_seq[f] := 0;
    for p: parity_t do
      leave_seq[f][p] := 0;
      live_version[f][p] := 0;
    endfor;
  endfor;
  undefine beat;
  beat.valid := false;
end;

-- -----------------------------------------------------------------------------
-- Ingress
-- -----------------------------------------------------------------------------

ruleset f: flow_t; start: boolean; last: boolean; payload: boolean do
  rule "ingress beat"
    !beat.valid
    & (BEATS = 0 | BEATS = 1 & payload & !start & !last | BEATS = 2 & payload & !last)
  ==>
  begin
    beat.valid   := true;
    beat.flow    := f;
    beat.start   := start;
    beat.last    := last;
    beat.payload := payload;
    beat.stage   := DECIDE;
  end;
endruleset;

-- -----------------------------------------------------------------------------
-- Dispatcher decisions
-- -----------------------------------------------------------------------------

ruleset l: lane_t; s: slot_t do
  rule "beat for a resident flow"
    beat.valid & beat.stage = DECIDE
    & table[l][s].state = RESIDENT & table[l][s].flow = beat.flow
  ==>
  begin
    beat.send_context := false;
    plan(l, s, true);
    settle_all();
  end;
endruleset;

rule "beat for an evicting flow"
  beat.valid & beat.stage = DECIDE & evicting(beat.flow)
==>
begin
  error "a beat for an evicting flow reached the decision";
end;

rule "empty stream on a closed flow"
  beat.valid & beat.stage = DECIDE & !known(beat.flow) & !store_valid[beat.flow]
  & !beat.payload & beat.last
==>
begin
  undefine beat;
  beat.valid := false;
  settle_all();
end;

ruleset l: lane_t; s: slot_t do
  rule "allocate a free slot"
    beat.valid & beat.stage = DECIDE & !known(beat.flow)
    & (store_valid[beat.flow] | beat.payload | !beat.last)
    & table[l][s].state = FREE
  ==>
  var f: flow_t;
  begin
    f := beat.flow;
    table[l][s].state := RESIDENT;
    table[l][s].flow  := f;
    if store_valid[f] then
      beat.send_context := true;
      beat.parity       := store_parity[f];
      beat.version      := store_word[f];
      store_valid[f]    := false;
      undefine store_word[f];
      undefine store_parity[f];
      plan(l, s, true);
    else
      beat.send_context := false;
      plan(l, s, false);
    endif;
    settle_all();
  end;
endruleset;

ruleset l: lane_t; s: slot_t do
  rule "evict an idle slot"
    beat.valid & beat.stage = DECIDE & !known(beat.flow)
    & (store_valid[beat.flow] | beat.payload | !beat.last)
    & !any_free() & !any_evicting()
    & table[l][s].state = RESIDENT & buffer[l][s].fill = 0 & !top_context[l].valid
  ==>
  var op: op_t;
  begin
    undefine op;
    op.kind := EVICT;
    op.flow := table[l][s].flow;
    push(l, s, op);
    if BROKEN = 1 then
      undefine table[l][s];
      table[l][s].state := FREE;
    else
      table[l][s].state := EVICTING;
    endif;
    settle_all();
  end;
endruleset;

-- A new stream starts only when no report of the previous stream with the
-- same parity is left, so that the checker can tell two streams apart.
rule "send an operation"
  beat.valid & beat.stage = SENDING
  & buffer[beat.lane][beat.slot].fill < DEPTH
  & (beat.send_context | !beat.send_control | !beat.opens
     | !in_flight(beat.flow, 1 - stream_parity[beat.flow]))
==>
var op: op_t;
var f: flow_t;
begin
  f := beat.flow;
  undefine op;
  op.flow := f;
  if beat.send_context then
    op.kind := CONTEXT;
    op.parity := beat.parity;
    op.version := beat.version;
    beat.send_context := false;
    undefine beat.parity;
    undefine beat.version;
  elsif beat.send_control then
    op.kind   := CONTROL;
    op.closes := beat.closes;
    op.opens  := beat.opens;
    if beat.closes then
      take_seq(f, op);
    endif;
    if beat.opens then
      stream_parity[f] := 1 - stream_parity[f];
      op.stream := stream_parity[f];
      next_seq[f] := 0;
      leave_seq[f][stream_parity[f]] := 0;
    endif;
    beat.send_control := false;
  else
    op.kind   := PAYLOAD;
    op.closes := beat.last;
    take_seq(f, op);
    beat.send_payload := false;
  endif;
  push(beat.lane, beat.slot, op);
  if !beat.send_context & !beat.send_control & !beat.send_payload then
    finish_beat();
  endif;
  settle_all();
end;

ruleset f: flow_t do
  rule "store write seen by the dispatcher"
    store_done[f]
  ==>
  begin
    if BROKEN != 1 & !evicting(f) then
      error "store completion for a flow that is not evicting";
    endif;
    for l: lane_t do
      for s: slot_t do
        if table[l][s].state = EVICTING & table[l][s].flow = f then
          undefine table[l][s];
          table[l][s].state := FREE;
        endif;
      endfor;
    endfor;
    store_done[f] := false;
    settle_all();
  end;
endruleset;

-- -----------------------------------------------------------------------------
-- Lanes
-- -----------------------------------------------------------------------------

-- A lane scans only while it holds a report credit. It sends an evicted
-- context only when every report credit is home, so every report made before
-- the evict has passed the report arbiter.
ruleset l: lane_t; s: slot_t do
  rule "lane takes an operation"
    buffer[l][s].fill > 0
    & (buffer[l][s].op[0].kind = CONTEXT
       | buffer[l][s].op[0].kind = EVICT & (BROKEN = 2 | top_reports[l].fill = 0)
       | buffer[l][s].op[0].kind != EVICT & top_reports[l].fill < TOP_REPORTS)
  ==>
  var op: op_t;
  var q: parity_t;
  begin
    op := buffer[l][s].op[0];
    for i := 0 to DEPTH-1 do
      if i + 1 < DEPTH then
        buffer[l][s].op[i] := buffer[l][s].op[i+1];
      endif;
    endfor;
    undefine buffer[l][s].op[DEPTH-1];
    buffer[l][s].fill := buffer[l][s].fill - 1;

    switch op.kind
    case PAYLOAD:
      scan_byte(l, s, op);
      report(l, op);
      if op.closes then
        close_slot(l, s);
      endif;

    case CONTROL:
      if op.closes then
        scan_byte(l, s, op);
        report(l, op);
        close_slot(l, s);
      endif;
      if op.opens then
        if slot_context[l][s].valid then
          error "a stream starts in a slot that holds an open stream";
        endif;
        q := op.stream;
        live_version[op.flow][q] := (live_version[op.flow][q] + 1) % VERSIONS;
        slot_context[l][s].valid   := true;
        slot_context[l][s].flow    := op.flow;
        slot_context[l][s].parity  := q;
        slot_context[l][s].version := live_version[op.flow][q];
      endif;

    case CONTEXT:
      if slot_context[l][s].valid then
        error "a context is loaded into a slot that holds an open stream";
      endif;
      if op.version != live_version[op.flow][op.parity] then
        error "the resumed context is not the one evicted last";
      endif;
      slot_context[l][s].valid   := true;
      slot_context[l][s].flow    := op.flow;
      slot_context[l][s].parity  := op.parity;
      slot_context[l][s].version := op.version;

    case EVICT:
      if !slot_context[l][s].valid | slot_context[l][s].flow != op.flow then
        error "an evict reaches a slot that does not hold its flow";
      endif;
      op.parity := slot_context[l][s].parity;
      if top_context[l].valid then
        error "the context buffer of a lane is overrun";
      endif;
      top_context[l] := slot_context[l][s];
      q := op.parity;
      live_version[op.flow][q] := (live_version[op.flow][q] + 1) % VERSIONS;
      top_context[l].version := live_version[op.flow][q];
      close_slot(l, s);
    endswitch;
    settle_all();
  end;
endruleset;

-- -----------------------------------------------------------------------------
-- Report arbiter and context store
-- -----------------------------------------------------------------------------

ruleset l: lane_t do
  rule "report leaves the block"
    top_reports[l].fill > 0
  ==>
  var r: report_t;
  begin
    r := top_reports[l].report[0];
    if r.seq != leave_seq[r.flow][r.parity] then
      error "reports of a stream leave out of order";
    endif;
    leave_seq[r.flow][r.parity] := (r.seq + 1) % SEQS;
    for i := 0 to TOP_REPORTS-1 do
      if i + 1 < TOP_REPORTS then
        top_reports[l].report[i] := top_reports[l].report[i+1];
      endif;
    endfor;
    undefine top_reports[l].report[TOP_REPORTS-1];
    top_reports[l].fill := top_reports[l].fill - 1;
    settle_all();
  end;
endruleset;

ruleset l: lane_t do
  rule "store write"
    top_context[l].valid
  ==>
  var f: flow_t;
  begin
    f := top_context[l].flow;
    if store_valid[f] then
      error "a context is written over a suspended one";
    endif;
    if store_done[f] then
      error "two store writes of one flow are outstanding";
    endif;
    store_word[f]  := top_context[l].version;
    store_parity[f] := top_context[l].parity;
    store_valid[f] := true;
    store_done[f]  := true;
    undefine top_context[l];
    top_context[l].valid := false;
    settle_all();
  end;
endruleset;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "one owner per stream context"
  forall f: flow_t do forall p: parity_t do copies(f, p) <= 1 endforall endforall;

invariant "a flow holds at most one slot"
  forall f: flow_t do entries(f) <= 1 endforall;

invariant "a flow is never resident and suspended"
  forall f: flow_t do !(resident(f) & store_valid[f]) endforall;

invariant "an eviction is in flight only while the beat that caused it waits"
  any_evicting() -> (beat.valid & beat.stage = DECIDE & !known(beat.flow));

liveness "every beat is taken"
  !PROGRESS | !beat.valid;

liveness "every eviction completes"
  !PROGRESS | !any_evicting();
