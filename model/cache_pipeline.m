-- Leftover cache pipeline

const
  SLOT_COUNT: 5;
  CACHE_ENTRIES: 3;

  -- Rules of the design, each of which can be switched off to show its case
  HOLD_ON_DRAIN: true;
  FILL_HELD: true;
  BUFFER_LOOKUP: true;
  PROTECT_IN_FLIGHT: true;
  CONTEXT_BYPASS_M4: true;
  CONTEXT_BYPASS_WRITE: true;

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

  FillWord: enum { FILL_NONE, FILL_CURRENT, FILL_STALE };

  Beat: record
    valid: boolean;
    slot: Slot;
    first: boolean;
    last: boolean;
    opens: boolean;
    ends: boolean;
    misfit: boolean;
    read: boolean;
    fill: FillWord;
  end;

  BurstState: enum { BURST_IDLE, BURST_OPEN, BURST_CLOSING };

var
  -- pipeline stages
  g2: Beat;
  x3: Beat;
  m4: Beat;

  -- ways, oldest first
  cache: array[Position] of Line;
  cache_count: Fill;

  -- eviction buffer and leftover macro
  evicted_valid: boolean;
  evicted: Line;
  leftover: array[Slot] of boolean;

  -- context update written in this cycle
  context_write_valid: boolean;
  context_write_slot: Slot;

  -- ingress framing
  ingress_busy: boolean;
  ingress_slot: Slot;
  ingress_opens: boolean;
  ingress_ends: boolean;

  -- reference state
  burst: array[Slot] of BurstState;
  stored: array[Slot] of boolean;

-- Ways

function CachedAt(s: Slot): 0..CACHE_ENTRIES;
begin
  for p: Position do
    if p < cache_count then
      if cache[p].slot = s then return p; end;
    end;
  end;
  return CACHE_ENTRIES;
end;

procedure RemoveLine(position: Position);
begin
  for p: Position do
    if p >= position & p + 1 < cache_count then cache[p] := cache[p + 1]; end;
  end;
  cache_count := cache_count - 1;
  undefine cache[cache_count];
end;

procedure AppendLine(line: Line);
begin
  cache[cache_count] := line;
  cache_count := cache_count + 1;
end;

function Copy(current: boolean): FillWord;
begin
  if current then return FILL_CURRENT; end;
  return FILL_STALE;
end;

-- Mark every other copy of a slot stale once M4 writes a newer leftover
procedure Supersede(s: Slot);
begin
  if evicted_valid then
    if evicted.slot = s then evicted.current := false; end;
  end;
  leftover[s] := false;
  if x3.valid then
    if x3.slot = s & x3.fill = FILL_CURRENT then x3.fill := FILL_STALE; end;
  end;
end;

procedure ClearBeat(var beat: Beat);
begin
  undefine beat;
  beat.valid := false;
end;

-- One clock cycle

-- The model has one leftover macro for every slot, so a drain always claims
-- the port that G2 wants. What X3 captures in its first cycle comes only from
-- registers loaded at the edge and from the read of the cycle before, so the
-- capture is done at the edge.
procedure Cycle(input: Beat; stall: boolean; var taken: boolean);
var
  lookup: boolean;
  miss: boolean;
  read: boolean;
  read_current: boolean;
  may_want_way: boolean;
  wants_way: boolean;
  hit: boolean;
  release: boolean;
  evict: boolean;
  hold: boolean;
  advance: boolean;
  context_ahead: boolean;
  context_same_cycle: boolean;
  context_written: boolean;
  written_slot: Slot;
  position: 0..CACHE_ENTRIES;
  victim: 0..CACHE_ENTRIES;
  line: Line;
  leaving: Beat;
begin
  -- look up the G2 slot
  lookup := false;
  miss := false;
  if g2.valid then
    if g2.first & !g2.opens then
      lookup := true;
      miss := CachedAt(g2.slot) = CACHE_ENTRIES;
    end;
  end;

  -- read the macro on a miss unless the eviction buffer drains this cycle
  read := lookup & miss & !evicted_valid;
  read_current := false;
  if read then read_current := leftover[g2.slot]; end;

  -- decide the X3 way, counting a way that M4 frees as free
  may_want_way := false;
  hit := false;
  if x3.valid then
    if x3.first then
      may_want_way := true;
      hit := CachedAt(x3.slot) < CACHE_ENTRIES;
    end;
  end;
  wants_way := false;
  if may_want_way then wants_way := !x3.misfit; end;
  release := false;
  if m4.valid & !stall then release := m4.last & m4.ends; end;
  evict := may_want_way & !hit & cache_count = CACHE_ENTRIES & !release;

  -- hold X3 for a full eviction buffer or for a drain that G2 waits on
  hold := evict & evicted_valid;
  if HOLD_ON_DRAIN & lookup & miss & evicted_valid then hold := true; end;
  advance := !stall & !hold;
  taken := advance;

  -- find the context updates that the G2 read cannot see
  context_ahead := false;
  context_same_cycle := false;
  if advance & lookup then
    if x3.valid then
      context_ahead := x3.first & !x3.misfit & x3.slot = g2.slot;
    end;
    if context_write_valid then
      context_same_cycle := context_write_slot = g2.slot;
    end;
  end;
  context_written := advance & wants_way;
  undefine written_slot;
  if context_written then written_slot := x3.slot; end;

  -- drain the eviction buffer
  if evicted_valid then
    leftover[evicted.slot] := evicted.current;
    evicted_valid := false;
    undefine evicted;
  end;

  -- free the way at a burst end
  if release then
    position := CachedAt(m4.slot);
    if position = CACHE_ENTRIES then error "beat in M4 found no way for its leftover"; end;
    RemoveLine(position);
    leftover[m4.slot] := false;
    stored[m4.slot] := false;
    burst[m4.slot] := BURST_IDLE;
  end;

  -- take or allocate the X3 way
  if advance & wants_way then
    position := CachedAt(x3.slot);
    if position < CACHE_ENTRIES then
      line := cache[position];
      RemoveLine(position);
      AppendLine(line);
    else
      if !x3.opens then
        if x3.fill = FILL_NONE then error "first beat found no leftover"; end;
        if x3.fill = FILL_STALE then
          if x3.read then error "first beat took stale read data"; end;
          error "first beat took a stale eviction buffer";
        end;
      end;
      if cache_count = CACHE_ENTRIES then
        victim := CACHE_ENTRIES;
        for p: Position do
          if victim = CACHE_ENTRIES then
            if !PROTECT_IN_FLIGHT | !m4.valid then
              victim := p;
            elsif cache[p].slot != m4.slot then
              victim := p;
            end;
          end;
        end;
        if victim = CACHE_ENTRIES then error "no entry can be evicted"; end;
        evicted_valid := true;
        evicted := cache[victim];
        RemoveLine(victim);
      end;
      line.slot := x3.slot;
      line.current := true;
      AppendLine(line);
    end;
  end;

  -- move the stages
  leaving := m4;
  if !stall then
    if advance then
      m4 := x3;
      if m4.valid then
        if m4.misfit then
          ClearBeat(m4);
        else
          undefine m4.first;
          undefine m4.opens;
          undefine m4.misfit;
          undefine m4.read;
          undefine m4.fill;
        end;
      end;
      x3 := g2;
      g2 := input;
    else
      ClearBeat(m4);
    end;
  end;

  -- capture the fill and check the context as the beat enters X3
  if advance & x3.valid then
    x3.read := read;
    x3.fill := FILL_NONE;
    if lookup then
      if BUFFER_LOOKUP & evicted_valid & evicted.slot = x3.slot then
        x3.fill := Copy(evicted.current);
      elsif read then
        x3.fill := Copy(read_current);
      end;
      if context_ahead then
        if !CONTEXT_BYPASS_M4 then error "context read before the update of the codeword ahead was used"; end;
      elsif context_same_cycle then
        if !CONTEXT_BYPASS_WRITE then error "context read in the cycle of its write was used"; end;
      end;
    end;
  end;

  -- write the carry into the way of the M4 beat
  if !stall & leaving.valid & !release then
    position := CachedAt(leaving.slot);
    if position = CACHE_ENTRIES then error "beat in M4 found no way for its leftover"; end;
    Supersede(leaving.slot);
    cache[position].current := true;
    stored[leaving.slot] := true;
  end;

  -- write the context update of the beat that left X3
  context_write_valid := context_written;
  if context_written then context_write_slot := written_slot; else undefine context_write_slot; end;

  -- Without the held word, a waiting X3 sees its sources as they are now,
  -- and the macro no longer shows the read of its G2 cycle
  if !FILL_HELD & !advance & x3.valid then
    if x3.first & !x3.opens then
      if BUFFER_LOOKUP & evicted_valid & evicted.slot = x3.slot then
        x3.fill := Copy(evicted.current);
      elsif x3.read then
        x3.fill := FILL_STALE;
      else
        x3.fill := FILL_NONE;
      end;
    end;
  end;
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
  context_write_valid := false;
  undefine context_write_slot;
  ingress_busy := false;
  undefine ingress_slot;
  undefine ingress_opens;
  undefine ingress_ends;
  for s: Slot do
    leftover[s] := false;
    burst[s] := BURST_IDLE;
    stored[s] := false;
  end;
end;

-- Ingress

procedure Present(s: Slot; first: boolean; last: boolean; opens: boolean; ends: boolean; misfit: boolean);
var
  beat: Beat;
  taken: boolean;
begin
  undefine beat;
  beat.valid := true;
  beat.slot := s;
  beat.first := first;
  beat.last := last;
  beat.opens := opens;
  beat.ends := ends;
  beat.misfit := misfit;
  Cycle(beat, false, taken);
  if !taken | misfit then return; end;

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

-- A close (a misfit or a MAP entry on an open burst) takes the way and frees
-- it at M4 like a one-beat codeword that ends its burst
ruleset s: Slot; beats: 1..2; ends: boolean do
  rule "codeword first beat"
    !ingress_busy & burst[s] != BURST_CLOSING
  ==>
  begin
    Present(s, true, beats = 1, burst[s] = BURST_IDLE, ends, false);
  end;
end;

-- A misfit that names a slot, open or not, looks it up at G2 and may hold
-- X3, but takes no way, writes no context and sends nothing to M4
ruleset s: Slot do
  rule "misfit with a lookup"
    !ingress_busy
  ==>
  begin
    Present(s, true, true, false, false, true);
  end;
end;

rule "codeword last beat"
  ingress_busy
==>
begin
  Present(ingress_slot, false, true, ingress_opens, ingress_ends, false);
end;

rule "no beat"
  true
==>
var
  beat: Beat;
  taken: boolean;
begin
  ClearBeat(beat);
  Cycle(beat, false, taken);
end;

-- A burst end that sends two words holds G2 to M4 for one cycle while its
-- carry is written, which the cache sees as this stall
rule "egress stall"
  true
==>
var
  beat: Beat;
  taken: boolean;
begin
  ClearBeat(beat);
  Cycle(beat, true, taken);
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

-- The first place in lookup order that holds a stored leftover holds the
-- newest one
function NewestFirst(s: Slot): boolean;
var position: 0..CACHE_ENTRIES;
begin
  if !stored[s] then return true; end;
  position := CachedAt(s);
  if position < CACHE_ENTRIES then return cache[position].current; end;
  if evicted_valid then
    if evicted.slot = s then return evicted.current; end;
  end;
  return leftover[s];
end;

invariant "a leftover is held in one place"
  forall s: Slot do Holders(s) <= 1 end;

invariant "a stored leftover is found newest first"
  forall s: Slot do NewestFirst(s) end;

invariant "a leftover is stored only for an open burst"
  forall s: Slot do stored[s] -> burst[s] != BURST_IDLE end;

liveness "the pipeline can always drain"
  !g2.valid & !x3.valid & !m4.valid & !evicted_valid & !ingress_busy;
