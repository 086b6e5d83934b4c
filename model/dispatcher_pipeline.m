-- -----------------------------------------------------------------------------
-- dispatcher_pipeline.m : dispatcher, context store and one lane, cycle by cycle
-- -----------------------------------------------------------------------------

-- One rule is one clock cycle. Its parameters are the inputs of that cycle:
-- an ingress beat, the slot that the lane takes an entry from, and whether
-- the lane starts to send an evicted context. Every register is computed from
-- the values of the previous cycle, as in the RTL. The lane takes entries at
-- any time instead of in its rotation, and its report path is left out,
-- because one lane keeps its reports in order.
--
-- The run is one lane of one slot and two flows, so that every stream of a
-- flow passes one slot buffer and the checker can follow ownership by flow.
-- Credit counters and slot buffers are 2 deep (4 in the design), because 4
-- did not finish within five minutes. The top link register and the
-- partition port register are one register here, and so are the two
-- registers of the credit return. Sequence numbers count modulo 2.
--
-- No counter runs freely, so with no new beats every register drains. A beat
-- that is never taken therefore ends in a state whose every transition leads
-- back to it, which rumur reports as a deadlock. PROGRESS turns on the
-- liveness properties as well, which take rumur far longer to prove.
--
-- BROKEN selects a rule that is deliberately broken:
--   1  the lookup of a beat has no bypass from the decision in the same cycle
--   2  the evicting entry is freed when the first context beat reaches the
--      store, before the write has set the valid bit

const
  SLOTS:    1;
  FLOWS:    2;
  CREDITS:  2;
  SEQS:     2;
  VERSIONS: 2;
  PROGRESS: false;
  BROKEN:   0;

type
  slot_t:    0..SLOTS-1;
  take_t:    0..SLOTS;
  flow_t:    scalarset(FLOWS);
  seq_t:     0..SEQS-1;
  version_t: 0..VERSIONS-1;
  credit_t:  0..CREDITS;
  beats_t:   0..2;
  index_t:   0..3;
  left_t:    0..4;
  fill_t:    0..CREDITS;

  entry_state_t: enum { FREE, RESIDENT, EVICTING };

  entry_t: record
    state: entry_state_t;
    flow:  flow_t;
  end;

  -- ingress beat, reduced to what the dispatcher reads
  beat_t: record
    valid: boolean;
    flow:  flow_t;
    start: boolean;
    last:  boolean;
    beats: beats_t;
    seq:   seq_t;
  end;

  -- decision register with the operations still to send
  decision_t: record
    valid:        boolean;
    flow:         flow_t;
    start:        boolean;
    last:         boolean;
    beats:        beats_t;
    seq:          seq_t;
    needs_slot:   boolean;
    target_valid: boolean;
    target:       slot_t;
    context_left: left_t;
    control_left: boolean;
    closes:       boolean;
    opens:        boolean;
    payload_left: beats_t;
    reading:      boolean;
    loaded:       boolean;
    version:      version_t;
  end;

  kind_t: enum { PAYLOAD, CONTEXT, CONTROL, EVICT };

  link_t: record
    valid:   boolean;
    slot:    slot_t;
    kind:    kind_t;
    flow:    flow_t;
    seq:     seq_t;
    last:    boolean;
    closes:  boolean;
    opens:   boolean;
    index:   index_t;
    version: version_t;
  end;

  buffer_t: record
    fill:  fill_t;
    entry: array [0..CREDITS-1] of link_t;
  end;

  context_t: record
    open:    boolean;
    flow:    flow_t;
    version: version_t;
  end;

  -- context beats that a slot has taken so far
  assembly_t: record
    count:   0..3;
    flow:    flow_t;
    version: version_t;
  end;

  -- evicted context in the lane, sent as four beats in consecutive cycles
  outgoing_t: record
    valid:   boolean;
    sending: boolean;
    index:   index_t;
    flow:    flow_t;
    version: version_t;
  end;

  out_link_t: record
    valid:   boolean;
    index:   index_t;
    flow:    flow_t;
    version: version_t;
  end;

  store_buffer_t: record
    count:   0..4;
    flow:    flow_t;
    version: version_t;
  end;

  flow_reg_t: record
    valid:   boolean;
    flow:    flow_t;
    version: version_t;
  end;

  credit_reg_t: record
    valid: boolean;
    slot:  slot_t;
  end;

var
  -- ingress register and dispatcher
  ingress:      beat_t;
  decision:     decision_t;
  table:        array [slot_t] of entry_t;
  credit:       array [slot_t] of credit_t;
  read_request: flow_reg_t;

  -- picks made one cycle ahead
  pick:           slot_t;
  pick_found:     boolean;
  victim:         slot_t;
  victim_found:   boolean;
  allocated_last: boolean;
  pushed_last:    boolean;

  -- lane queue head and tail, link register
  queue_head:   link_t;
  queue_tail:   link_t;
  link:         link_t;

  -- lane
  buffer:       array [slot_t] of buffer_t;
  slot_context: array [slot_t] of context_t;
  assembly:     array [slot_t] of assembly_t;
  credit_back:  credit_reg_t;
  outgoing:     outgoing_t;
  out_link:     out_link_t;

  -- context store
  store_valid:  array [flow_t] of boolean;
  store_word:   array [flow_t] of version_t;
  store_buffer: store_buffer_t;
  read_data:    flow_reg_t;
  stored:       flow_reg_t;

  -- checker state
  next_seq:     array [flow_t] of seq_t;
  scan_seq:     array [flow_t] of seq_t;
  live_version: array [flow_t] of version_t;

-- -----------------------------------------------------------------------------
-- Queries
-- -----------------------------------------------------------------------------

function resident(f: flow_t): boolean;
begin
  return exists e: slot_t do table[e].state = RESIDENT & table[e].flow = f endexists;
end;

function entries(f: flow_t): 0..SLOTS;
var count: 0..SLOTS;
begin
  count := 0;
  for e: slot_t do
    if table[e].state != FREE & table[e].flow = f then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function any_evicting(): boolean;
begin
  return exists e: slot_t do table[e].state = EVICTING endexists;
end;

function context_beat(x: link_t; f: flow_t): boolean;
begin
  return x.valid & x.kind = CONTEXT & x.flow = f;
end;

-- A resumed context on its way from the store to a slot counts as one copy.
function delivering(f: flow_t): boolean;
begin
  return
    read_data.valid & read_data.flow = f
    | decision.valid & decision.flow = f & decision.loaded & decision.context_left > 0
    | context_beat(queue_head, f) | context_beat(queue_tail, f) | context_beat(link, f)
    | (exists e: slot_t do
         assembly[e].count > 0 & assembly[e].flow = f
         | exists i: 0..CREDITS-1 do
             i < buffer[e].fill & buffer[e].entry[i].kind = CONTEXT
             & buffer[e].entry[i].flow = f
           endexists
       endexists);
end;

-- An evicted context on its way from a slot to the store counts as one copy.
function evicted(f: flow_t): boolean;
begin
  return
    outgoing.valid & outgoing.flow = f
    | out_link.valid & out_link.flow = f
    | store_buffer.count > 0 & store_buffer.flow = f;
end;

function copies(f: flow_t): 0..8;
var count: 0..8;
begin
  count := 0;
  for e: slot_t do
    if slot_context[e].open & slot_context[e].flow = f then
      count := count + 1;
    endif;
  endfor;
  if delivering(f) then
    count := count + 1;
  endif;
  if evicted(f) then
    count := count + 1;
  endif;
  if store_valid[f] then
    count := count + 1;
  endif;
  return count;
end;

function payload_beat(x: link_t; f: flow_t): boolean;
begin
  return x.valid & x.kind = PAYLOAD & x.flow = f;
end;

function bytes_left(f: flow_t): boolean;
begin
  return
    ingress.valid & ingress.flow = f & ingress.beats > 0
    | decision.valid & decision.flow = f & decision.payload_left > 0
    | payload_beat(queue_head, f) | payload_beat(queue_tail, f) | payload_beat(link, f)
    | (exists e: slot_t do exists i: 0..CREDITS-1 do
         i < buffer[e].fill & buffer[e].entry[i].kind = PAYLOAD
         & buffer[e].entry[i].flow = f
       endexists endexists);
end;

-- Checker counters of a flow with nothing left return to 0, so that drained
-- states that differ only in old counter values are one state.
procedure settle();
begin
  for f: flow_t do
    if !bytes_left(f) then
      next_seq[f] := 0;
      scan_seq[f] := 0;
    endif;
    if copies(f) = 0 then
      live_version[f] := 0;
    endif;
  endfor;
end;

-- -----------------------------------------------------------------------------
-- Lane
-- -----------------------------------------------------------------------------

procedure take_entry(e: slot_t; x: link_t);
begin
  switch x.kind
  case PAYLOAD:
    if !slot_context[e].open | slot_context[e].flow != x.flow then
      error "bytes reach a slot that does not hold their flow";
    endif;
    if slot_context[e].version != live_version[x.flow] then
      error "bytes scanned on a stale context";
    endif;
    if x.seq != scan_seq[x.flow] then
      error "bytes of a flow scanned out of order";
    endif;
    scan_seq[x.flow] := (x.seq + 1) % SEQS;
    if x.last then
      undefine slot_context[e];
      slot_context[e].open := false;
    endif;

  case CONTROL:
    if x.closes then
      if !slot_context[e].open | slot_context[e].flow != x.flow then
        error "an end reaches a slot that does not hold its flow";
      endif;
      undefine slot_context[e];
      slot_context[e].open := false;
    endif;
    if x.opens then
      if slot_context[e].open then
        error "a stream starts in a slot that holds an open stream";
      endif;
      live_version[x.flow] := (live_version[x.flow] + 1) % VERSIONS;
      slot_context[e].open    := true;
      slot_context[e].flow    := x.flow;
      slot_context[e].version := live_version[x.flow];
    endif;

  case CONTEXT:
    if x.index != assembly[e].count then
      error "context beats reach a slot out of order";
    endif;
    if slot_context[e].open then
      error "a context is loaded into a slot that holds an open stream";
    endif;
    if x.index = 3 then
      if x.version != live_version[x.flow] then
        error "the resumed context is not the one evicted last";
      endif;
      slot_context[e].open    := true;
      slot_context[e].flow    := x.flow;
      slot_context[e].version := x.version;
      undefine assembly[e];
      assembly[e].count := 0;
    else
      assembly[e].count   := x.index + 1;
      assembly[e].flow    := x.flow;
      assembly[e].version := x.version;
    endif;

  case EVICT:
    if !slot_context[e].open | slot_context[e].flow != x.flow then
      error "an evict reaches a slot that does not hold its flow";
    endif;
    if outgoing.valid then
      error "a second evicted context waits in one lane";
    endif;
    live_version[x.flow] := (live_version[x.flow] + 1) % VERSIONS;
    outgoing.valid   := true;
    outgoing.sending := false;
    outgoing.index   := 0;
    outgoing.flow    := x.flow;
    outgoing.version := live_version[x.flow];
    undefine slot_context[e];
    slot_context[e].open := false;
  endswitch;
end;

-- -----------------------------------------------------------------------------
-- One clock cycle
-- -----------------------------------------------------------------------------

procedure cycle(arrival: beat_t; take: take_t; send: boolean);
var
  -- registers as they were at the start of the cycle
  was_head:     link_t;
  was_tail:     link_t;
  was_link:     link_t;
  was_credit:   credit_reg_t;
  was_out:      out_link_t;
  was_read:     flow_reg_t;
  was_data:     flow_reg_t;
  was_stored:   flow_reg_t;
  was_fill:     0..4;

  -- table masks and the picks for the next cycle
  any_free:     boolean;
  any_ready:    boolean;
  any_victim:   boolean;
  next_pick:    slot_t;
  next_victim:  slot_t;

  -- decision
  need_alloc:   boolean;
  allocate:     boolean;
  evict:        boolean;
  target:       slot_t;
  push_ok:      boolean;
  remaining:    0..7;
  emittable:    0..7;
  room:         0..2;
  pushes:       0..2;
  complete:     boolean;
  in_ready:     boolean;
  frees:        boolean;

  -- beats pushed this cycle
  first:        link_t;
  second:       link_t;
  step:         link_t;
  context_n:    left_t;
  control_n:    boolean;
  payload_n:    beats_t;

  -- lookup of the ingress beat
  same:         boolean;
  hit:          boolean;
  hit_entry:    slot_t;
  suspended:    boolean;
  open:         boolean;
  closed:       boolean;
  next:         decision_t;

  -- lane and store
  x:            link_t;
  write:        boolean;
  write_flow:   flow_t;
begin
  was_head   := queue_head;
  was_tail   := queue_tail;
  was_link   := link;
  was_credit := credit_back;
  was_out    := out_link;
  was_read   := read_request;
  was_data   := read_data;
  was_stored := stored;
  was_fill   := store_buffer.count;

  -- ---------------------------------------------------------------------------
  -- Decision stage
  -- ---------------------------------------------------------------------------

  -- The loops run downward, so the lowest entry of each mask wins.
  any_free   := false;
  any_ready  := false;
  any_victim := false;
  undefine next_pick;
  undefine next_victim;
  for e := SLOTS-1 to 0 by -1 do
    if table[e].state = FREE then
      any_free := true;
      next_pick := e;
    endif;
    if table[e].state = RESIDENT & credit[e] = CREDITS & was_fill = 0 then
      any_victim := true;
      next_victim := e;
    endif;
  endfor;
  for e := SLOTS-1 to 0 by -1 do
    if table[e].state = FREE & credit[e] = CREDITS & !was_tail.valid then
      any_ready := true;
    endif;
  endfor;
  if any_ready then
    for e := SLOTS-1 to 0 by -1 do
      if table[e].state = FREE & credit[e] = CREDITS & !was_tail.valid then
        next_pick := e;
      endif;
    endfor;
  endif;

  -- The picks of the previous cycle are used only when that cycle made no
  -- allocation (for the free pick) and queued no beat (for the victim).
  need_alloc := decision.valid & !decision.target_valid & decision.needs_slot;
  allocate   := need_alloc & pick_found & !allocated_last;
  evict      := need_alloc & !any_free & !any_evicting() & victim_found & !pushed_last;

  undefine target;
  if decision.valid & decision.target_valid then
    target := decision.target;
  elsif allocate then
    target := pick;
  endif;
  push_ok := decision.valid & (decision.target_valid | allocate);

  remaining := 0;
  emittable := 0;
  if decision.valid then
    remaining := decision.context_left + decision.payload_left;
    if decision.control_left then
      remaining := remaining + 1;
    endif;
    if decision.context_left = 0 | decision.loaded then
      emittable := remaining;
    endif;
  endif;
  if was_tail.valid then
    room := 1;
  else
    room := 2;
  endif;
  pushes := 0;
  if push_ok then
    pushes := room;
    if pushes > emittable then
      pushes := emittable;
    endif;
    if pushes > credit[target] then
      pushes := credit[target];
    endif;
  endif;

  complete := decision.valid
              & (decision.target_valid | allocate | !decision.needs_slot)
              & pushes = remaining;
  frees    := complete & decision.last & (decision.target_valid | allocate);
  in_ready := !decision.valid | complete;

  -- beats in order: context, control, payload
  undefine first;
  undefine second;
  first.valid  := false;
  second.valid := false;
  context_n := 0;
  control_n := false;
  payload_n := 0;
  if decision.valid then
    context_n := decision.context_left;
    control_n := decision.control_left;
    payload_n := decision.payload_left;
  endif;
  for k := 1 to 2 do
    if k <= pushes then
      undefine step;
      step.valid := true;
      step.slot  := target;
      step.flow  := decision.flow;
      if context_n > 0 then
        step.kind    := CONTEXT;
        step.index   := 4 - context_n;
        step.version := decision.version;
        context_n    := context_n - 1;
      elsif control_n then
        step.kind   := CONTROL;
        step.closes := decision.closes;
        step.opens  := decision.opens;
        control_n   := false;
      else
        step.kind := PAYLOAD;
        step.seq  := (decision.seq + decision.beats - payload_n) % SEQS;
        step.last := decision.last & payload_n = 1;
        payload_n := payload_n - 1;
      endif;
      if k = 1 then
        first := step;
      else
        second := step;
      endif;
    endif;
  endfor;
  if evict then
    undefine first;
    first.valid := true;
    first.slot  := victim;
    first.kind  := EVICT;
    first.flow  := table[victim].flow;
  endif;

  -- ---------------------------------------------------------------------------
  -- Lookup of the beat in the ingress register, with the same-flow bypass
  -- ---------------------------------------------------------------------------

  undefine next;
  next.valid := false;
  if ingress.valid & in_ready then
    same := decision.valid & decision.flow = ingress.flow & BROKEN != 1;
    undefine hit_entry;
    if same then
      hit := (decision.target_valid | allocate) & !decision.last;
      if hit then
        hit_entry := target;
      endif;
      suspended := false;
    else
      hit := false;
      for e: slot_t do
        if table[e].state = RESIDENT & table[e].flow = ingress.flow then
          hit := true;
          hit_entry := e;
        endif;
      endfor;
      suspended := store_valid[ingress.flow];
    endif;
    open   := hit | suspended;
    closed := !open;

    next.valid        := true;
    next.flow         := ingress.flow;
    next.start        := ingress.start;
    next.last         := ingress.last;
    next.beats        := ingress.beats;
    next.seq          := ingress.seq;
    next.needs_slot   := !hit & !(closed & ingress.beats = 0 & ingress.last);
    next.target_valid := hit;
    if hit then
      next.target := hit_entry;
    endif;
    if !hit & suspended then
      next.context_left := 4;
    else
      next.context_left := 0;
    endif;
    next.closes       := open & (ingress.start | ingress.beats = 0 & ingress.last);
    next.opens        := (ingress.start | closed) & (ingress.beats > 0 | !ingress.last);
    next.control_left := next.closes | next.opens;
    next.payload_left := ingress.beats;
    next.reading      := false;
    next.loaded       := false;
  endif;

  -- ---------------------------------------------------------------------------
  -- Lane: one entry taken, link register into the slot buffer, evict output
  -- ---------------------------------------------------------------------------

  undefine credit_back;
  credit_back.valid := false;
  if take < SLOTS then
    if buffer[take].fill > 0 then
      x := buffer[take].entry[0];
      for i := 0 to CREDITS-1 do
        if i + 1 < CREDITS then
          buffer[take].entry[i] := buffer[take].entry[i+1];
        endif;
      endfor;
      undefine buffer[take].entry[CREDITS-1];
      buffer[take].fill := buffer[take].fill - 1;
      take_entry(take, x);
      credit_back.valid := true;
      credit_back.slot  := take;
    endif;
  endif;

  if was_link.valid then
    if buffer[was_link.slot].fill = CREDITS then
      error "slot buffer overrun";
    endif;
    x := was_link;
    x.valid := false;
    buffer[was_link.slot].entry[buffer[was_link.slot].fill] := x;
    buffer[was_link.slot].fill := buffer[was_link.slot].fill + 1;
  endif;

  undefine out_link;
  out_link.valid := false;
  if outgoing.valid & (outgoing.sending | send) then
    out_link.valid   := true;
    out_link.index   := outgoing.index;
    out_link.flow    := outgoing.flow;
    out_link.version := outgoing.version;
    if outgoing.index = 3 then
      undefine outgoing;
      outgoing.valid := false;
    else
      outgoing.sending := true;
      outgoing.index   := outgoing.index + 1;
    endif;
  endif;

  -- ---------------------------------------------------------------------------
  -- Context store: a read has priority, a full buffer is written otherwise
  -- ---------------------------------------------------------------------------

  write := !was_read.valid & was_fill = 4;
  undefine write_flow;
  if write then
    write_flow := store_buffer.flow;
  endif;

  undefine read_data;
  read_data.valid := false;
  if was_read.valid then
    if !store_valid[was_read.flow] then
      error "resume read of a flow that is not suspended";
    endif;
    read_data.valid   := true;
    read_data.flow    := was_read.flow;
    read_data.version := store_word[was_read.flow];
    store_valid[was_read.flow] := false;
    undefine store_word[was_read.flow];
  endif;

  undefine stored;
  stored.valid := false;
  if write then
    if store_valid[write_flow] then
      error "a context is written over a suspended one";
    endif;
    store_valid[write_flow] := true;
    store_word[write_flow]  := store_buffer.version;
    stored.valid := true;
    stored.flow  := write_flow;
    undefine store_buffer;
    store_buffer.count := 0;
  endif;

  if was_out.valid then
    if store_buffer.count = 4 then
      error "the context buffer of a lane is overrun";
    endif;
    if was_out.index != store_buffer.count then
      error "context beats reach the store out of order";
    endif;
    store_buffer.count   := was_out.index + 1;
    store_buffer.flow    := was_out.flow;
    store_buffer.version := was_out.version;
  endif;

  -- ---------------------------------------------------------------------------
  -- Dispatcher registers
  -- ---------------------------------------------------------------------------

  -- The entry is freed by the stored_valid register, one cycle after the
  -- write has set the valid bit.
  for e: slot_t do
    if table[e].state = EVICTING then
      if BROKEN = 2 & was_out.valid & was_out.index = 0 & was_out.flow = table[e].flow
         | BROKEN != 2 & was_stored.valid & was_stored.flow = table[e].flow then
        undefine table[e];
        table[e].state := FREE;
      endif;
    endif;
  endfor;
  if allocate then
    if table[pick].state != FREE then
      error "allocation of an entry that is not free";
    endif;
    table[pick].state := RESIDENT;
    table[pick].flow  := decision.flow;
  endif;
  if evict then
    if table[victim].state != RESIDENT | credit[victim] != CREDITS then
      error "evict of an entry that is not idle";
    endif;
    table[victim].state := EVICTING;
  endif;
  if frees then
    undefine table[target];
    table[target].state := FREE;
  endif;

  if pushes > 0 then
    credit[target] := credit[target] - pushes;
  endif;
  if evict then
    credit[victim] := credit[victim] - 1;
  endif;
  if was_credit.valid then
    credit[was_credit.slot] := credit[was_credit.slot] + 1;
  endif;

  -- The head leaves for the link register every cycle, and the tail moves up.
  link := was_head;
  if was_tail.valid then
    queue_head := was_tail;
    queue_tail := first;
  else
    queue_head := first;
    queue_tail := second;
  endif;

  allocated_last := allocate;
  pushed_last    := pushes > 0;
  pick_found     := any_free;
  victim_found   := any_victim;
  undefine pick;
  if any_free then
    pick := next_pick;
  endif;
  undefine victim;
  if any_victim then
    victim := next_victim;
  endif;

  undefine read_request;
  read_request.valid := false;
  if allocate & decision.context_left > 0 then
    read_request.valid := true;
    read_request.flow  := decision.flow;
  endif;

  if complete then
    decision := next;
  elsif decision.valid then
    decision.context_left := context_n;
    decision.control_left := control_n;
    decision.payload_left := payload_n;
    if allocate then
      decision.target_valid := true;
      decision.target       := pick;
      decision.reading      := decision.context_left > 0;
    endif;
    if was_data.valid then
      decision.reading := false;
      decision.loaded  := true;
      decision.version := was_data.version;
    endif;
    if decision.context_left = 0 then
      undefine decision.version;
    endif;
  else
    decision := next;
  endif;

  -- A beat offered while the ingress register holds one is not taken.
  if !ingress.valid | in_ready then
    if arrival.valid then
      ingress := arrival;
      ingress.seq := next_seq[arrival.flow];
      next_seq[arrival.flow] := (next_seq[arrival.flow] + arrival.beats) % SEQS;
    else
      undefine ingress;
      ingress.valid := false;
    endif;
  endif;
end;

-- -----------------------------------------------------------------------------
-- Start
-- -----------------------------------------------------------------------------

startstate "reset"
begin
  undefine ingress;
  ingress.valid := false;
  undefine decision;
  decision.valid := false;
  for e: slot_t do
    undefine table[e];
    table[e].state := FREE;
    credit[e] := CREDITS;
    undefine buffer[e];
    buffer[e].fill := 0;
    undefine slot_context[e];
    slot_context[e].open := false;
    undefine assembly[e];
    assembly[e].count := 0;
  endfor;
  undefine read_request;
  read_request.valid := false;
  undefine pick;
  pick_found := false;
  undefine victim;
  victim_found := false;
  allocated_last := false;
  pushed_last := false;
  undefine queue_head;
  queue_head.valid := false;
  undefine queue_tail;
  queue_tail.valid := false;
  undefine link;
  link.valid := false;
  undefine credit_back;
  credit_back.valid := false;
  undefine outgoing;
  outgoing.valid := false;
  undefine out_link;
  out_link.valid := false;
  for f: flow_t do
    store_valid[f] := false;
    undefine store_word[f];
    next_seq[f] := 0;
    scan_seq[f] := 0;
    live_version[f] := 0;
  endfor;
  undefine store_buffer;
  store_buffer.count := 0;
  undefine read_data;
  read_data.valid := false;
  undefine stored;
  stored.valid := false;
end;

-- -----------------------------------------------------------------------------
-- Cycles
-- -----------------------------------------------------------------------------

-- An input that would change nothing in this cycle (a take from an empty
-- slot buffer, a send with no context waiting) is left out, because it gives
-- the same next state as the cycle without it.
function useful(take: take_t; send: boolean): boolean;
begin
  return (take = SLOTS | buffer[take].fill > 0)
         & (!send | outgoing.valid & !outgoing.sending);
end;

ruleset f: flow_t; start: boolean; last: boolean; beats: beats_t; take: take_t; send: boolean do
  rule "cycle with an ingress beat"
    useful(take, send)
  ==>
  var arrival: beat_t;
  begin
    arrival.valid := true;
    arrival.flow  := f;
    arrival.start := start;
    arrival.last  := last;
    arrival.beats := beats;
    arrival.seq   := 0;
    cycle(arrival, take, send);
    settle();
  end;
endruleset;

ruleset take: take_t; send: boolean do
  rule "cycle without an ingress beat"
    useful(take, send)
  ==>
  var arrival: beat_t;
  begin
    undefine arrival;
    arrival.valid := false;
    cycle(arrival, take, send);
    settle();
  end;
endruleset;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "one owner per flow context"
  forall f: flow_t do copies(f) <= 1 endforall;

invariant "a flow holds at most one slot"
  forall f: flow_t do entries(f) <= 1 endforall;

invariant "a flow is resident while suspended only in the cycle of its resume read"
  forall f: flow_t do
    resident(f) & store_valid[f] -> (read_request.valid & read_request.flow = f)
  endforall;

invariant "an entry is evicting only while the decision waits for a slot"
  any_evicting() -> (decision.valid & decision.needs_slot & !decision.target_valid);

invariant "the queue tail is never valid without its head"
  queue_tail.valid -> queue_head.valid;

liveness "every beat is taken"
  !PROGRESS | !ingress.valid & !decision.valid;

liveness "every eviction completes"
  !PROGRESS | !any_evicting();
