-- Shard message model

const
  FLOW_COUNT: 2;
  ENTRY_COUNT: 2;
  SLOT_COUNT: 3;
  WAY_COUNT: 2;
  PIPE_DEPTH: 3;

  -- 0 is the shipped rule set, the others each break one rule
  BROKEN: 0;
  FREE_WITHOUT_FENCE: 1;
  OVERLAP_INSTALLS: 2;
  HIT_FIRST: 3;
  FREE_BEFORE_JOIN: 4;

type
  Flow: scalarset(FLOW_COUNT);
  Entry: scalarset(ENTRY_COUNT);
  Slot: scalarset(SLOT_COUNT);
  WayIndex: 0..WAY_COUNT - 1;
  PipeIndex: 0..PIPE_DEPTH - 1;
  PipeLevel: 0..PIPE_DEPTH;
  Position: 0..SLOT_COUNT - 1;
  Length: 0..SLOT_COUNT;
  Rank: 0..SLOT_COUNT + PIPE_DEPTH;
  EntryState: enum { waiting, draining, retiring };
  EngineState: enum { queued, sent };
  MessageKind: enum { lookup, miss, written };

  -- way of the set, undefined when invalid
  Way: record
    foreign: boolean;
    flow: Flow;
  end;

  WaySet: array[WayIndex] of Way;

  -- lookup results and install fences between the SRAM read and S4
  Message: record
    kind: MessageKind;
    flow: Flow;
    rank: Rank;
    entry: Entry;
  end;

  TrackerEntry: record
    state: EntryState;
    flow: Flow;
    newflow: boolean;
    fenced: boolean;
    length: Length;
  end;

  ParkSlot: record
    entry: Entry;
    flow: Flow;
    position: Position;
    rank: Rank;
  end;

  InstallOp: record
    foreign: boolean;
    entry: Entry;
    copy: WaySet;
  end;

var
  pipe: array[PipeIndex] of Message;
  pipe_level: PipeLevel;
  tracker: array[Entry] of TrackerEntry;
  park: array[Slot] of ParkSlot;
  engine: array[Entry] of EngineState;
  ways: WaySet;
  installs: array[0..1] of InstallOp;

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

function lookups_in_pipe(): PipeLevel;
var count: PipeLevel;
begin
  count := 0;
  for i: PipeIndex do
    if i < pipe_level then
      if pipe[i].kind != written then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function inside_of(f: Flow): Rank;
var count: Rank;
begin
  count := 0;
  for i: PipeIndex do
    if i < pipe_level then
      if pipe[i].kind != written then
        if pipe[i].flow = f then
          count := count + 1;
        end;
      end;
    end;
  end;
  for s: Slot do
    if !isundefined(park[s].flow) then
      if park[s].flow = f then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function parked_of(f: Flow): Length;
var count: Length;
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

procedure send_to_pipe(kind: MessageKind; f: Flow; e: Entry);
begin
  if pipe_level = PIPE_DEPTH then
    error "pipeline message with no room";
  end;
  undefine pipe[pipe_level];
  pipe[pipe_level].kind := kind;
  if kind = written then
    pipe[pipe_level].entry := e;
  else
    pipe[pipe_level].flow := f;
    pipe[pipe_level].rank := inside_of(f);
  end;
  pipe_level := pipe_level + 1;
end;

-- A packet leaves: check its order and backend, then move up the
-- ranks of the later packets of its flow.
procedure respond(f: Flow; backend: Flow; rank: Rank);
begin
  if backend != f then
    error "response carries another flow's backend";
  end;
  if rank != 0 then
    error "response leaves ahead of an earlier packet of its flow";
  end;
  for i: PipeIndex do
    if i < pipe_level then
      if pipe[i].kind != written then
        if pipe[i].flow = f & pipe[i].rank > 0 then
          pipe[i].rank := pipe[i].rank - 1;
        end;
      end;
    end;
  end;
  for s: Slot do
    if !isundefined(park[s].flow) then
      if park[s].flow = f & park[s].rank > 0 then
        park[s].rank := park[s].rank - 1;
      end;
    end;
  end;
end;

procedure park_packet(e: Entry; f: Flow; rank: Rank);
var done: boolean;
begin
  done := false;
  for s: Slot do
    if !done & isundefined(park[s].flow) then
      park[s].entry := e;
      park[s].flow := f;
      park[s].position := tracker[e].length;
      park[s].rank := rank;
      done := true;
    end;
  end;
  tracker[e].length := tracker[e].length + 1;
end;

procedure free_entry(e: Entry);
begin
  -- the park buffer must hold nothing for a freed entry
  for s: Slot do
    if !isundefined(park[s].flow) then
      if park[s].entry = e then
        error "free while packets are parked on the entry";
      end;
    end;
  end;
  undefine tracker[e];
  undefine engine[e];
end;

startstate
begin
  undefine pipe;
  pipe_level := 0;
  undefine tracker;
  undefine park;
  undefine engine;
  undefine ways;
  undefine installs;
end;

-- lookup: a packet arrives and reads the set

ruleset f: Flow do
  rule "lookup"
    lookups_in_pipe() < free_entries()
    & lookups_in_pipe() < free_slots()
    & pipe_level < PIPE_DEPTH
  ==>
  var nobody: Entry;
  begin
    undefine nobody;
    if in_set(f) then
      send_to_pipe(lookup, f, nobody);
    else
      send_to_pipe(miss, f, nobody);
    end;
  end;
end;

-- S4: the oldest pipeline message reaches the tracker

rule "decide"
  pipe_level > 0
==>
var
  message: Message;
  m: Entry;
  a: Entry;
begin
  message := pipe[0];
  for i: PipeIndex do
    if i + 1 < pipe_level then
      pipe[i] := pipe[i + 1];
    end;
  end;
  pipe_level := pipe_level - 1;
  undefine pipe[pipe_level];

  switch message.kind
  case written:
    -- install fence: every lookup that read the old set has passed
    if !live(message.entry) then
      error "fence for a free entry";
    end;
    if tracker[message.entry].state = waiting | tracker[message.entry].fenced then
      error "fence for an entry that is not installed";
    end;
    tracker[message.entry].fenced := true;

  case lookup, miss:
    undefine m;
    for e: Entry do
      if live(e) & isundefined(m) then
        if tracker[e].flow = message.flow then
          m := e;
        end;
      end;
    end;

    if message.kind = lookup & (isundefined(m) | BROKEN = HIT_FIRST) then
      -- hit: respond with the backend read from the set
      respond(message.flow, message.flow, message.rank);

    elsif !isundefined(m) then
      -- join: park behind the flow's list
      if free_slots() = 0 then
        error "join with the park buffer full";
      end;
      park_packet(m, message.flow, message.rank);
      if tracker[m].state = retiring then
        tracker[m].state := draining;
      end;

    else
      -- miss: allocate, send a newflow, park
      if free_entries() = 0 then
        error "miss with the tracker full";
      end;
      if free_slots() = 0 then
        error "miss with the park buffer full";
      end;
      undefine a;
      for e: Entry do
        if !live(e) & isundefined(a) then
          a := e;
        end;
      end;
      tracker[a].state := waiting;
      tracker[a].flow := message.flow;
      tracker[a].newflow := true;
      tracker[a].fenced := false;
      tracker[a].length := 0;
      park_packet(a, message.flow, message.rank);
    end;
  end;
end;

-- newflow: the tracker tells the insert engine

ruleset e: Entry do
  rule "newflow"
    live(e) & tracker[e].newflow
  ==>
  begin
    if !isundefined(engine[e]) then
      error "newflow for an entry the insert engine already holds";
    end;
    engine[e] := queued;
    tracker[e].newflow := false;
  end;
end;

-- install: the insert engine sends the backend, the shard reads the set

ruleset e: Entry do
  rule "install"
    !isundefined(engine[e])
    & engine[e] = queued
    & isundefined(installs[1].foreign)
    & (isundefined(installs[0].foreign) | BROKEN = OVERLAP_INSTALLS)
  ==>
  begin
    if !live(e) then
      error "install for a free entry";
    end;
    if tracker[e].state != waiting then
      error "install for an entry that is not waiting";
    end;
    engine[e] := sent;
    if isundefined(installs[0].foreign) then
      installs[0].foreign := false;
      installs[0].entry := e;
      installs[0].copy := ways;
    else
      installs[1].foreign := false;
      installs[1].entry := e;
      installs[1].copy := ways;
    end;
  end;
end;

-- eviction: an install of a flow outside the model takes a way

rule "eviction"
  isundefined(installs[1].foreign)
  & (isundefined(installs[0].foreign) | BROKEN = OVERLAP_INSTALLS)
==>
begin
  if isundefined(installs[0].foreign) then
    installs[0].foreign := true;
    installs[0].copy := ways;
  else
    installs[1].foreign := true;
    installs[1].copy := ways;
  end;
end;

-- install write: new entry at rank 0, the oldest way drops out

rule "install write"
  !isundefined(installs[0].foreign) & pipe_level < PIPE_DEPTH
==>
var
  op: InstallOp;
  new_ways: WaySet;
begin
  op := installs[0];
  installs[0] := installs[1];
  undefine installs[1];

  for i: WayIndex do
    if isundefined(ways[i].foreign) != isundefined(op.copy[i].foreign) then
      error "install write undoes an entry written after its read";
    end;
    if !isundefined(ways[i].foreign) then
      if ways[i].foreign != op.copy[i].foreign then
        error "install write undoes an entry written after its read";
      end;
      if !ways[i].foreign then
        if ways[i].flow != op.copy[i].flow then
          error "install write undoes an entry written after its read";
        end;
      end;
    end;
  end;

  undefine new_ways;
  new_ways[0].foreign := op.foreign;
  if !op.foreign then
    if tracker[op.entry].state != waiting then
      error "install write for an entry that is not waiting";
    end;
    if in_set(tracker[op.entry].flow) then
      error "flow installed while the set already holds it";
    end;
    new_ways[0].flow := tracker[op.entry].flow;
    tracker[op.entry].state := draining;
    send_to_pipe(written, tracker[op.entry].flow, op.entry);
    undefine engine[op.entry];
  end;
  for i: WayIndex do
    if i > 0 then
      new_ways[i] := op.copy[i - 1];
    end;
  end;
  ways := new_ways;
end;

-- drain: the head of a draining list leaves

ruleset e: Entry do
  rule "drain"
    live(e) & tracker[e].state = draining
  ==>
  var head: Slot;
  begin
    if tracker[e].length = 0 then
      error "drain of an empty list";
    end;
    undefine head;
    for s: Slot do
      if !isundefined(park[s].flow) then
        if park[s].entry = e & park[s].position = 0 then
          head := s;
        end;
      end;
    end;
    respond(park[head].flow, tracker[e].flow, park[head].rank);
    undefine park[head];
    for s: Slot do
      if !isundefined(park[s].flow) then
        if park[s].entry = e then
          park[s].position := park[s].position - 1;
        end;
      end;
    end;
    tracker[e].length := tracker[e].length - 1;
    if tracker[e].length = 0 then
      tracker[e].state := retiring;
    end;
  end;
end;

-- free: a retiring entry is released after its fence

ruleset e: Entry do
  rule "free"
    live(e) & tracker[e].state = retiring
    & (tracker[e].fenced | BROKEN = FREE_WITHOUT_FENCE)
  ==>
  begin
    free_entry(e);
  end;
end;

function join_waiting(e: Entry): boolean;
begin
  if pipe_level = 0 then
    return false;
  end;
  if pipe[0].kind = written then
    return false;
  end;
  return pipe[0].flow = tracker[e].flow;
end;

-- The free is decided from the list as it was before a join in the
-- same cycle, so the model gives the join and the free one step.
ruleset e: Entry do
  rule "free racing a join"
    BROKEN = FREE_BEFORE_JOIN & live(e)
    & tracker[e].state = retiring & tracker[e].fenced & join_waiting(e)
  ==>
  var message: Message;
  begin
    message := pipe[0];
    for i: PipeIndex do
      if i + 1 < pipe_level then
        pipe[i] := pipe[i + 1];
      end;
    end;
    pipe_level := pipe_level - 1;
    undefine pipe[pipe_level];
    park_packet(e, message.flow, message.rank);
    free_entry(e);
  end;
end;

-- Properties

invariant "the set never holds a flow twice"
  forall i: WayIndex do
    forall j: WayIndex do
      i = j | isundefined(ways[i].foreign) | isundefined(ways[j].foreign)
      | ways[i].foreign | ways[j].foreign | ways[i].flow != ways[j].flow
    end
  end;

invariant "every parked packet is on a live list"
  forall s: Slot do
    isundefined(park[s].flow) | live(park[s].entry)
  end;

function parked_on(e: Entry): Length;
var count: Length;
begin
  count := 0;
  for s: Slot do
    if !isundefined(park[s].flow) then
      if park[s].entry = e then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

invariant "list lengths match the park buffer"
  forall e: Entry do
    !live(e) | tracker[e].length = parked_on(e)
  end;

liveness "every parked packet can leave"
  free_slots() = SLOT_COUNT;
