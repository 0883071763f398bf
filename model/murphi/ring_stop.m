-- Ring stop of one lane, one step per ring cycle

const
  SLOTS: 3;
  DESTS: 3;
  RATIO: 2;
  QUEUE_DEPTH: 4;
  RATIO_DEPTH: 3;
  PACK_WAIT: 1;
  INJECT_LIMIT: 1;
  RESERVE_PERIOD: 4;
  MARK_TIMEOUT: 6;

  -- Features and environment of a run
  MARK: true;
  KEEP_SPARE: true;
  INBOUND: true;
  CORE_RESET: true;
  ROUTE_CHANGE: false;
  STEADY_DRAIN: false;
  RING_FULL: false;

  -- Most refusals allowed for the tracked flit, 0 for no bound
  REFUSAL_LIMIT: 0;

type
  Position: 0..SLOTS-1;
  Dest: 0..DESTS-1;
  Phase: 0..RATIO-1;
  QueueCount: 0..QUEUE_DEPTH;
  EntryCount: 0..RATIO_DEPTH;
  EntryIndex: 0..RATIO_DEPTH-1;
  OpenCount: 0..2;
  OpenIndex: 0..1;
  Age: 0..PACK_WAIT;
  FlitCount: 0..2;
  InjectCount: 0..INJECT_LIMIT;
  ReserveCount: 0..RESERVE_PERIOD;
  MarkCount: 0..MARK_TIMEOUT;
  RefusalCount: 0..REFUSAL_LIMIT + 1;
  SlotCount: 0..SLOTS;
  FlitTotal: 0..4;
  CoreChoice: 0..DESTS + 1;

  -- One flit made by the cluster is tracked from the ring to the queue. Flits
  -- to its destination accepted after it are colored After.
  Color: enum { Plain, Tracked, After };
  Track: enum { Idle, OnRing, InLane, Done };

  Kind: enum { Mesh, Local };

  Slot: record
    valid: boolean;
    kind: Kind;
    dest: Dest;
    reserved: boolean;
    starved: boolean;
    tracked: boolean;
  end;

  OpenWord: record
    dest: Dest;
    age: Age;
    color: Color;
  end;

  Word: record
    dest: Dest;
    flits: FlitCount;
    first: Color;
    second: Color;
  end;

var
  ring: array [Position] of Slot;
  phase: Phase;
  in_reset: boolean;

  credits: QueueCount;
  initial_left: QueueCount;
  queue_count: QueueCount;

  open: array [OpenIndex] of OpenWord;
  open_count: OpenCount;
  ratio: array [EntryIndex] of Word;
  ratio_count: EntryCount;

  mark: boolean;
  mark_timer: MarkCount;

  pending: FlitCount;
  inject_count: InjectCount;
  filled_run: InjectCount;
  reserve_timer: ReserveCount;

  track: Track;
  track_dest: Dest;
  refusals: RefusalCount;

-- Tracking

function AcceptColor(dest: Dest; tracked: boolean): Color;
begin
  if tracked then return Tracked; end;
  if track = InLane & dest = track_dest then return After; end;
  return Plain;
end;

procedure Settle();
begin
  track := Done;
  undefine track_dest;
  for i: OpenIndex do
    if i < open_count & open[i].color = After then open[i].color := Plain; end;
  end;
  for i: EntryIndex do
    if i < ratio_count then
      if ratio[i].first = After then ratio[i].first := Plain; end;
      if ratio[i].flits = 2 then
        if ratio[i].second = After then ratio[i].second := Plain; end;
      end;
    end;
  end;
end;

procedure Deliver(color: Color);
begin
  if color = Tracked then
    if track != InLane then error "tracked flit left the lane twice"; end;
    Settle();
  elsif color = After then
    if track = InLane then error "flit left the lane ahead of one accepted before it"; end;
  end;
end;

function TrackedOnRing(): SlotCount;
var n: SlotCount;
begin
  n := 0;
  for p: Position do
    if ring[p].valid then
      if ring[p].tracked then n := n + 1; end;
    end;
  end;
  return n;
end;

function TrackedInLane(): FlitTotal;
var n: FlitTotal;
begin
  n := 0;
  for i: OpenIndex do
    if i < open_count & open[i].color = Tracked then n := n + 1; end;
  end;
  for i: EntryIndex do
    if i < ratio_count then
      if ratio[i].first = Tracked then n := n + 1; end;
      if ratio[i].flits = 2 then
        if ratio[i].second = Tracked then n := n + 1; end;
      end;
    end;
  end;
  return n;
end;

function ReservedOnRing(): SlotCount;
var n: SlotCount;
begin
  n := 0;
  for p: Position do
    if ring[p].reserved then n := n + 1; end;
  end;
  return n;
end;

-- Slots

procedure Empty(var slot: Slot);
begin
  slot.valid := false;
  slot.starved := false;
  slot.tracked := false;
  undefine slot.kind;
  undefine slot.dest;
end;

-- Packing

procedure PushWord(dest: Dest; flits: FlitCount; first: Color; second: Color);
begin
  ratio[ratio_count].dest := dest;
  ratio[ratio_count].flits := flits;
  ratio[ratio_count].first := first;
  if flits = 2 then
    ratio[ratio_count].second := second;
  else
    undefine ratio[ratio_count].second;
  end;
  ratio_count := ratio_count + 1;
end;

procedure RemoveOpen(index: OpenIndex);
begin
  if index = 0 & open_count = 2 then
    open[0] := open[1];
  end;
  open_count := open_count - 1;
  undefine open[open_count];
end;

procedure PopRatio();
begin
  for i: EntryIndex do
    if i + 1 < ratio_count then ratio[i] := ratio[i + 1]; end;
  end;
  ratio_count := ratio_count - 1;
  undefine ratio[ratio_count];
end;

-- Core reset

procedure ClearLane();
begin
  cover "tracked flit lost in core reset" !CORE_RESET | track = InLane;
  if track = InLane then
    Settle();
  end;
  credits := 0;
  initial_left := 0;
  queue_count := 0;
  open_count := 0;
  undefine open;
  ratio_count := 0;
  undefine ratio;
  mark := false;
  undefine mark_timer;
  pending := 0;
  inject_count := 0;
  filled_run := 0;
  reserve_timer := 0;
end;

-- One ring cycle. The stop decodes the slot in its input register (position 0)
-- and writes its output register (position 1). The cluster's stops act on the
-- slot that arrives at position 0 next.

procedure RingCycle(core: CoreChoice; tracking: boolean; drain: boolean; arrive: FlitCount);
var
  slot: Slot;
  edge: boolean;
  credit_in: 0..2;
  join: 0..2;
  ejected: boolean;
  closed: boolean;
  refused: boolean;
  available: boolean;
  was_open: OpenCount;
  timed_out: 0..2;
  free: boolean;
  injected: boolean;
  head: Word;
  last: Slot;
  late_join: boolean;
  remarked: boolean;
  held_back: boolean;
  spare_taken: boolean;
  same_cycle_credit: boolean;
  no_entry: boolean;
  displaced: boolean;
  timeout_waits: boolean;
  mark_expired: boolean;
  reserved_marked: boolean;
  reserved_used: boolean;
  limit_pass: boolean;
  rerouted: boolean;
  starved_ejected: boolean;
begin
  late_join := false;
  remarked := false;
  held_back := false;
  spare_taken := false;
  same_cycle_credit := false;
  no_entry := false;
  displaced := false;
  timeout_waits := false;
  mark_expired := false;
  reserved_marked := false;
  reserved_used := false;
  limit_pass := false;
  rerouted := false;
  starved_ejected := false;

  edge := phase = 0;
  credit_in := 0;
  slot := ring[0];

  -- Mesh edge: queue read, initial credits, ratio buffer to queue, inbound word
  if edge & !in_reset then
    if drain then
      queue_count := queue_count - 1;
      credit_in := credit_in + 1;
    end;
    if initial_left > 0 then
      initial_left := initial_left - 1;
      credit_in := credit_in + 1;
    end;
    if ratio_count > 0 then
      head := ratio[0];
      PopRatio();
      if queue_count = QUEUE_DEPTH then error "word reaches a full ejection queue"; end;
      queue_count := queue_count + 1;
      Deliver(head.first);
      if head.flits = 2 then Deliver(head.second); end;
    end;
    if arrive > 0 then
      pending := arrive;
    end;
  end;

  ejected := false;
  closed := false;
  refused := false;
  was_open := open_count;

  -- Eject decode
  if !in_reset & slot.valid & slot.kind = Mesh then
    join := 2;
    for i: OpenIndex do
      if i < open_count & open[i].dest = slot.dest then join := i; end;
    end;

    if join < 2 then
      late_join := open[join].age = PACK_WAIT;
      PushWord(slot.dest, 2, open[join].color, AcceptColor(slot.dest, slot.tracked));
      RemoveOpen(join);
      was_open := was_open - 1;
      ejected := true;
      closed := true;
    else
      available := credits + credit_in > 0 & open_count + ratio_count < RATIO_DEPTH;
      if slot.starved then
        if available then
          ejected := true;
        else
          refused := true;
          if MARK & !mark then
            remarked := true;
            mark := true;
            mark_timer := 0;
          end;
        end;
      elsif MARK & mark then
        if KEEP_SPARE & credits + credit_in > 1 & open_count + ratio_count < RATIO_DEPTH - 1
           | !KEEP_SPARE & available then
          spare_taken := true;
          ejected := true;
        else
          held_back := available;
          refused := true;
        end;
      elsif available then
        same_cycle_credit := credits = 0;
        ejected := true;
      else
        no_entry := credits + credit_in > 0;
        refused := true;
        if MARK then
          slot.starved := true;
          mark := true;
          mark_timer := 0;
        end;
      end;

      if ejected then
        credits := credits + credit_in - 1;
        credit_in := 0;
        if open_count = 2 then
          displaced := true;
          PushWord(open[0].dest, 1, open[0].color, Plain);
          RemoveOpen(0);
          was_open := was_open - 1;
          closed := true;
        end;
        open[open_count].dest := slot.dest;
        open[open_count].age := 0;
        open[open_count].color := AcceptColor(slot.dest, slot.tracked);
        open_count := open_count + 1;
      end;
    end;

    if ejected then
      if slot.starved then
        starved_ejected := true;
        mark := false;
        undefine mark_timer;
      end;
      if slot.tracked then
        track := InLane;
      end;
    end;
    if refused & slot.tracked & REFUSAL_LIMIT > 0 then
      refusals := refusals + 1;
      if refusals > REFUSAL_LIMIT then error "tracked flit refused too often"; end;
    end;
  end;
  credits := credits + credit_in;

  -- Timeouts. Only words open at the start of the cycle age, and one that
  -- times out waits while another word closes in the same cycle.
  timed_out := 2;
  for i: OpenIndex do
    if i < was_open & timed_out = 2 then
      if open[i].age = PACK_WAIT then timed_out := i; end;
    end;
  end;
  if timed_out < 2 then
    if closed then
      timeout_waits := true;
    else
      PushWord(open[timed_out].dest, 1, open[timed_out].color, Plain);
      RemoveOpen(timed_out);
      was_open := was_open - 1;
    end;
  end;
  for i: OpenIndex do
    if i < was_open then
      if open[i].age < PACK_WAIT then open[i].age := open[i].age + 1; end;
    end;
  end;

  -- Mark timeout
  if mark then
    if mark_timer = MARK_TIMEOUT then
      mark_expired := true;
      mark := false;
      undefine mark_timer;
    else
      mark_timer := mark_timer + 1;
    end;
  end;

  -- Injection and reserved slot
  injected := false;
  if ejected then
    Empty(slot);
  end;
  free := !in_reset & !slot.valid;

  -- Mark a free slot even if it is filled at once. Under full load the only
  -- free slots are those the stop empties itself.
  if free & !slot.reserved & RESERVE_PERIOD > 0 & reserve_timer = RESERVE_PERIOD then
    reserved_marked := true;
    slot.reserved := true;
  end;
  if free & pending > 0 then
    if slot.reserved then
      reserved_used := true;
      injected := true;
    elsif INJECT_LIMIT = 0 then
      injected := true;
    elsif inject_count < INJECT_LIMIT then
      inject_count := inject_count + 1;
      injected := true;
    else
      limit_pass := true;
      inject_count := 0;
    end;
  end;
  if free & !slot.reserved then
    if injected then
      if filled_run = INJECT_LIMIT then error "stop filled more free slots in a row than its limit"; end;
      filled_run := filled_run + 1;
    else
      filled_run := 0;
    end;
  end;
  if injected then
    pending := pending - 1;
    slot.valid := true;
    slot.kind := Local;
    undefine slot.dest;
    slot.starved := false;
    slot.tracked := false;
  end;
  if !in_reset then
    if slot.reserved then
      reserve_timer := 0;
    elsif reserve_timer < RESERVE_PERIOD then
      reserve_timer := reserve_timer + 1;
    end;
  end;

  -- Slots move on
  last := ring[SLOTS - 1];
  for p: Position do
    if p >= 1 & p <= SLOTS - 2 then
      ring[SLOTS - p] := ring[SLOTS - 1 - p];
    end;
  end;
  ring[0] := last;
  ring[1] := slot;

  -- Cluster stops
  alias arriving: ring[0] do
    if arriving.valid & arriving.kind = Local then
      Empty(arriving);
    end;
    if core = DESTS + 1 then
      if arriving.tracked then
        rerouted := true;
        Settle();
      end;
      Empty(arriving);
    elsif core > 0 then
      arriving.valid := true;
      arriving.kind := Mesh;
      arriving.dest := core - 1;
      arriving.starved := false;
      arriving.tracked := tracking;
      if tracking then
        track := OnRing;
        track_dest := core - 1;
      end;
    end;
  end;

  phase := (phase + 1) % RATIO;

  -- Coverage, where the run has the feature
  cover "partner joins in its timeout cycle" late_join;
  cover "credit used in the cycle it arrives" same_cycle_credit;
  cover "timeout waits a cycle" timeout_waits;
  cover "older word displaced" RATIO_DEPTH < 3 | RATIO > 2 | displaced;
  cover "flit refused for want of an entry" QUEUE_DEPTH <= RATIO_DEPTH | RATIO = 2 | STEADY_DRAIN | no_entry;
  cover "starved flit ejected" !MARK | starved_ejected;
  cover "flit refused while a mark is outstanding" !MARK | held_back;
  cover "flit takes a spare credit while a mark is outstanding" !MARK | spare_taken;
  cover "starved flit marks again" !MARK | !CORE_RESET | remarked;
  cover "mark times out" !MARK | !ROUTE_CHANGE | mark_expired;
  cover "slot marked reserved" RESERVE_PERIOD = 0 | reserved_marked;
  cover "reserved slot used" !INBOUND | RESERVE_PERIOD = 0 | reserved_used;
  cover "free slot passed at the limit" !INBOUND | INJECT_LIMIT = 0 | limit_pass;
  cover "tracked flit taken off by a route change" !ROUTE_CHANGE | rerouted;
end;

-- The core choice is 0 for nothing, d + 1 to fill an empty unreserved slot with
-- a flit to destination d, and DESTS + 1 to take a flit off the ring as a
-- route change would.

function CanFill(): boolean;
begin
  return (!ring[SLOTS - 1].valid | ring[SLOTS - 1].kind = Local) & !ring[SLOTS - 1].reserved;
end;

ruleset core: CoreChoice; tracking: boolean; drain: boolean; arrive: FlitCount do
  rule "ring cycle"
    (core = 0 -> !(RING_FULL & CanFill()))
    & ((core >= 1 & core <= DESTS) -> CanFill())
    & (core = DESTS + 1 -> (ROUTE_CHANGE & ring[SLOTS - 1].valid & ring[SLOTS - 1].kind = Mesh))
    & (tracking -> (core >= 1 & core <= DESTS & track = Idle))
    & (drain -> (phase = 0 & !in_reset & queue_count > 0))
    & ((STEADY_DRAIN & phase = 0 & !in_reset & queue_count > 0) -> drain)
    & (arrive > 0 -> (INBOUND & phase = 0 & !in_reset & pending = 0))
  ==>
  begin
    RingCycle(core, tracking, drain, arrive);
  end;
end;

rule "core reset asserted"
  CORE_RESET & !in_reset
==>
begin
  in_reset := true;
  ClearLane();
end;

rule "core reset released"
  in_reset
==>
begin
  in_reset := false;
  initial_left := QUEUE_DEPTH;
end;

startstate "after reset"
begin
  for p: Position do
    ring[p].reserved := false;
    if RING_FULL then
      ring[p].valid := true;
      ring[p].kind := Mesh;
      ring[p].dest := p % DESTS;
      ring[p].starved := false;
      ring[p].tracked := false;
    else
      Empty(ring[p]);
    end;
  end;
  phase := 0;
  in_reset := false;
  track := Idle;
  undefine track_dest;
  refusals := 0;
  ClearLane();
  initial_left := QUEUE_DEPTH;
end;

-- Ownership

invariant "queue credits"
  !in_reset -> credits + initial_left + open_count + ratio_count + queue_count = QUEUE_DEPTH;

invariant "ratio buffer entries"
  open_count + ratio_count <= RATIO_DEPTH;

-- Data

invariant "tracked flit held once"
  (track = OnRing -> (TrackedOnRing() = 1 & TrackedInLane() = 0))
  & (track = InLane -> (TrackedOnRing() = 0 & TrackedInLane() = 1))
  & ((track = Idle | track = Done) -> (TrackedOnRing() = 0 & TrackedInLane() = 0));

invariant "starved only on flits for the mesh"
  forall p: Position do
    ring[p].starved -> (ring[p].valid & ring[p].kind = Mesh)
  end;

invariant "one reserved slot at most"
  ReservedOnRing() <= 1;

-- Progress

liveness "tracked flit can leave the ring" track != OnRing;
liveness "mark can clear" !mark;
