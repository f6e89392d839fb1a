-- Shard pipeline model

const
  FLOW_COUNT: 2;
  ENTRY_COUNT: 2;
  SLOT_COUNT: 3;
  WAY_COUNT: 2;
  FIFO_DEPTH: 8;
  RETIRE_WAIT: 0;
  DRAIN_BOUND: 8;
  INSTALL_BOUND: 8;
  CHECK_LIVENESS: true;
  CHECK_PROGRESS: true;
  FOREIGN_INSTALLS: true;
  RESPONSE_BACKPRESSURE: true;

  -- 0 is the shipped rule set, the others each break one rule
  BROKEN: 0;
  EARLY_FREE: 1;
  OVERLAP_INSTALLS: 2;
  POP_JOIN_MERGE: 3;
  FREE_IGNORES_JOIN: 4;
  NO_CREDIT: 5;
  DRAIN_ANY_SLOT: 6;
  ONE_FIFO_WRITE: 7;
  STALL_AT_S4: 8;
  HIT_FIRST: 9;
  SET_ONLY_MATCH: 10;
  NO_ALLOCATION_FORWARD: 11;
  DRAIN_IGNORES_ADMISSION: 12;
  JOIN_KEEPS_RETIRING: 13;
  NO_DRAIN_HOLD: 14;

type
  Flow: scalarset(FLOW_COUNT);
  Entry: scalarset(ENTRY_COUNT);
  Slot: scalarset(SLOT_COUNT);
  StageIndex: 0..4;
  WayIndex: 0..WAY_COUNT - 1;
  OpIndex: 1..2;
  Rank: 0..SLOT_COUNT - 1;
  FifoLevel: 0..FIFO_DEPTH;
  Wait: 0..RETIRE_WAIT;
  EntryState: enum { waiting, draining, retiring };
  Decision: enum { no_decision, respond, join, allocate, stall };

  -- lookup in the skid or S0 to S4, undefined when the place is empty
  Lookup: record
    flow: Flow;
    hit: boolean;
    match: Entry;
  end;

  -- way of the set, undefined when invalid
  Way: record
    foreign: boolean;
    flow: Flow;
  end;

  -- ways in age order, rank 0 newest
  WaySet: array[WayIndex] of Way;

  InstallOp: record
    foreign: boolean;
    entry: Entry;
    copy: WaySet;
  end;

  -- wait is used only by the write-age free of the EARLY_FREE variant
  TrackerEntry: record
    state: EntryState;
    flow: Flow;
    installing: boolean;
    head: Slot;
    tail: Slot;
    wait: Wait;
  end;

  ParkSlot: record
    flow: Flow;
    rank: Rank;
    next: Slot;
  end;

var
  skid: Lookup;
  pipe: array[StageIndex] of Lookup;
  ready: boolean;
  install_port: InstallOp;
  install_pipe: array[OpIndex] of InstallOp;
  ways: WaySet;
  tracker: array[Entry] of TrackerEntry;
  park: array[Slot] of ParkSlot;
  free_head: Slot;
  free_tail: Slot;
  fifo_level: FifoLevel;
  drain_pick: Entry;
  drain_write: Entry;
  drain_wait: 0..DRAIN_BOUND;
  install_wait: 0..INSTALL_BOUND;

-- Helpers

function in_set(f: Flow): boolean;
begin
  for i: WayIndex do
    if !isundefined(ways[i].foreign) then
      if !ways[i].foreign then
        if ways[i].flow = f then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function live(e: Entry): boolean;
begin
  return !isundefined(tracker[e].state);
end;

function is_draining(e: Entry): boolean;
begin
  if !live(e) then
    return false;
  end;
  return tracker[e].state = draining;
end;

function is_retiring(e: Entry): boolean;
begin
  if !live(e) then
    return false;
  end;
  return tracker[e].state = retiring;
end;

function lookups_in_flight(): 0..6;
var count: 0..6;
begin
  count := 0;
  if !isundefined(skid.flow) then
    count := count + 1;
  end;
  for k: StageIndex do
    if !isundefined(pipe[k].flow) then
      count := count + 1;
    end;
  end;
  return count;
end;

function free_entries(): 0..ENTRY_COUNT;
var count: 0..ENTRY_COUNT;
begin
  count := 0;
  for e: Entry do
    if !live(e) then
      count := count + 1;
    end;
  end;
  return count;
end;

-- Free slots are counted the way a hardware counter would, by pushes
-- and pops, so a slot that leaks out of every list still counts as used.
function free_slots(): 0..SLOT_COUNT;
var count: 0..SLOT_COUNT;
begin
  count := 0;
  for s: Slot do
    if isundefined(park[s].flow) then
      count := count + 1;
    end;
  end;
  return count;
end;

function parked_of(f: Flow): 0..SLOT_COUNT;
var count: 0..SLOT_COUNT;
begin
  count := 0;
  for s: Slot do
    if !isundefined(park[s].flow) then
      if park[s].flow = f then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function parked(): 0..SLOT_COUNT;
begin
  return SLOT_COUNT - free_slots();
end;

-- A drain issued last cycle still holds its FIFO slot while the park
-- buffer is read.
function response_free(): 0..FIFO_DEPTH;
begin
  if isundefined(drain_write) then
    return FIFO_DEPTH - fifo_level;
  end;
  if fifo_level = FIFO_DEPTH then
    error "drain read with the response FIFO full";
  end;
  return FIFO_DEPTH - fifo_level - 1;
end;

function ready_count(): 0..1;
begin
  return ready ? 1 : 0;
end;

procedure find_match(f: Flow; var m: Entry);
begin
  undefine m;
  for e: Entry do
    if live(e) & isundefined(m) then
      if tracker[e].flow = f | BROKEN = SET_ONLY_MATCH then
        m := e;
      end;
    end;
  end;
end;

function decision_of(): Decision;
var result: Decision;
begin
  if isundefined(pipe[4].flow) then
    return no_decision;
  end;
  if !isundefined(pipe[4].match) & !(BROKEN = HIT_FIRST & pipe[4].hit) then
    result := join;
  elsif pipe[4].hit then
    result := respond;
  else
    result := allocate;
  end;
  if result = allocate & free_entries() = 0 | result != respond & free_slots() = 0 then
    if BROKEN = STALL_AT_S4 then
      return stall;
    end;
  end;
  return result;
end;

-- FIFO room for the picked drain, counting the lookup that the ready
-- flop may admit in this cycle
function drain_room(): boolean;
var reserved: 0..7;
begin
  if BROKEN = DRAIN_ANY_SLOT then
    reserved := 0;
  elsif BROKEN = DRAIN_IGNORES_ADMISSION then
    reserved := lookups_in_flight();
  else
    reserved := lookups_in_flight() + ready_count();
  end;
  return response_free() > reserved;
end;

function drain_blocked(): boolean;
begin
  return !isundefined(drain_pick) & !drain_room();
end;

function drain_issue(): boolean;
begin
  if isundefined(drain_pick) | !drain_room() then
    return false;
  end;
  return !(BROKEN = ONE_FIFO_WRITE & decision_of() = respond);
end;

-- The round-robin arbiter picks another draining entry when there is
-- one. Any such order is allowed here.
function pick_allowed(d: Entry): boolean;
begin
  if drain_blocked() | !is_draining(d) then
    return false;
  end;
  if isundefined(drain_pick) then
    return true;
  end;
  if d != drain_pick then
    return true;
  end;
  return !exists e: Entry do e != d & is_draining(e) end;
end;

function any_pick_allowed(): boolean;
begin
  return exists d: Entry do pick_allowed(d) end;
end;

function ways_equal(a: WaySet; b: WaySet): boolean;
begin
  for i: WayIndex do
    if isundefined(a[i].foreign) != isundefined(b[i].foreign) then
      return false;
    end;
    if !isundefined(a[i].foreign) then
      if a[i].foreign != b[i].foreign then
        return false;
      end;
      if !a[i].foreign then
        if a[i].flow != b[i].flow then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

procedure release_slot(s: Slot);
begin
  undefine park[s];
  if isundefined(free_tail) then
    free_head := s;
  else
    park[free_tail].next := s;
  end;
  free_tail := s;
end;

function lookup_port_open(): boolean;
begin
  return ready & decision_of() != stall;
end;

-- Without back-pressure every response leaves as soon as it can.
function pop_allowed(pop: boolean): boolean;
begin
  if pop then
    return fifo_level > 0;
  end;
  return RESPONSE_BACKPRESSURE | fifo_level = 0;
end;

-- A lookup stalled in S4 with a match still counts as a join there.
function joins_in_s4(decision: Decision; e: Entry): boolean;
begin
  if decision != join & decision != stall then
    return false;
  end;
  if isundefined(pipe[4].match) then
    return false;
  end;
  return pipe[4].match = e;
end;

-- One clock cycle

procedure clock(arrival: Flow; pick: Entry; pop: boolean);
var
  decision: Decision;
  f: Flow;
  m: Entry;
  a: Entry;
  n: Slot;
  h: Slot;
  old_head: Slot;
  old_tail: Slot;
  issue: boolean;
  blocked: boolean;
  emptied: boolean;
  pending: boolean;
  writing: boolean;
  install_read: boolean;
  lookup_go: boolean;
  writes: 0..2;
  level: 0..FIFO_DEPTH + 2;
  freed: array[Entry] of boolean;
  start_live: array[Entry] of boolean;
  start_inflight: 0..6;
  start_free_entries: 0..ENTRY_COUNT;
  start_free_slots: 0..SLOT_COUNT;
  start_response_free: 0..FIFO_DEPTH;
  start_ready: 0..1;
  credit: boolean;
  op: InstallOp;
  new_ways: WaySet;
begin
  start_inflight := lookups_in_flight();
  start_free_entries := free_entries();
  start_free_slots := free_slots();
  start_response_free := response_free();
  start_ready := ready_count();
  undefine f;
  undefine m;
  undefine a;
  undefine n;
  undefine h;
  undefine old_head;
  undefine old_tail;
  undefine op;
  undefine new_ways;
  decision := decision_of();
  issue := drain_issue();
  blocked := drain_blocked();
  pending := exists e: Entry do is_draining(e) end;
  writing := !isundefined(install_pipe[2].foreign);
  emptied := false;
  writes := 0;
  for e: Entry do
    start_live[e] := live(e);
  end;

  -- compare the tracker in S1
  if !isundefined(pipe[1].flow) then
    find_match(pipe[1].flow, pipe[1].match);
  end;

  -- check S4 against the tables
  if decision = allocate & free_entries() = 0 then
    error "lookup reaches S4 with the tracker full";
  end;
  if (decision = allocate | decision = join) & free_slots() = 0 then
    error "lookup reaches S4 with the park buffer full";
  end;

  -- A hit enters the FIFO a cycle ahead of a packet drained in this
  -- cycle, so that packet still counts as parked here.
  if decision = respond then
    f := pipe[4].flow;
    if parked_of(f) != 0 then
      error "hit leaves ahead of parked packets of its flow";
    end;
    writes := writes + 1;
  end;

  -- decide the frees from the state at the start of the cycle
  for e: Entry do
    freed[e] := false;
    if BROKEN != EARLY_FREE & is_retiring(e) then
      freed[e] := (BROKEN = FREE_IGNORES_JOIN | !joins_in_s4(decision, e))
                  & (isundefined(drain_write) | drain_write != e);
    end;
  end;

  -- take a park slot for S4
  if decision = allocate | decision = join then
    if isundefined(free_head) then
      error "free list is empty while its count is not";
    end;
    n := free_head;
    if free_head = free_tail then
      undefine free_head;
      undefine free_tail;
    else
      free_head := park[n].next;
    end;
    undefine park[n].next;
  end;

  -- issue the picked drain: pop its head and read the slot
  if issue then
    h := tracker[drain_pick].head;
    old_head := tracker[drain_pick].head;
    old_tail := tracker[drain_pick].tail;
    if !is_draining(drain_pick) | isundefined(h) then
      error "drain issued for an entry that is not draining";
    end;
    if park[h].flow != tracker[drain_pick].flow then
      error "drained packet carries another flow's backend";
    end;
    if park[h].rank != 0 then
      error "drained packet leaves ahead of an earlier packet of its flow";
    end;
    for s: Slot do
      if !isundefined(park[s].flow) & s != h then
        if park[s].flow = park[h].flow then
          park[s].rank := park[s].rank - 1;
        end;
      end;
    end;
    if h = tracker[drain_pick].tail then
      undefine tracker[drain_pick].head;
      undefine tracker[drain_pick].tail;
    else
      tracker[drain_pick].head := park[h].next;
    end;
    release_slot(h);
  end;

  -- park in S4
  if decision = join | decision = allocate then
    f := pipe[4].flow;
    park[n].flow := f;
    park[n].rank := parked_of(f) - 1;
  end;

  if decision = allocate then
    for e: Entry do
      if !start_live[e] & isundefined(a) then
        a := e;
      end;
    end;
    tracker[a].state := waiting;
    tracker[a].flow := f;
    tracker[a].installing := false;
    tracker[a].head := n;
    tracker[a].tail := n;
    undefine tracker[a].wait;
  end;

  -- append to the list, after the pop unless the merge is broken
  if decision = join then
    m := pipe[4].match;
    if !live(m) then
      error "lookup joins a free tracker entry";
    end;
    if BROKEN = POP_JOIN_MERGE & issue then
      if drain_pick = m then
        if isundefined(old_head) then
          tracker[m].head := n;
        else
          park[old_tail].next := n;
        end;
        tracker[m].tail := n;
      end;
    end;
    if !(BROKEN = POP_JOIN_MERGE & issue) | drain_pick != m then
      if isundefined(tracker[m].head) then
        tracker[m].head := n;
      else
        park[tracker[m].tail].next := n;
      end;
      tracker[m].tail := n;
    end;
    if tracker[m].state = retiring & BROKEN != JOIN_KEEPS_RETIRING then
      tracker[m].state := draining;
    end;
  end;

  -- retire the entry whose last packet was popped
  if issue then
    if isundefined(tracker[drain_pick].head) then
      tracker[drain_pick].state := retiring;
      emptied := true;
    end;
  end;

  -- The broken free waits on a write-age counter instead of the retiring
  -- state, and may fall in the cycle of the last pop.
  if BROKEN = EARLY_FREE then
    for e: Entry do
      if start_live[e] then
        if tracker[e].state != waiting then
          if tracker[e].wait = 0 & isundefined(tracker[e].head) & !joins_in_s4(decision, e) then
            freed[e] := true;
          elsif tracker[e].wait > 0 then
            tracker[e].wait := tracker[e].wait - 1;
          end;
        end;
      end;
    end;
  end;

  -- The broken join leaves the entry retiring, and the free then waits
  -- for its list so that the packet is stuck rather than lost.
  if BROKEN = JOIN_KEEPS_RETIRING then
    for e: Entry do
      if freed[e] & !isundefined(tracker[e].head) then
        freed[e] := false;
      end;
    end;
  end;

  for e: Entry do
    if freed[e] then
      undefine tracker[e];
    end;
  end;

  -- write an install
  if writing then
    op := install_pipe[2];
    if !ways_equal(ways, op.copy) then
      error "install write undoes an entry written after its read";
    end;
    if !op.foreign then
      if !live(op.entry) then
        error "install for a free tracker entry";
      end;
      if tracker[op.entry].state != waiting then
        error "install for a tracker entry that is not waiting";
      end;
      if in_set(tracker[op.entry].flow) then
        error "flow installed while the set already holds it";
      end;
    end;
    new_ways[0].foreign := op.foreign;
    if !op.foreign then
      new_ways[0].flow := tracker[op.entry].flow;
      tracker[op.entry].state := draining;
      if BROKEN = EARLY_FREE then
        if RETIRE_WAIT > 0 then
          tracker[op.entry].wait := RETIRE_WAIT - 1;
        else
          tracker[op.entry].wait := 0;
        end;
      end;
    end;
    for i: WayIndex do
      if i > 0 then
        new_ways[i] := op.copy[i - 1];
      end;
    end;
    ways := new_ways;
  end;

  -- forward the frees and the allocation to S1, S2 and S3
  for k: StageIndex do
    if (k >= 1 & k <= 3) & !isundefined(pipe[k].flow) then
      if !isundefined(pipe[k].match) then
        if freed[pipe[k].match] then
          undefine pipe[k].match;
        end;
      end;
      if decision = allocate & BROKEN != NO_ALLOCATION_FORWARD then
        if pipe[k].flow = f | BROKEN = SET_ONLY_MATCH then
          if !isundefined(pipe[k].match) then
            error "lookup matches two tracker entries";
          end;
          pipe[k].match := a;
        end;
      end;
    end;
  end;

  -- write the FIFO, the drained packet ahead of the S4 response
  if !isundefined(drain_write) then
    writes := writes + 1;
  end;
  level := fifo_level + writes;
  if pop then
    level := level - 1;
  end;
  if level > FIFO_DEPTH then
    error "response FIFO overflows";
  end;
  fifo_level := level;

  if issue then
    drain_write := drain_pick;
  else
    undefine drain_write;
  end;

  -- load the pick unless the drain waits for FIFO room
  if !blocked then
    if isundefined(pick) then
      undefine drain_pick;
    elsif emptied & pick = drain_pick then
      undefine drain_pick;
    else
      drain_pick := pick;
    end;
  end;

  -- count cycles in which a draining entry sees the FIFO move without it
  if issue | !pending | !CHECK_PROGRESS then
    drain_wait := 0;
  elsif pop then
    if drain_wait = DRAIN_BOUND then
      error "drain starved while responses leave";
    end;
    drain_wait := drain_wait + 1;
  end;

  -- give the SRAM port to the write, then an install read, then S0
  install_read := false;
  if !writing & !isundefined(install_port.foreign) & decision != stall then
    if BROKEN = OVERLAP_INSTALLS | isundefined(install_pipe[1].foreign) then
      install_read := true;
    end;
  end;
  lookup_go := !isundefined(pipe[0].flow) & !writing & !install_read & decision != stall;

  -- advance the install path
  install_pipe[2] := install_pipe[1];
  undefine install_pipe[1];
  if install_read then
    install_pipe[1] := install_port;
    install_pipe[1].copy := ways;
    undefine install_port;
  end;

  -- advance the lookups unless S4 stalls
  if decision != stall then
    pipe[4] := pipe[3];
    pipe[3] := pipe[2];
    pipe[2] := pipe[1];
    undefine pipe[1];
    if lookup_go then
      pipe[1] := pipe[0];
      pipe[1].hit := in_set(pipe[1].flow);
      undefine pipe[0];
    end;
  end;

  -- refill S0 from the skid, then take the new lookup
  if isundefined(pipe[0].flow) & !isundefined(skid.flow) then
    pipe[0] := skid;
    undefine skid;
  end;
  if !isundefined(arrival) then
    if isundefined(pipe[0].flow) then
      pipe[0].flow := arrival;
    elsif isundefined(skid.flow) then
      skid.flow := arrival;
    else
      error "lookup arrives with S0 and the skid register full";
    end;
  end;

  -- count cycles in which an install waits at the port
  if isundefined(install_port.foreign) | !CHECK_PROGRESS then
    install_wait := 0;
  else
    if install_wait = INSTALL_BOUND then
      error "install starved at S0";
    end;
    install_wait := install_wait + 1;
  end;

  -- set ready from the counts at the start of the cycle and its own value
  credit := start_response_free - (issue ? 1 : 0) > start_inflight + start_ready;
  if BROKEN != STALL_AT_S4 then
    credit := credit & start_free_entries > start_inflight + start_ready
                     & start_free_slots > start_inflight + start_ready;
  end;
  if BROKEN = NO_CREDIT then
    credit := true;
  end;
  ready := credit
         & (BROKEN = NO_DRAIN_HOLD | !blocked)
         & isundefined(skid.flow);
end;

-- Start after the reset sweep

startstate
begin
  undefine skid;
  undefine pipe;
  undefine install_port;
  undefine install_pipe;
  undefine ways;
  undefine tracker;
  undefine park;
  undefine free_head;
  undefine free_tail;
  undefine drain_pick;
  undefine drain_write;
  for s: Slot do
    release_slot(s);
  end;
  ready := true;
  fifo_level := 0;
  drain_wait := 0;
  install_wait := 0;
end;

-- Installs from the insert engine

ruleset e: Entry do
  rule "install"
    isundefined(install_port.foreign) & live(e)
    & tracker[e].state = waiting & !tracker[e].installing
  ==>
  begin
    install_port.foreign := false;
    install_port.entry := e;
    tracker[e].installing := true;
  end;
end;

rule "foreign install"
  FOREIGN_INSTALLS & isundefined(install_port.foreign)
==>
begin
  install_port.foreign := true;
end;

-- Clock cycles

ruleset pop: boolean do

  rule "cycle"
    pop_allowed(pop) & !any_pick_allowed()
  ==>
  var arrival: Flow; pick: Entry;
  begin
    undefine arrival;
    undefine pick;
    clock(arrival, pick, pop);
  end;

  ruleset f: Flow do
    rule "cycle with lookup"
      pop_allowed(pop) & !any_pick_allowed() & lookup_port_open()
    ==>
    var pick: Entry;
    begin
      undefine pick;
      clock(f, pick, pop);
    end;
  end;

  ruleset p: Entry do
    rule "cycle with pick"
      pop_allowed(pop) & pick_allowed(p)
    ==>
    var arrival: Flow;
    begin
      undefine arrival;
      clock(arrival, p, pop);
    end;

    ruleset f: Flow do
      rule "cycle with lookup and pick"
        pop_allowed(pop) & pick_allowed(p) & lookup_port_open()
      ==>
      begin
        clock(f, p, pop);
      end;
    end;
  end;

end;

-- Properties

function slots_conserved(): boolean;
var
  seen: array[Slot] of 0..2;
  s: Slot;
  steps: 0..SLOT_COUNT + 1;
begin
  for t: Slot do
    seen[t] := 0;
  end;

  -- walk the free list
  undefine s;
  if !isundefined(free_head) then
    s := free_head;
  end;
  steps := 0;
  while !isundefined(s) & steps <= SLOT_COUNT do
    if !isundefined(park[s].flow) | seen[s] > 0 then
      return false;
    end;
    seen[s] := 1;
    steps := steps + 1;
    if s = free_tail then
      undefine s;
    else
      if isundefined(park[s].next) then
        return false;
      end;
      s := park[s].next;
    end;
  end;

  -- walk every live list
  for e: Entry do
    if live(e) then
      undefine s;
      if !isundefined(tracker[e].head) then
        s := tracker[e].head;
      end;
      steps := 0;
      while !isundefined(s) & steps <= SLOT_COUNT do
        if isundefined(park[s].flow) | seen[s] > 0 then
          return false;
        end;
        seen[s] := 1;
        steps := steps + 1;
        if s = tracker[e].tail then
          undefine s;
        else
          if isundefined(park[s].next) then
            return false;
          end;
          s := park[s].next;
        end;
      end;
    end;
  end;

  for t: Slot do
    if seen[t] != 1 then
      return false;
    end;
  end;
  return true;
end;

invariant "every park slot is free or on exactly one live list"
  slots_conserved();

invariant "the set never holds a flow twice"
  forall i: WayIndex do
    forall j: WayIndex do
      i = j | isundefined(ways[i].foreign) | isundefined(ways[j].foreign)
      | ways[i].foreign | ways[j].foreign | ways[i].flow != ways[j].flow
    end
  end;

liveness "every parked packet can leave"
  !CHECK_LIVENESS | parked() = 0;
