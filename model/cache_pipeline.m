-- Leftover cache pipeline

const
  SLOT_COUNT: 5;
  CACHE_ENTRIES: 3;

  -- Rules of the plan, each of which can be switched off to show its case
  CAPTURE_UPDATE: true;
  PROTECT_IN_FLIGHT: true;
  BUFFER_LOOKUP: true;
  CONTEXT_BYPASS_M4: true;
  CONTEXT_BYPASS_WRITE: true;

  -- A store that finds every entry protected goes straight to the eviction
  -- buffer. Only sizes below three entries need it.
  NO_VICTIM_TO_BUFFER: false;

type
  Slot: scalarset(SLOT_COUNT);
  Position: 0..CACHE_ENTRIES - 1;
  Fill: 0..CACHE_ENTRIES;

  -- Every copy is marked current or stale against the newest version of its
  -- slot, which keeps the state finite without version numbers that wrap
  Line: record
    slot: Slot;
    current: boolean;
  end;

  ContextCopy: enum { CONTEXT_CURRENT, CONTEXT_STALE, CONTEXT_UNKNOWN };

  Beat: record
    valid: boolean;
    slot: Slot;
    first: boolean;
    last: boolean;
    opens: boolean;
    ends: boolean;
    read: boolean;
    data: boolean;
    context: ContextCopy;
  end;

  BurstState: enum { BURST_IDLE, BURST_OPEN, BURST_CLOSING };

var
  -- design state
  g2: Beat;
  x3: Beat;
  m4: Beat;
  cache: array[Position] of Line;
  cache_count: Fill;
  evicted_valid: boolean;
  evicted: Line;
  leftover: array[Slot] of boolean;
  carry_valid: boolean;
  carry: Line;
  written_valid: boolean;
  written_slot: Slot;

  -- ingress framing
  ingress_busy: boolean;
  ingress_slot: Slot;
  ingress_opens: boolean;
  ingress_ends: boolean;

  -- reference state
  burst: array[Slot] of BurstState;
  pending: array[Slot] of boolean;

-- Cache lookup

function CachedAt(s: Slot): 0..CACHE_ENTRIES;
begin
  for p: Position do
    if p < cache_count then
      if cache[p].slot = s then return p; end;
    end;
  end;
  return CACHE_ENTRIES;
end;

function InPipeline(s: Slot): boolean;
begin
  if g2.valid then if g2.slot = s then return true; end; end;
  if x3.valid then if x3.slot = s then return true; end; end;
  if m4.valid then if m4.slot = s then return true; end; end;
  return false;
end;

procedure RemoveLine(position: Position);
begin
  for p: Position do
    if p >= position & p + 1 < cache_count then cache[p] := cache[p + 1]; end;
  end;
  cache_count := cache_count - 1;
  undefine cache[cache_count];
end;

procedure AppendLine(s: Slot);
begin
  cache[cache_count].slot := s;
  cache[cache_count].current := true;
  cache_count := cache_count + 1;
end;

-- Mark every copy of a slot stale once a newer leftover exists
procedure Supersede(s: Slot);
begin
  for p: Position do
    if p < cache_count then
      if cache[p].slot = s then cache[p].current := false; end;
    end;
  end;
  if evicted_valid then
    if evicted.slot = s then evicted.current := false; end;
  end;
  leftover[s] := false;
  if carry_valid then
    if carry.slot = s then carry.current := false; end;
  end;
  if g2.valid then
    if g2.slot = s & g2.read then g2.data := false; end;
  end;
  if x3.valid then
    if x3.slot = s & x3.read then x3.data := false; end;
  end;
end;

-- Eviction buffer and leftover macro

procedure WriteMacro();
begin
  leftover[evicted.slot] := evicted.current;

  -- An eviction written while a fill read of its slot is in flight replaces
  -- the captured read data, which would otherwise be older than the macro
  if CAPTURE_UPDATE then
    if x3.valid then
      if x3.slot = evicted.slot & x3.read then x3.data := evicted.current; end;
    end;
    if m4.valid then
      if m4.slot = evicted.slot & m4.read then m4.data := evicted.current; end;
    end;
  end;

  evicted_valid := false;
  undefine evicted;
end;

function NeedsFill(): boolean;
begin
  if g2.valid then
    if g2.first & !g2.opens then return CachedAt(g2.slot) = CACHE_ENTRIES; end;
  end;
  return false;
end;

function NeedsEviction(): boolean;
begin
  if m4.valid then
    if m4.last & !m4.ends then
      return CachedAt(m4.slot) = CACHE_ENTRIES & cache_count = CACHE_ENTRIES;
    end;
  end;
  return false;
end;

-- The stall that the plan leaves open: an eviction into a full buffer in a
-- cycle whose macro access is a fill read holds the pipeline for one cycle
function DrainStall(): boolean;
begin
  return NeedsEviction() & evicted_valid & NeedsFill();
end;

-- Stages

procedure TakeLeftover(var beat: Beat);
var position: 0..CACHE_ENTRIES;
begin
  position := CachedAt(beat.slot);
  if carry_valid & carry.slot = beat.slot then
    if !carry.current then error "first beat took a stale carry"; end;
  elsif position < CACHE_ENTRIES then
    if !cache[position].current then error "first beat took a stale cache entry"; end;
  elsif BUFFER_LOOKUP & evicted_valid & evicted.slot = beat.slot then
    if !evicted.current then error "first beat took a stale eviction buffer"; end;
    -- the leftover moves into M4, so the buffer is free again
    evicted_valid := false;
    undefine evicted;
  elsif beat.read then
    if !beat.data then error "first beat took stale read data"; end;
  else
    error "first beat found no leftover";
  end;
  pending[beat.slot] := false;
end;

procedure Store(s: Slot);
var position: 0..CACHE_ENTRIES;
var victim: 0..CACHE_ENTRIES;
begin
  Supersede(s);
  carry_valid := true;
  carry.slot := s;
  carry.current := true;
  pending[s] := true;

  position := CachedAt(s);
  if position < CACHE_ENTRIES then
    RemoveLine(position);
    AppendLine(s);
    return;
  end;
  if cache_count < CACHE_ENTRIES then
    AppendLine(s);
    return;
  end;

  -- pick the least recently used entry whose slot has no beat in flight
  victim := CACHE_ENTRIES;
  for p: Position do
    if victim = CACHE_ENTRIES then
      if !PROTECT_IN_FLIGHT | !InPipeline(cache[p].slot) then victim := p; end;
    end;
  end;

  if evicted_valid then WriteMacro(); end;
  if victim = CACHE_ENTRIES then
    if !NO_VICTIM_TO_BUFFER then error "no entry can be evicted"; end;
    evicted_valid := true;
    evicted.slot := s;
    evicted.current := true;
  else
    evicted_valid := true;
    evicted := cache[victim];
    RemoveLine(victim);
    AppendLine(s);
  end;
end;

procedure Close(s: Slot);
var position: 0..CACHE_ENTRIES;
begin
  Supersede(s);
  position := CachedAt(s);
  if position < CACHE_ENTRIES then RemoveLine(position); end;
  burst[s] := BURST_IDLE;
end;

procedure Advance(input: Beat);
var
  fill: boolean;
  port_busy: boolean;
  buffered: boolean;
  context_written: boolean;
  written_next: Slot;
begin
  -- tag lookup and fill read at G2
  port_busy := false;
  buffered := evicted_valid;
  fill := NeedsFill();
  if fill then
    g2.read := true;
    g2.data := leftover[g2.slot];
    port_busy := true;
  end;

  -- context read at G2, unknown when M4 writes the same word this cycle
  if g2.valid then
    if g2.first & !g2.opens then
      g2.context := CONTEXT_CURRENT;
      if x3.valid then
        if x3.slot = g2.slot then g2.context := CONTEXT_STALE; end;
      end;
      if m4.valid then
        if m4.slot = g2.slot then
          if m4.last then
            g2.context := CONTEXT_UNKNOWN;
          else
            g2.context := CONTEXT_STALE;
          end;
        end;
      end;
    end;
  end;

  -- context select at X3
  if x3.valid then
    if x3.first & !x3.opens then
      if CONTEXT_BYPASS_M4 & m4.valid & m4.slot = x3.slot then
        -- the update of the codeword ahead, still in M4
      elsif CONTEXT_BYPASS_WRITE & written_valid & written_slot = x3.slot then
        -- the update written in the cycle of the read
      elsif x3.context = CONTEXT_UNKNOWN then
        error "context read in the cycle of its write was used";
      elsif x3.context = CONTEXT_STALE then
        error "context read before the update of the codeword ahead was used";
      end;
    end;
  end;

  -- merge and store at M4
  context_written := false;
  if m4.valid then
    if m4.first & !m4.opens then TakeLeftover(m4); end;
  end;
  carry_valid := false;
  undefine carry;
  if m4.valid then
    if m4.last then
      context_written := true;
      written_next := m4.slot;
      if m4.ends then
        Close(m4.slot);
      else
        if NeedsEviction() then
          if evicted_valid then port_busy := true; end;
          buffered := false;
        end;
        Store(m4.slot);
      end;
    end;
  end;
  written_valid := context_written;
  if context_written then written_slot := written_next; else undefine written_slot; end;

  -- advance the stages
  m4 := x3;
  x3 := g2;
  g2 := input;

  -- write the eviction buffer to the macro when the port is idle, but
  -- never a victim that entered the buffer in this cycle
  if !port_busy & buffered & evicted_valid then WriteMacro(); end;
end;

procedure StallCycle();
begin
  if evicted_valid & !NeedsFill() then WriteMacro(); end;
end;

procedure ClearBeat(var beat: Beat);
begin
  undefine beat;
  beat.valid := false;
end;

startstate
begin
  ClearBeat(g2);
  ClearBeat(x3);
  ClearBeat(m4);
  undefine cache;
  cache_count := 0;
  evicted_valid := false;
  undefine evicted;
  carry_valid := false;
  undefine carry;
  written_valid := false;
  undefine written_slot;
  ingress_busy := false;
  undefine ingress_slot;
  undefine ingress_opens;
  undefine ingress_ends;
  for s: Slot do
    leftover[s] := false;
    burst[s] := BURST_IDLE;
    pending[s] := false;
  end;
end;

-- Ingress

procedure Present(s: Slot; first: boolean; last: boolean; opens: boolean; ends: boolean);
var beat: Beat;
begin
  undefine beat;
  beat.valid := true;
  beat.slot := s;
  beat.first := first;
  beat.last := last;
  beat.opens := opens;
  beat.ends := ends;
  beat.read := false;
  if DrainStall() then
    WriteMacro();
    return;
  end;
  Advance(beat);
  if first & !last then
    ingress_busy := true;
    ingress_slot := s;
    ingress_opens := opens;
    ingress_ends := ends;
  else
    ingress_busy := false;
    undefine ingress_slot;
    undefine ingress_opens;
    undefine ingress_ends;
  end;
  if first & opens then burst[s] := BURST_OPEN; end;
  if last & ends then burst[s] := BURST_CLOSING; end;
end;

ruleset s: Slot; beats: 1..2; ends: boolean do
  rule "codeword first beat"
    !ingress_busy & burst[s] != BURST_CLOSING
  ==>
  begin
    Present(s, true, beats = 1, burst[s] = BURST_IDLE, ends);
  end;
end;

rule "codeword last beat"
  ingress_busy
==>
begin
  Present(ingress_slot, false, true, ingress_opens, ingress_ends);
end;

rule "no beat"
  true
==>
var beat: Beat;
begin
  if DrainStall() then
    WriteMacro();
  else
    ClearBeat(beat);
    Advance(beat);
  end;
end;

rule "egress stall"
  true
==>
begin
  StallCycle();
end;

-- Properties

function Holders(s: Slot): 0..CACHE_ENTRIES + 1;
var count: 0..CACHE_ENTRIES + 1;
begin
  count := 0;
  for p: Position do
    if p < cache_count then
      if cache[p].slot = s then count := count + 1; end;
    end;
  end;
  if evicted_valid then
    if evicted.slot = s then count := count + 1; end;
  end;
  return count;
end;

-- The first place in lookup order that holds a waiting leftover holds the
-- newest one
function NewestFirst(s: Slot): boolean;
var position: 0..CACHE_ENTRIES;
begin
  if !pending[s] then return true; end;
  if carry_valid then
    if carry.slot = s then return carry.current; end;
  end;
  position := CachedAt(s);
  if position < CACHE_ENTRIES then return cache[position].current; end;
  if evicted_valid then
    if evicted.slot = s then return evicted.current; end;
  end;
  return leftover[s];
end;

invariant "a leftover is held in one place"
  forall s: Slot do Holders(s) <= 1 end;

invariant "a waiting leftover is found newest first"
  forall s: Slot do NewestFirst(s) end;

invariant "a leftover waits only for an open burst"
  forall s: Slot do pending[s] -> burst[s] != BURST_IDLE end;

liveness "the pipeline can always drain"
  !g2.valid & !x3.valid & !m4.valid & !evicted_valid & !ingress_busy;
