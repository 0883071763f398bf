-- Transit queue of one class as one linked list per lane in a shared SRAM, one step per mesh cycle

const
  ENTRIES: 4;
  PORT_SHARE: 2;
  DESTS: 2;
  RATIO: 4;

  -- Features and environment of a run
  CORE_RESET: true;
  ROUTE_CHANGE: true;
  ROUTE_WAIT: true;
  OWED_COUNT: true;
  HEAD_FORWARD: true;

type
  Port: 0..1;
  Lane: 0..1;
  Dest: 0..DESTS-1;
  Entry: 0..ENTRIES-1;
  EntryCount: 0..ENTRIES;
  ShareCount: 0..PORT_SHARE;
  FreedCount: 0..2;
  Send: 0..DESTS;
  Sends: array [Port] of Send;
  Marks: array [Port] of boolean;
  Takes: array [Lane] of boolean;

  -- One word of a stream (source port and destination) is watched, and words
  -- of the same stream written after it are colored After.
  Color: enum { Plain, Watched, After };

  Word: record
    port: Port;
    dest: Dest;
    color: Color;
  end;

  Slot: record
    used: boolean;
    next: Entry;
    word: Word;
  end;

  Head: record
    valid: boolean;
    word: Word;
  end;

var
  in_reset: boolean;
  route: array [Dest] of Lane;

  sram: array [Entry] of Slot;
  list_head: array [Lane] of Entry;
  list_tail: array [Lane] of Entry;
  list_count: array [Lane] of EntryCount;
  head: array [Lane] of Head;

  owed: array [Port] of ShareCount;
  router_credits: array [Port] of ShareCount;

  watching: boolean;
  watch_port: Port;
  watch_dest: Dest;

-- Watched word

procedure Settle();
begin
  watching := false;
  watch_port := 0;
  watch_dest := 0;
  for e: Entry do
    if sram[e].used & sram[e].word.color = After then sram[e].word.color := Plain; end;
  end;
  for l: Lane do
    if head[l].valid & head[l].word.color = After then head[l].word.color := Plain; end;
  end;
end;

procedure Leave(word: Word);
begin
  if word.color = Watched then
    if !watching then error "watched word left twice"; end;
    Settle();
  elsif word.color = After then
    if watching then error "word left ahead of an older word of its stream"; end;
  end;
end;

function WatchedHeld(): 0..ENTRIES + 2;
var n: 0..ENTRIES + 2;
begin
  n := 0;
  for e: Entry do
    if sram[e].used & sram[e].word.color = Watched then n := n + 1; end;
  end;
  for l: Lane do
    if head[l].valid & head[l].word.color = Watched then n := n + 1; end;
  end;
  return n;
end;

-- Lists

function Queued(p: Port): EntryCount;
var n: EntryCount;
begin
  n := 0;
  for e: Entry do
    if sram[e].used & sram[e].word.port = p then n := n + 1; end;
  end;
  return n;
end;

function DestQueued(d: Dest): boolean;
begin
  for e: Entry do
    if sram[e].used & sram[e].word.dest = d then return true; end;
  end;
  for l: Lane do
    if head[l].valid & head[l].word.dest = d then return true; end;
  end;
  return false;
end;

-- Walks each list from its head and checks that it ends at its tail and that
-- every used entry lies on exactly one list.
function ListsWellFormed(): boolean;
var
  seen: array [Entry] of boolean;
  e: Entry;
begin
  for i: Entry do seen[i] := false; end;
  for l: Lane do
    e := list_head[l];
    for k: 0..ENTRIES-1 do
      if k < list_count[l] then
        if !sram[e].used | seen[e] then return false; end;
        seen[e] := true;
        if k + 1 = list_count[l] then
          if e != list_tail[l] then return false; end;
        else
          e := sram[e].next;
        end;
      end;
    end;
  end;
  for i: Entry do
    if sram[i].used != seen[i] then return false; end;
  end;
  return true;
end;

-- Entries whose lists alternate in index order show that the lists share the SRAM
function ListsInterleave(): boolean;
var owner: array [Entry] of 0..2;
    e: Entry;
begin
  for i: Entry do owner[i] := 2; end;
  for l: Lane do
    e := list_head[l];
    for k: 0..ENTRIES-1 do
      if k < list_count[l] then
        owner[e] := l;
        e := sram[e].next;
      end;
    end;
  end;
  for a: Entry do
    for b: Entry do
      for c: Entry do
        if a < b & b < c & owner[a] != 2 & owner[b] != 2
           & owner[a] = owner[c] & owner[a] != owner[b] then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function FirstFree(): Entry;
begin
  for e: Entry do
    if !sram[e].used then return e; end;
  end;
  error "word written without a free entry";
end;

procedure ClearSlot(e: Entry);
begin
  sram[e].used := false;
  sram[e].next := 0;
  undefine sram[e].word;
end;

-- Lane l wants a read when its list holds a word and its head register is
-- empty or taken in this cycle.
function WantsRead(l: Lane; take: boolean): boolean;
begin
  return list_count[l] > 0 & (!head[l].valid | take);
end;

-- One mesh cycle. Decisions read the state at the start of the cycle. Each
-- port's write takes the lowest entry that was free at the start, and an
-- entry read in the cycle is free from the next one.

procedure MeshCycle(send: Sends; mark: Marks; take: Takes; second: boolean);
var
  reading: array [Lane] of boolean;
  read_entry: array [Lane] of Entry;
  start_next: array [Entry] of Entry;
  returning: array [Port] of boolean;
  freed: array [Port] of FreedCount;
  writes: 0..2;
  e: Entry;
  l: Lane;
  word: Word;
  forwarded: boolean;
  read_waits: boolean;
begin
  for e2: Entry do start_next[e2] := sram[e2].next; end;

  writes := 0;
  for p: Port do
    if send[p] > 0 then writes := writes + 1; end;
  end;

  -- SRAM reads
  for i: Lane do
    reading[i] := WantsRead(i, take[i]);
    read_entry[i] := list_head[i];
  end;
  read_waits := false;
  if RATIO = 2 then
    if writes = 2 then
      read_waits := reading[0] | reading[1];
      reading[0] := false;
      reading[1] := false;
    elsif reading[0] & reading[1] then
      reading[0] := second;
      reading[1] := !second;
    end;
  end;

  for p: Port do
    returning[p] := owed[p] > 0;
    freed[p] := 0;
  end;

  -- Lanes take their heads
  for i: Lane do
    if take[i] then
      Leave(head[i].word);
      head[i].valid := false;
      undefine head[i].word;
    end;
  end;

  -- Writes, port 0 first
  forwarded := false;
  for p: Port do
    if send[p] > 0 then
      word.port := p;
      word.dest := send[p] - 1;
      if mark[p] then
        word.color := Watched;
        watching := true;
        watch_port := p;
        watch_dest := word.dest;
      elsif watching & watch_port = p & watch_dest = word.dest then
        word.color := After;
      else
        word.color := Plain;
      end;

      e := FirstFree();
      l := route[word.dest];
      sram[e].used := true;
      sram[e].next := 0;
      sram[e].word := word;
      if list_count[l] = 0 then
        list_head[l] := e;
      else
        if reading[l] & list_count[l] = 1 then forwarded := true; end;
        sram[list_tail[l]].next := e;
      end;
      list_tail[l] := e;
      list_count[l] := list_count[l] + 1;
      router_credits[p] := router_credits[p] - 1;
    end;
  end;

  -- Reads load the head registers and free their entries. When the last
  -- entry of a list is read as a word is appended to it, the new head is the
  -- pointer written in this cycle, not the one read at its start.
  for i: Lane do
    if reading[i] then
      e := read_entry[i];
      head[i].valid := true;
      head[i].word := sram[e].word;
      freed[sram[e].word.port] := freed[sram[e].word.port] + 1;
      list_count[i] := list_count[i] - 1;
      if list_count[i] = 0 then
        list_head[i] := 0;
        list_tail[i] := 0;
      elsif HEAD_FORWARD then
        list_head[i] := sram[e].next;
      else
        list_head[i] := start_next[e];
      end;
    end;
  end;
  for i: Lane do
    if reading[i] then ClearSlot(read_entry[i]); end;
  end;

  -- Credits, one per port and cycle
  for p: Port do
    if returning[p] then
      owed[p] := owed[p] - 1;
      if router_credits[p] = PORT_SHARE then error "router holds more credits than its share"; end;
      router_credits[p] := router_credits[p] + 1;
    end;
    if OWED_COUNT then
      owed[p] := owed[p] + freed[p];
    elsif freed[p] > 0 then
      owed[p] := owed[p] + 1;
    end;
  end;

  -- Coverage
  cover "both ports write in one cycle" writes = 2;
  cover "both lists hold words" list_count[0] > 0 & list_count[1] > 0;
  cover "lists interleave in the SRAM" ENTRIES < 3 | ListsInterleave();
  cover "every entry used" list_count[0] + list_count[1] = ENTRIES;
  cover "two entries of one port freed in one cycle" RATIO = 2 | freed[0] = 2 | freed[1] = 2;
  cover "one-word list read as a word is appended" forwarded;
  cover "read waits for the second write" RATIO = 4 | read_waits;
  cover "owed count above one" RATIO = 2 | owed[0] > 1 | owed[1] > 1;
end;

-- Rules

-- Each port sends nothing (0) or a word to destination send - 1, and may mark
-- it as the watched word. Second picks lane 1's read at 2:1 when both lanes
-- want one.
ruleset send0: Send; send1: Send; mark0: boolean; mark1: boolean;
        take0: boolean; take1: boolean; second: boolean do
  rule "mesh cycle"
    !in_reset
    & (send0 > 0 -> router_credits[0] > 0)
    & (send1 > 0 -> router_credits[1] > 0)
    & (mark0 -> (send0 > 0 & !watching))
    & (mark1 -> (send1 > 0 & !watching & !mark0))
    & (take0 -> head[0].valid)
    & (take1 -> head[1].valid)
    & (second -> (RATIO = 2 & !(send0 > 0 & send1 > 0)
                  & WantsRead(0, take0) & WantsRead(1, take1)))
  ==>
  var
    send: Sends;
    mark: Marks;
    take: Takes;
  begin
    send[0] := send0;
    send[1] := send1;
    mark[0] := mark0;
    mark[1] := mark1;
    take[0] := take0;
    take[1] := take1;
    MeshCycle(send, mark, take, second);
  end;
end;

-- A route-table write applies to words written after it. With ROUTE_WAIT the
-- write waits until no word to its destination is queued or in a head register.
ruleset d: Dest do
  rule "route change"
    ROUTE_CHANGE & !in_reset & (ROUTE_WAIT -> !DestQueued(d))
  ==>
  begin
    cover "route changes while the other destination is queued" DestQueued((d + 1) % DESTS);
    cover "route changes under a queued word of its destination" ROUTE_WAIT | DestQueued(d);
    route[d] := 1 - route[d];
  end;
end;

-- The core reset holds mesh{p}_link_rst, so both routers clear their ports too
rule "core reset asserted"
  CORE_RESET & !in_reset
==>
begin
  cover "watched word lost in reset" watching;
  in_reset := true;
  for e: Entry do ClearSlot(e); end;
  for l: Lane do
    list_head[l] := 0;
    list_tail[l] := 0;
    list_count[l] := 0;
    head[l].valid := false;
    undefine head[l].word;
  end;
  for p: Port do
    owed[p] := 0;
    router_credits[p] := 0;
  end;
  Settle();
end;

rule "core reset released"
  in_reset
==>
begin
  in_reset := false;
  for p: Port do owed[p] := PORT_SHARE; end;
end;

startstate "power on"
begin
  in_reset := true;
  for d: Dest do route[d] := d % 2; end;
  for e: Entry do ClearSlot(e); end;
  for l: Lane do
    list_head[l] := 0;
    list_tail[l] := 0;
    list_count[l] := 0;
    head[l].valid := false;
    undefine head[l].word;
  end;
  for p: Port do
    owed[p] := 0;
    router_credits[p] := 0;
  end;
  watching := false;
  watch_port := 0;
  watch_dest := 0;
end;

-- Ownership

invariant "credits"
  !in_reset -> forall p: Port do router_credits[p] + Queued(p) + owed[p] = PORT_SHARE end;

invariant "lists well formed"
  ListsWellFormed();

invariant "cleared in reset"
  in_reset -> (list_count[0] + list_count[1] = 0 & !head[0].valid & !head[1].valid
               & forall e: Entry do !sram[e].used end);

-- Data

invariant "watched word held once"
  watching -> WatchedHeld() = 1;

-- Progress

liveness "watched word can leave" !watching;

liveness "queue drains with every credit home"
  !in_reset & list_count[0] + list_count[1] = 0 & !head[0].valid & !head[1].valid
  & forall p: Port do owed[p] = 0 & router_credits[p] = PORT_SHARE end;
