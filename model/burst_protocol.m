-- Burst, slot and grant messages

const
  SLOT_COUNT: 2;
  GRANT_COUNT: 2;
  MAX_LENGTH: 2;
  QUEUE_DEPTH: 2;

  -- Rules of the plan, each of which can be switched off to show its case
  RESERVE_AT_G2: true;
  FORWARD_FROM_X3: true;
  MAP_WAITS: true;
  MAP_CLOSES: true;
  MAP_READ_WAITS: true;
  RESET_UNLOADS: true;
  CHECK_OWNER: true;
  USED_BIT: true;
  DRAIN_UPDATES_CAPTURE: true;
  BUBBLE_AT_END: true;
  QUEUE_FULL_STALLS: false;
  NO_SLOT_STALLS: false;
  MAP_LOADS: true;

type
  Slot: scalarset(SLOT_COUNT);
  Grant: scalarset(GRANT_COUNT);
  Length: 1..MAX_LENGTH;
  Index: 0..MAX_LENGTH - 1;
  QueuePosition: 0..QUEUE_DEPTH - 1;
  QueueCount: 0..QUEUE_DEPTH;

  -- Lengths count codewords, so that bytes need no modelling
  Entry: record
    length: Length;
    used: boolean;
    slot: Slot;
  end;

  SlotState: enum { SLOT_FREE, SLOT_RESERVED, SLOT_ALLOCATED };

  Context: record
    open: boolean;
    owner: Grant;
    next: Index;
  end;

  Codeword: record
    valid: boolean;
    grant: Grant;
    index: Index;
    loaded: boolean;
    spec_loaded: boolean;
    entry: Entry;
    has_slot: boolean;
    slot: Slot;
  end;

  Write: record
    grant: Grant;
    entry: Entry;
  end;

  MapPhase: enum { MAP_IDLE, MAP_READ, MAP_WRITE, MAP_END };

var
  -- design state
  macro: array[Grant] of Entry;
  queue: array[QueuePosition] of Write;
  queue_count: QueueCount;
  slot_state: array[Slot] of SlotState;
  context: array[Slot] of Context;
  list_loaded: boolean;
  at_g1: Codeword;
  at_g2: Codeword;
  at_x3: Codeword;
  release_valid: boolean;
  release_slot: Slot;
  port_taken: boolean;
  map_phase: MapPhase;
  map_grant: Grant;
  map_old: Entry;
  map_done: array[Grant] of boolean;

  -- Turned off for good by its own rule, so that every state has a twin in
  -- which the liveness property must hold without a reset
  resets_allowed: boolean;

  -- reference state, as the interface defines it
  spec_loaded: boolean;
  spec_entry: array[Grant] of Entry;
  spec_open: array[Grant] of boolean;
  spec_slot: array[Grant] of Slot;
  spec_next: array[Grant] of Index;

-- Entries and the write queue

function SameEntry(a: Entry; b: Entry): boolean;
begin
  if a.length != b.length then return false; end;
  if a.used != b.used then return false; end;
  if a.used then return a.slot = b.slot; end;
  return true;
end;

function Effective(g: Grant): Entry;
var result: Entry;
begin
  result := macro[g];
  for p: QueuePosition do
    if p < queue_count then
      if queue[p].grant = g then result := queue[p].entry; end;
    end;
  end;
  return result;
end;

procedure Push(g: Grant; entry: Entry);
begin
  if queue_count = QUEUE_DEPTH then error "grant write queue overflow"; end;
  queue[queue_count].grant := g;
  queue[queue_count].entry := entry;
  queue_count := queue_count + 1;
end;

procedure Drain();
var g: Grant;
begin
  g := queue[0].grant;
  macro[g] := queue[0].entry;

  -- Replace the held read data of a stalled G2, which the drained entry
  -- would otherwise miss because it is no longer in the queue
  if DRAIN_UPDATES_CAPTURE & at_g2.valid then
    if at_g2.grant = g then at_g2.entry := queue[0].entry; end;
  end;

  for p: QueuePosition do
    if p + 1 < queue_count then queue[p] := queue[p + 1]; end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

-- Free map messages

procedure Reserve(s: Slot);
begin
  if slot_state[s] != SLOT_FREE then error "reserve of a slot that is not free"; end;
  if RESERVE_AT_G2 then slot_state[s] := SLOT_RESERVED; end;
end;

procedure Commit(s: Slot);
begin
  if RESERVE_AT_G2 then
    if slot_state[s] != SLOT_RESERVED then error "commit of a slot that is not reserved"; end;
  else
    if slot_state[s] != SLOT_FREE then error "commit of a slot that is not free"; end;
  end;
  slot_state[s] := SLOT_ALLOCATED;
end;

procedure ReturnSlot(s: Slot);
begin
  if RESERVE_AT_G2 then
    if slot_state[s] != SLOT_RESERVED then error "return of a slot that is not reserved"; end;
    slot_state[s] := SLOT_FREE;
  end;
end;

procedure Release(s: Slot);
begin
  if slot_state[s] != SLOT_ALLOCATED then error "release of a slot that is not allocated"; end;
  slot_state[s] := SLOT_FREE;
end;

-- Context messages

function BurstOpen(s: Slot; g: Grant): boolean;
begin
  if !context[s].open then return false; end;
  if CHECK_OWNER then
    return slot_state[s] = SLOT_ALLOCATED & context[s].owner = g;
  end;
  return true;
end;

procedure OpenContext(s: Slot; g: Grant);
begin
  context[s].open := true;
  context[s].owner := g;
  undefine context[s].next;
end;

procedure AdvanceContext(s: Slot; g: Grant);
begin
  if slot_state[s] != SLOT_ALLOCATED then error "codeword joined a slot that is not allocated"; end;
  if !context[s].open then error "codeword joined a closed context"; end;
  if context[s].owner != g then error "codeword joined the context of another grant"; end;
end;

procedure CloseContext(s: Slot);
begin
  if !context[s].open then error "close of a context that is not open"; end;
  context[s].open := false;
  undefine context[s].owner;
  undefine context[s].next;
end;

-- Pipeline

procedure ClearCodeword(var word: Codeword);
begin
  undefine word;
  word.valid := false;
end;

function InFlight(g: Grant): boolean;
begin
  if at_g2.valid then
    if at_g2.grant = g then return true; end;
  end;
  if at_x3.valid then
    if at_x3.grant = g then return true; end;
  end;
  return false;
end;

function AnyFree(): boolean;
begin
  return exists s: Slot do slot_state[s] = SLOT_FREE end;
end;

function NeedsSlot(): boolean;
begin
  if at_g2.valid then return at_g2.index = 0; end;
  return false;
end;

-- X3 holds a codeword 0 while the queue is full, which only more open
-- bursts than queue entries can cause
function QueueStall(): boolean;
begin
  if QUEUE_FULL_STALLS & queue_count = QUEUE_DEPTH & at_x3.valid then
    return at_x3.index = 0;
  end;
  return false;
end;

function SlotChoice(): boolean;
begin
  return NeedsSlot() & AnyFree() & !QueueStall();
end;

-- X3 decides against the view that G2 built, then the reference decides
-- against the entry as the interface defines it
procedure Execute(var forward_valid: boolean; var forward: Write; var ended: boolean);
var
  word: Codeword;
  g: Grant;
  entry: Entry;
  fits: boolean;
  spec_fits: boolean;
  closes: boolean;
  s: Slot;
  written: Entry;
begin
  word := at_x3;
  g := word.grant;
  entry := word.entry;

  -- reference decision
  spec_fits := word.spec_loaded & word.index < spec_entry[g].length;
  if word.index = 0 then
    spec_fits := spec_fits & !spec_entry[g].used & word.has_slot;
  else
    spec_fits := spec_fits & spec_entry[g].used & spec_open[g];
    if spec_open[g] then spec_fits := spec_fits & spec_next[g] = word.index; end;
  end;

  -- design decision
  fits := word.loaded & word.index < entry.length;
  if word.index = 0 then
    fits := fits & word.has_slot;
    if USED_BIT & entry.used then fits := false; end;
  else
    if !entry.used then
      fits := false;
    elsif !BurstOpen(entry.slot, g) then
      fits := false;
    elsif context[entry.slot].next != word.index then
      fits := false;
    end;
  end;

  if !SameEntry(entry, spec_entry[g]) then error "codeword checked against a stale grant entry"; end;
  if fits != spec_fits then error "codeword accepted or dropped against the interface"; end;

  if fits then
    if word.index = 0 then
      s := word.slot;
      if spec_open[g] then error "second open burst on one grant"; end;
      Commit(s);
      OpenContext(s, g);
      written := entry;
      written.used := true;
      written.slot := s;
      Push(g, written);
      forward_valid := true;
      forward.grant := g;
      forward.entry := written;
      spec_open[g] := true;
      spec_slot[g] := s;
      spec_entry[g] := written;
    else
      s := entry.slot;
      AdvanceContext(s, g);
      if spec_slot[g] != s then error "codeword joined another burst"; end;
    end;

    if word.index + 1 = entry.length then
      CloseContext(s);
      release_valid := true;
      release_slot := s;
      spec_open[g] := false;
      undefine spec_slot[g];
      undefine spec_next[g];
      ended := true;
    else
      context[s].next := word.index + 1;
      spec_next[g] := word.index + 1;
    end;
  else
    if word.index = 0 & word.has_slot then ReturnSlot(word.slot); end;

    closes := false;
    if entry.used then closes := BurstOpen(entry.slot, g); end;
    if closes & !spec_open[g] then error "misfit closed a burst that is not its own"; end;
    if !closes & spec_open[g] then error "misfit left its open burst open"; end;

    if closes then
      s := entry.slot;
      if spec_slot[g] != s then error "misfit closed another burst"; end;
      CloseContext(s);
      release_valid := true;
      release_slot := s;
      spec_open[g] := false;
      undefine spec_slot[g];
      undefine spec_next[g];
      ended := true;
    end;
  end;
end;

procedure FirstBeat(var input: Codeword; g: Grant; i: Index);
begin
  undefine input;
  input.valid := true;
  input.grant := g;
  input.index := i;
  input.loaded := list_loaded;
  input.spec_loaded := spec_loaded;
end;

-- G2 takes a slot for codeword 0 from the free map of the last cycle
procedure TakeSlot(s: Slot);
begin
  Reserve(s);
  at_g2.has_slot := true;
  at_g2.slot := s;
end;

procedure StallCycle();
begin
  if !port_taken & queue_count > 0 then Drain(); end;
  port_taken := false;
end;

procedure Cycle(input: Codeword; slot_taken: boolean);
var
  view: Entry;
  stall_g2: boolean;
  forward_valid: boolean;
  forward: Write;
  ended: boolean;
  read: boolean;
begin
  if QueueStall() then
    StallCycle();
    return;
  end;

  -- find no slot for codeword 0
  stall_g2 := false;
  if NeedsSlot() & !slot_taken then
    if NO_SLOT_STALLS then
      stall_g2 := true;
    else
      at_g2.has_slot := false;
    end;
  end;

  -- search the queue before X3 writes it this cycle
  if at_g2.valid then
    view := at_g2.entry;
    for p: QueuePosition do
      if p < queue_count then
        if queue[p].grant = at_g2.grant then view := queue[p].entry; end;
      end;
    end;
  end;

  -- free the slot of a burst that ended last cycle
  if release_valid then Release(release_slot); end;
  release_valid := false;
  undefine release_slot;

  -- accept or drop at X3
  forward_valid := false;
  undefine forward;
  ended := false;
  if at_x3.valid then Execute(forward_valid, forward, ended); end;

  -- build the grant view of G2
  if at_g2.valid & !stall_g2 then
    if FORWARD_FROM_X3 & forward_valid then
      if forward.grant = at_g2.grant then view := forward.entry; end;
    end;
    at_g2.entry := view;
  end;

  -- read the grant entry at G1
  read := false;
  if at_g1.valid & !stall_g2 then
    at_g1.entry := macro[at_g1.grant];
    read := true;
  end;

  -- advance the stages
  if stall_g2 then
    ClearCodeword(at_x3);
  else
    at_x3 := at_g2;
    at_g2 := at_g1;
    ClearCodeword(at_g1);
    -- A burst end drops the new codeword for one cycle, which leaves the
    -- macro free for the write queue
    if !ended | !BUBBLE_AT_END then at_g1 := input; end;
  end;

  -- drain the write queue when the macro is idle
  if !read & !port_taken & queue_count > 0 then Drain(); end;
  port_taken := false;
end;


function PortFree(): boolean;
begin
  return !at_g1.valid & !port_taken & queue_count = 0;
end;

startstate
begin
  for g: Grant do
    undefine macro[g];
    macro[g].length := MAX_LENGTH;
    macro[g].used := false;
    spec_entry[g] := macro[g];
    spec_open[g] := false;
    undefine spec_slot[g];
    undefine spec_next[g];
    undefine map_done[g];
  end;
  undefine queue;
  queue_count := 0;
  for s: Slot do
    slot_state[s] := SLOT_FREE;
    undefine context[s];
    context[s].open := false;
  end;
  list_loaded := true;
  spec_loaded := true;
  ClearCodeword(at_g1);
  ClearCodeword(at_g2);
  ClearCodeword(at_x3);
  release_valid := false;
  undefine release_slot;
  port_taken := false;
  map_phase := MAP_IDLE;
  undefine map_grant;
  undefine map_old;
  resets_allowed := true;
end;

-- Ingress and egress

-- The slot choice matters only when G2 holds a codeword 0 and a slot is free
ruleset g: Grant; i: Index do
  rule "codeword first beat"
    !SlotChoice()
  ==>
  var input: Codeword;
  begin
    FirstBeat(input, g, i);
    Cycle(input, false);
  end;

  ruleset s: Slot do
    rule "codeword first beat, slot taken"
      SlotChoice() & slot_state[s] = SLOT_FREE
    ==>
    var input: Codeword;
    begin
      FirstBeat(input, g, i);
      TakeSlot(s);
      Cycle(input, true);
    end;
  end;
end;

rule "cycle without first beat"
  !SlotChoice()
==>
var input: Codeword;
begin
  ClearCodeword(input);
  Cycle(input, false);
end;

ruleset s: Slot do
  rule "cycle without first beat, slot taken"
    SlotChoice() & slot_state[s] = SLOT_FREE
  ==>
  var input: Codeword;
  begin
    ClearCodeword(input);
    TakeSlot(s);
    Cycle(input, true);
  end;
end;

rule "egress stall cycle"
  true
==>
begin
  StallCycle();
end;

-- MAP load

rule "map header"
  MAP_LOADS & map_phase = MAP_IDLE
==>
begin
  list_loaded := false;
  spec_loaded := false;
  for g: Grant do map_done[g] := false; end;
  map_phase := MAP_READ;
end;

ruleset g: Grant do
  rule "map entry read"
    map_phase = MAP_READ & !map_done[g] & PortFree() & (!MAP_READ_WAITS | !InFlight(g))
  ==>
  begin
    map_grant := g;
    map_old := macro[g];
    port_taken := true;
    map_phase := MAP_WRITE;
  end;
end;

ruleset n: Length do
  rule "map entry write"
    map_phase = MAP_WRITE & PortFree() & (!MAP_WAITS | !InFlight(map_grant))
  ==>
  var closes: boolean;
  begin
    closes := false;
    if MAP_CLOSES & map_old.used then closes := BurstOpen(map_old.slot, map_grant); end;
    if closes != spec_open[map_grant] then error "MAP write and the open burst of its entry disagree"; end;

    if closes then
      CloseContext(map_old.slot);
      Release(map_old.slot);
      spec_open[map_grant] := false;
      undefine spec_slot[map_grant];
      undefine spec_next[map_grant];
    end;

    undefine macro[map_grant];
    macro[map_grant].length := n;
    macro[map_grant].used := false;
    spec_entry[map_grant] := macro[map_grant];
    map_done[map_grant] := true;
    port_taken := true;
    undefine map_grant;
    undefine map_old;
    if forall g: Grant do map_done[g] end then
      map_phase := MAP_END;
    else
      map_phase := MAP_READ;
    end;
  end;
end;

rule "map last beat"
  map_phase = MAP_END
==>
begin
  list_loaded := true;
  spec_loaded := true;
  map_phase := MAP_IDLE;
  undefine map_done;
end;

-- Core reset

rule "no more resets"
  resets_allowed
==>
begin
  resets_allowed := false;
end;

rule "core reset"
  resets_allowed
==>
begin
  ClearCodeword(at_g1);
  ClearCodeword(at_g2);
  ClearCodeword(at_x3);
  undefine queue;
  queue_count := 0;
  release_valid := false;
  undefine release_slot;
  port_taken := false;
  for s: Slot do slot_state[s] := SLOT_FREE; end;

  -- The context macro keeps its stale words, which is the R8 hazard
  if RESET_UNLOADS | map_phase != MAP_IDLE then list_loaded := false; end;
  map_phase := MAP_IDLE;
  undefine map_grant;
  undefine map_old;
  undefine map_done;

  spec_loaded := false;
  for g: Grant do
    spec_entry[g] := macro[g];
    spec_open[g] := false;
    undefine spec_slot[g];
    undefine spec_next[g];
  end;
end;

-- Properties

function Holders(s: Slot): 0..GRANT_COUNT + 1;
var count: 0..GRANT_COUNT + 1;
begin
  count := 0;
  for g: Grant do
    if spec_open[g] then
      if spec_slot[g] = s then count := count + 1; end;
    end;
  end;
  if release_valid then
    if release_slot = s then count := count + 1; end;
  end;
  return count;
end;

function Reserved(s: Slot): boolean;
begin
  if at_x3.valid then
    if at_x3.index = 0 & at_x3.has_slot then return at_x3.slot = s; end;
  end;
  return false;
end;

function Reachable(g: Grant): boolean;
var entry: Entry; s: Slot;
begin
  if !spec_open[g] then return true; end;
  entry := Effective(g);
  s := spec_slot[g];
  if !entry.used then return false; end;
  if entry.slot != s then return false; end;
  if !context[s].open then return false; end;
  return context[s].owner = g & slot_state[s] = SLOT_ALLOCATED;
end;

invariant "every slot has one owner or none"
  forall s: Slot do
    Holders(s) <= 1
    & (slot_state[s] = SLOT_ALLOCATED) = (Holders(s) = 1)
    & (!RESERVE_AT_G2 | (slot_state[s] = SLOT_RESERVED) = Reserved(s))
  end;

invariant "every open burst is reachable through its grant entry"
  forall g: Grant do Reachable(g) end;

function EntryHolds(g: Grant): boolean;
var entry: Entry;
begin
  entry := Effective(g);
  return SameEntry(entry, spec_entry[g]);
end;

invariant "grant entries hold what the interface says"
  forall g: Grant do EntryHolds(g) end;

liveness "the design can always drain to idle"
  !at_g1.valid & !at_g2.valid & !at_x3.valid & queue_count = 0
  & !release_valid & map_phase = MAP_IDLE
  & forall s: Slot do slot_state[s] = SLOT_FREE end;
