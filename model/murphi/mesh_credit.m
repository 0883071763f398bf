-- Credit loops of one class between lane, queues and two routers, one step per mesh cycle

const
  QUEUE_DEPTH: 3;
  ROUTER_DEPTH: 2;
  PORT_SHARE: 3;
  INJECT_DEPTH: 1;

  -- Cycles the block waits after mesh{p}_link_rst falls, and the latest cycle
  -- at which a router may start counting credits.
  LINK_WAIT: 2;
  ROUTER_LATE: 2;

  WATCH_PORT: 1;

  -- The two directions share only the reset, so a run may carry one of them
  OUTBOUND: true;
  INBOUND: true;

type
  Port: 0..1;
  QueueCount: 0..QUEUE_DEPTH;
  QueueIndex: 0..QUEUE_DEPTH-1;
  RouterCount: 0..ROUTER_DEPTH;
  RouterIndex: 0..ROUTER_DEPTH-1;
  ShareCount: 0..PORT_SHARE;
  TransitCount: 0..2*PORT_SHARE;
  TransitIndex: 0..2*PORT_SHARE-1;
  InjectCount: 0..INJECT_DEPTH;
  InjectIndex: 0..INJECT_DEPTH-1;
  WaitCount: 0..LINK_WAIT;
  LateCount: 0..ROUTER_LATE;
  Action: 0..3;
  Actions: array [Port] of Action;
  WordCount: 0..8;

  -- Data is checked by coloring one word of a stream and every word sent after it
  Color: enum { Plain, Watched, After };
  Watch: enum { Idle, InFlight, Done };

  -- Port is the destination port outbound and the source port inbound
  Word: record
    port: Port;
    color: Color;
  end;

  -- LaneOnly is the mesh cycle in which the ring logic is already in reset
  -- and the mesh logic is not yet.
  Reset: enum { Running, LaneOnly, Held };

  RouterMode: enum { InReset, Starting, Counting };

  Router: record
    mode: RouterMode;
    since: LateCount;
    buffer: array [RouterIndex] of Color;
    count: RouterCount;
    owed: RouterCount;
    credits: ShareCount;
  end;

var
  reset: Reset;

  lane_credits: QueueCount;
  inject_buffer: array [InjectIndex] of Word;
  inject_count: InjectCount;

  eject_queue: array [QueueIndex] of Word;
  eject_count: QueueCount;
  initial_left: QueueCount;

  tx_credits: array [Port] of RouterCount;
  transit: array [TransitIndex] of Word;
  transit_count: TransitCount;
  rx_owed: array [Port] of ShareCount;
  link_wait: WaitCount;

  router: array [Port] of Router;

  outbound_watch: Watch;
  inbound_watch: Watch;

-- Coloring

function NewColor(watch: Watch; mark: boolean): Color;
begin
  if watch = InFlight then return After; end;
  if watch = Idle & mark then return Watched; end;
  return Plain;
end;

procedure SettleOutbound();
begin
  outbound_watch := Done;
  for i: QueueIndex do
    if i < eject_count then
      if eject_queue[i].color = After then eject_queue[i].color := Plain; end;
    end;
  end;
  for i: RouterIndex do
    if i < router[WATCH_PORT].count then
      if router[WATCH_PORT].buffer[i] = After then router[WATCH_PORT].buffer[i] := Plain; end;
    end;
  end;
end;

procedure SettleInbound();
begin
  inbound_watch := Done;
  for i: TransitIndex do
    if i < transit_count then
      if transit[i].color = After then transit[i].color := Plain; end;
    end;
  end;
  for i: InjectIndex do
    if i < inject_count then
      if inject_buffer[i].color = After then inject_buffer[i].color := Plain; end;
    end;
  end;
end;

procedure DeliverOutbound(color: Color);
begin
  if color = Watched then
    if outbound_watch != InFlight then error "outbound word delivered twice"; end;
    SettleOutbound();
  elsif color = After then
    if outbound_watch = InFlight then error "outbound word overtook an older one"; end;
  end;
end;

procedure DeliverInbound(color: Color);
begin
  if color = Watched then
    if inbound_watch != InFlight then error "inbound word delivered twice"; end;
    SettleInbound();
  elsif color = After then
    if inbound_watch = InFlight then error "inbound word overtook an older one"; end;
  end;
end;

-- A word dropped by a reset ends its watch, because the reset is allowed to lose it
procedure Dropped(color: Color);
begin
  cover "watched word lost in reset" color = Watched;
end;

procedure DropOutbound(color: Color);
begin
  Dropped(color);
  if color = Watched then SettleOutbound(); end;
end;

procedure DropInbound(color: Color);
begin
  Dropped(color);
  if color = Watched then SettleInbound(); end;
end;

function CountOutbound(): WordCount;
var n: WordCount;
begin
  n := 0;
  for i: QueueIndex do
    if i < eject_count & eject_queue[i].color = Watched then n := n + 1; end;
  end;
  for i: RouterIndex do
    if i < router[WATCH_PORT].count & router[WATCH_PORT].buffer[i] = Watched then n := n + 1; end;
  end;
  return n;
end;

function CountInbound(): WordCount;
var n: WordCount;
begin
  n := 0;
  for i: TransitIndex do
    if i < transit_count & transit[i].color = Watched then n := n + 1; end;
  end;
  for i: InjectIndex do
    if i < inject_count & inject_buffer[i].color = Watched then n := n + 1; end;
  end;
  return n;
end;

-- Queues

procedure PopEject();
begin
  for i: QueueIndex do
    if i + 1 < eject_count then eject_queue[i] := eject_queue[i + 1]; end;
  end;
  eject_count := eject_count - 1;
  undefine eject_queue[eject_count];
end;

procedure PopTransit();
begin
  for i: TransitIndex do
    if i + 1 < transit_count then transit[i] := transit[i + 1]; end;
  end;
  transit_count := transit_count - 1;
  undefine transit[transit_count];
end;

procedure PopInject();
begin
  for i: InjectIndex do
    if i + 1 < inject_count then inject_buffer[i] := inject_buffer[i + 1]; end;
  end;
  inject_count := inject_count - 1;
  undefine inject_buffer[inject_count];
end;

procedure PopRouter(p: Port);
begin
  for i: RouterIndex do
    if i + 1 < router[p].count then router[p].buffer[i] := router[p].buffer[i + 1]; end;
  end;
  router[p].count := router[p].count - 1;
  undefine router[p].buffer[router[p].count];
end;

function TransitFrom(p: Port): TransitCount;
var n: TransitCount;
begin
  n := 0;
  for i: TransitIndex do
    if i < transit_count & transit[i].port = p then n := n + 1; end;
  end;
  return n;
end;

-- Message handlers

procedure RouterTakesWord(p: Port; color: Color);
begin
  if router[p].mode != Counting then error "word reaches a router port that is not counting"; end;
  if router[p].count = ROUTER_DEPTH then error "word reaches a full router buffer"; end;
  router[p].buffer[router[p].count] := color;
  router[p].count := router[p].count + 1;
end;

procedure RouterTakesCredit(p: Port);
begin
  switch router[p].mode
  case InReset:
    error "credit reaches a router port in reset";
  case Starting:
    error "credit reaches a router port before it counts";
  case Counting:
    if router[p].credits = PORT_SHARE then error "router holds more credits than its share"; end;
    router[p].credits := router[p].credits + 1;
  end;
end;

procedure BlockTakesCredit(p: Port);
begin
  switch reset
  case Held:
    cover "credit ignored during link reset" true;
  case Running, LaneOnly:
    if tx_credits[p] = ROUTER_DEPTH then error "block holds more credits than the router buffer"; end;
    tx_credits[p] := tx_credits[p] + 1;
  end;
end;

procedure BlockTakesWord(p: Port; color: Color);
begin
  switch reset
  case Held:
    if p = WATCH_PORT then DropInbound(color); end;
  case Running, LaneOnly:
    if transit_count = 2 * PORT_SHARE then error "word reaches a full transit queue"; end;
    if TransitFrom(p) = PORT_SHARE then error "word beyond its port's share of the transit queue"; end;
    transit[transit_count].port := p;
    transit[transit_count].color := color;
    transit_count := transit_count + 1;
  end;
end;

procedure QueueTakesWord(p: Port; color: Color);
begin
  if eject_count = QUEUE_DEPTH then error "word reaches a full ejection queue"; end;
  eject_queue[eject_count].port := p;
  eject_queue[eject_count].color := color;
  eject_count := eject_count + 1;
end;

procedure LaneTakesCredit();
begin
  switch reset
  case LaneOnly, Held:
    -- the counter is in reset
  case Running:
    if lane_credits = QUEUE_DEPTH then error "lane holds more credits than the queue depth"; end;
    lane_credits := lane_credits + 1;
  end;
end;

-- Resets

procedure ClearLane();
begin
  lane_credits := 0;
  for i: InjectIndex do
    if i < inject_count & inject_buffer[i].port = WATCH_PORT then DropInbound(inject_buffer[i].color); end;
  end;
  inject_count := 0;
  undefine inject_buffer;
end;

procedure ClearMesh();
begin
  for i: QueueIndex do
    if i < eject_count & eject_queue[i].port = WATCH_PORT then DropOutbound(eject_queue[i].color); end;
  end;
  eject_count := 0;
  undefine eject_queue;
  initial_left := 0;

  for i: TransitIndex do
    if i < transit_count & transit[i].port = WATCH_PORT then DropInbound(transit[i].color); end;
  end;
  transit_count := 0;
  undefine transit;

  for p: Port do
    tx_credits[p] := 0;
    rx_owed[p] := 0;
  end;
  undefine link_wait;
end;

procedure ClearRouter(p: Port);
begin
  if p = WATCH_PORT then
    for i: RouterIndex do
      if i < router[p].count then DropOutbound(router[p].buffer[i]); end;
    end;
  end;
  router[p].mode := InReset;
  undefine router[p].since;
  undefine router[p].buffer;
  router[p].count := 0;
  router[p].owed := 0;
  router[p].credits := 0;
end;

-- One mesh cycle. Every decision reads the state at the start of the cycle,
-- and every message sent in the cycle is taken at its end.

procedure MeshCycle(eject: 0..2; act: Actions; inject: boolean;
                    mark_out: boolean; mark_in: boolean);
var
  sending: boolean;
  send_word: Word;
  lane_returns: 0..2;
  router_sends: array [Port] of boolean;
  router_drains: array [Port] of boolean;
  router_returns: array [Port] of boolean;
  block_returns: array [Port] of boolean;
  read_transit: boolean;
  color: Color;
  writes: 0..2;
  waiting: boolean;
  early_read: boolean;
  double_return: boolean;
begin
  lane_returns := 0;

  -- Routers leave reset
  for p: Port do
    if router[p].mode = Starting then
      router[p].since := router[p].since + 1;
      if act[p] = 1 | router[p].since = ROUTER_LATE then
        cover "router starts at the latest cycle" router[p].since = ROUTER_LATE;
        router[p].mode := Counting;
        router[p].owed := ROUTER_DEPTH;
        undefine router[p].since;
      end;
    end;
  end;

  -- Decisions
  sending := false;
  if reset != Held & eject_count > 0 then
    if tx_credits[eject_queue[0].port] > 0 then
      sending := true;
      send_word := eject_queue[0];
    end;
  end;

  for p: Port do
    router_sends[p] := router[p].mode = Counting & act[p] >= 2 & router[p].credits > 0;
    router_drains[p] := router[p].mode = Counting & (act[p] = 1 | act[p] = 3) & router[p].count > 0;
    router_returns[p] := router[p].mode = Counting & router[p].owed > 0;
    block_returns[p] := reset != Held & link_wait = LINK_WAIT & rx_owed[p] > 0;
  end;

  writes := 0;
  for p: Port do
    if router_sends[p] then writes := writes + 1; end;
  end;
  read_transit := reset = Running & transit_count > 0 & inject_count < INJECT_DEPTH & writes < 2;

  -- Ejection queue to mesh port
  if sending then
    PopEject();
    tx_credits[send_word.port] := tx_credits[send_word.port] - 1;
    lane_returns := lane_returns + 1;
  end;

  -- Router side
  for p: Port do
    if router_drains[p] then
      if p = WATCH_PORT then DeliverOutbound(router[p].buffer[0]); end;
      PopRouter(p);
    end;
    if router_returns[p] then
      router[p].owed := router[p].owed - 1;
    end;
    if router_drains[p] then
      router[p].owed := router[p].owed + 1;
    end;
    if router_sends[p] then
      router[p].credits := router[p].credits - 1;
    end;
  end;

  -- Transit queue to lane
  waiting := reset = Running & eject_count > 0 & !sending & tx_credits[0] + tx_credits[1] > 0;
  early_read := read_transit & rx_owed[transit[0].port] > 0;

  if read_transit then
    inject_buffer[inject_count] := transit[0];
    inject_count := inject_count + 1;
    rx_owed[transit[0].port] := rx_owed[transit[0].port] + 1;
    PopTransit();
  end;

  -- Lane
  if reset = Running then
    if inject then
      assert inject_count > 0 "inject from an empty buffer";
      if inject_buffer[0].port = WATCH_PORT then DeliverInbound(inject_buffer[0].color); end;
      PopInject();
    end;
    if eject > 0 then
      lane_credits := lane_credits - 1;
      if eject - 1 = WATCH_PORT then
        color := NewColor(outbound_watch, mark_out);
        if color = Watched then outbound_watch := InFlight; end;
      else
        color := Plain;
      end;
      QueueTakesWord(eject - 1, color);
    end;
  end;

  -- Credits and words taken at the end of the cycle
  if reset != Held & initial_left > 0 then
    initial_left := initial_left - 1;
    lane_returns := lane_returns + 1;
  end;
  double_return := reset = Running & lane_returns = 2;
  for i: 0..1 do
    if i < lane_returns then LaneTakesCredit(); end;
  end;

  if sending then
    if send_word.port = WATCH_PORT then
      RouterTakesWord(send_word.port, send_word.color);
    else
      RouterTakesWord(send_word.port, Plain);
    end;
  end;

  for p: Port do
    if block_returns[p] then
      rx_owed[p] := rx_owed[p] - 1;
      RouterTakesCredit(p);
    end;
    if router_returns[p] then
      BlockTakesCredit(p);
    end;
  end;

  -- Port 0 is written first
  for p: Port do
    if router_sends[p] then
      if p = WATCH_PORT then
        color := NewColor(inbound_watch, mark_in);
        if color = Watched then inbound_watch := InFlight; end;
      else
        color := Plain;
      end;
      BlockTakesWord(p, color);
    end;
  end;

  if reset != Held & link_wait < LINK_WAIT then
    link_wait := link_wait + 1;
  end;

  -- Coverage
  cover "head waits for the other port" !OUTBOUND | waiting;
  cover "lane takes two credits in one cycle" !OUTBOUND | double_return;
  cover "both ports write in one cycle" !INBOUND | writes = 2;
  cover "word read during the initial credit return" !INBOUND | early_read;
  cover "word ignored during link reset" !INBOUND | (reset = Held & writes > 0);

  -- Reset moves on
  switch reset
  case LaneOnly:
    ClearMesh();
    reset := Held;
  case Held:
    for p: Port do
      if router[p].mode != InReset then ClearRouter(p); end;
    end;
  case Running:
  end;
end;

-- Rules

-- Router action: bit 0 drains a word from its buffer (or starts counting while
-- Starting), bit 1 sends a word to the block. Choices that change nothing are
-- left out to avoid duplicate successors.
function RouterMay(p: Port; act: Action): boolean;
begin
  switch router[p].mode
  case InReset:
    return act = 0;
  case Starting:
    return act <= 1;
  case Counting:
    return (act % 2 = 0 | router[p].count > 0)
           & (act < 2 | (INBOUND & router[p].credits > 0));
  end;
end;

ruleset eject: 0..2; act0: Action; act1: Action; inject: boolean;
        mark_out: boolean; mark_in: boolean do
  rule "mesh cycle"
    (eject = 0 | (OUTBOUND & reset = Running & lane_credits > 0))
    & (!inject | (reset = Running & inject_count > 0))
    & (!mark_out | (eject = WATCH_PORT + 1 & outbound_watch = Idle))
    & (!mark_in | (inbound_watch = Idle & router[WATCH_PORT].mode = Counting
                   & (WATCH_PORT = 0 -> act0 >= 2) & (WATCH_PORT = 1 -> act1 >= 2)))
    & RouterMay(0, act0) & RouterMay(1, act1)
  ==>
  var act: Actions;
  begin
    act[0] := act0;
    act[1] := act1;
    MeshCycle(eject, act, inject, mark_out, mark_in);
  end;
end;

rule "core reset asserted"
  reset = Running
==>
begin
  ClearLane();
  reset := LaneOnly;
end;

-- Core reset may end once both routers have seen the link reset
rule "core reset released"
  reset = Held & router[0].mode = InReset & router[1].mode = InReset
==>
begin
  reset := Running;
  initial_left := QUEUE_DEPTH;
  link_wait := 0;
  for p: Port do
    rx_owed[p] := PORT_SHARE;
    router[p].mode := Starting;
    router[p].since := 0;
  end;
end;

startstate "power on"
begin
  reset := Held;
  lane_credits := 0;
  inject_count := 0;
  undefine inject_buffer;
  eject_count := 0;
  undefine eject_queue;
  initial_left := 0;
  transit_count := 0;
  undefine transit;
  for p: Port do
    tx_credits[p] := 0;
    rx_owed[p] := 0;
    router[p].mode := InReset;
    undefine router[p].since;
    undefine router[p].buffer;
    router[p].count := 0;
    router[p].owed := 0;
    router[p].credits := 0;
  end;
  undefine link_wait;
  outbound_watch := Idle;
  inbound_watch := Idle;
end;

-- Ownership

invariant "queue credits"
  reset = Running -> lane_credits + eject_count + initial_left = QUEUE_DEPTH;

invariant "router buffer credits"
  forall p: Port do
    (reset = Running & router[p].mode = Counting)
      -> tx_credits[p] + router[p].count + router[p].owed = ROUTER_DEPTH
  end;

invariant "transit credits"
  forall p: Port do
    (reset = Running & router[p].mode = Counting)
      -> router[p].credits + TransitFrom(p) + rx_owed[p] = PORT_SHARE
  end;

-- Data

invariant "outbound watched word held once"
  outbound_watch = InFlight -> CountOutbound() = 1;

invariant "inbound watched word held once"
  inbound_watch = InFlight -> CountInbound() = 1;

-- Progress

liveness "traffic drains with every credit home"
  reset = Running
  & eject_count = 0 & transit_count = 0 & inject_count = 0 & initial_left = 0
  & lane_credits = QUEUE_DEPTH
  & forall p: Port do
      router[p].mode = Counting & router[p].count = 0 & router[p].owed = 0
      & tx_credits[p] = ROUTER_DEPTH & rx_owed[p] = 0 & router[p].credits = PORT_SHARE
    end;
