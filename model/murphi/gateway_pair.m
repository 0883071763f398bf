-- Two gateways of one class whose clusters send only to each other

const
  SLOTS: 2;
  QUEUE_DEPTH: 1;
  TRANSIT_DEPTH: 2;

  -- One slot of every ring carries the reserved bit from the start
  RESERVED_SLOT: true;

type
  Gateway: 0..1;
  Lane: 0..1;
  Position: 0..SLOTS-1;
  QueueCount: 0..QUEUE_DEPTH;
  TransitCount: 0..TRANSIT_DEPTH;
  TransitIndex: 0..TRANSIT_DEPTH-1;
  Fills: 0..15;

  -- Remote flits leave through the gateway, local ones came in through it
  Content: enum { Empty, Remote, Local };

  Slot: record
    content: Content;
    reserved: boolean;
  end;

  LaneState: record
    ring: array [Position] of Slot;
    credits: QueueCount;
    eject_count: QueueCount;
    holding: boolean;
  end;

  -- Transit entries name the lane that will inject the word
  Cluster: record
    lane: array [Lane] of LaneState;
    transit: array [TransitIndex] of Lane;
    transit_count: TransitCount;
    tx_credits: TransitCount;
    sent: boolean;
  end;

var
  cluster: array [Gateway] of Cluster;

function Other(g: Gateway): Gateway;
begin
  return 1 - g;
end;

-- Only a slot that will reach the cluster's stops empty can be filled
function CanFill(g: Gateway; l: Lane): boolean;
begin
  return cluster[g].lane[l].ring[SLOTS-1].content != Remote
         & !cluster[g].lane[l].ring[SLOTS-1].reserved;
end;

function FillBit(fill: Fills; g: Gateway; l: Lane): boolean;
begin
  return (fill / (1 << (2 * g + l))) % 2 = 1;
end;

function CanSend(g: Gateway; l: Lane): boolean;
begin
  return cluster[g].lane[l].eject_count > 0 & cluster[g].tx_credits > 0;
end;

-- The gateway stop sits at position 0. The cluster's own stops act on the
-- slot between the last position and the gateway. They take every local flit
-- and may fill an empty unreserved slot with a remote one.
procedure RingCycle(var x: LaneState; fill: boolean);
var
  next: array [Position] of Slot;
  slot: Slot;
begin
  slot := x.ring[0];
  if slot.content = Remote & x.credits > 0 then
    x.credits := x.credits - 1;
    x.eject_count := x.eject_count + 1;
    slot.content := Empty;
  end;
  if slot.content = Empty & x.holding then
    slot.content := Local;
    x.holding := false;
  end;
  next[1 % SLOTS] := slot;

  for p: Position do
    if p > 0 then
      next[(p + 1) % SLOTS] := x.ring[p];
    end;
  end;

  slot := next[0];
  if slot.content = Local then
    slot.content := Empty;
  end;
  if fill & slot.content = Empty & !slot.reserved then
    slot.content := Remote;
  end;
  next[0] := slot;

  x.ring := next;
end;

-- One cycle of both gateways. Gateway g sends from lane choice[g] (2 for
-- none), and the receiver's route table puts that word on lane route[g].

ruleset choice0: 0..2; route0: Lane; choice1: 0..2; route1: Lane; fill: Fills do
  rule "cycle"
    (choice0 = 2 -> (!CanSend(0, 0) & !CanSend(0, 1) & route0 = 0))
    & (choice0 < 2 -> CanSend(0, choice0))
    & (choice1 = 2 -> (!CanSend(1, 0) & !CanSend(1, 1) & route1 = 0))
    & (choice1 < 2 -> CanSend(1, choice1))
    & forall g: Gateway do forall l: Lane do FillBit(fill, g, l) -> CanFill(g, l) end end
  ==>
  var
    choice: array [Gateway] of 0..2;
    route: array [Gateway] of Lane;
    returned: array [Gateway] of boolean;
  begin
    choice[0] := choice0;
    choice[1] := choice1;
    route[0] := route0;
    route[1] := route1;

    -- The sent flags are cleared only once both are set, so that the
    -- liveness property can see traffic in both directions.
    if forall g: Gateway do cluster[g].sent end then
      for g: Gateway do cluster[g].sent := false; end;
    end;

    -- Transit heads go to their lanes, and each frees a credit of the sender
    for g: Gateway do
      alias c: cluster[g] do
        returned[g] := false;
        if c.transit_count > 0 then
          if !c.lane[c.transit[0]].holding then
            c.lane[c.transit[0]].holding := true;
            for i: TransitIndex do
              if i + 1 < c.transit_count then c.transit[i] := c.transit[i + 1]; end;
            end;
            c.transit_count := c.transit_count - 1;
            undefine c.transit[c.transit_count];
            returned[g] := true;
          end;
        end;
      end;
    end;

    -- Rings
    for g: Gateway do
      for l: Lane do
        RingCycle(cluster[g].lane[l], FillBit(fill, g, l));
      end;
    end;

    -- Mesh
    for g: Gateway do
      if choice[g] < 2 then
        alias c: cluster[g] do
          c.lane[choice[g]].eject_count := c.lane[choice[g]].eject_count - 1;
          c.lane[choice[g]].credits := c.lane[choice[g]].credits + 1;
          c.tx_credits := c.tx_credits - 1;
          c.sent := true;
        end;
        alias r: cluster[Other(g)] do
          if r.transit_count = TRANSIT_DEPTH then error "word reaches a full transit queue"; end;
          r.transit[r.transit_count] := route[g];
          r.transit_count := r.transit_count + 1;
        end;
      end;
    end;

    for g: Gateway do
      if returned[g] then
        alias s: cluster[Other(g)] do
          if s.tx_credits = TRANSIT_DEPTH then error "sender holds more credits than the transit queue"; end;
          s.tx_credits := s.tx_credits + 1;
        end;
      end;
    end;
  end;
end;

startstate "rings empty"
begin
  for g: Gateway do
    alias c: cluster[g] do
      for l: Lane do
        for p: Position do
          c.lane[l].ring[p].content := Empty;
          c.lane[l].ring[p].reserved := RESERVED_SLOT & p = 1;
        end;
        c.lane[l].credits := QUEUE_DEPTH;
        c.lane[l].eject_count := 0;
        c.lane[l].holding := false;
      end;
      undefine c.transit;
      c.transit_count := 0;
      c.tx_credits := TRANSIT_DEPTH;
      c.sent := false;
    end;
  end;
end;

invariant "credits of each link"
  forall g: Gateway do
    cluster[g].tx_credits + cluster[Other(g)].transit_count = TRANSIT_DEPTH
  end;

invariant "reserved slot holds no remote flit"
  forall g: Gateway do
    forall l: Lane do
      forall p: Position do
        cluster[g].lane[l].ring[p].reserved -> cluster[g].lane[l].ring[p].content != Remote
      end
    end
  end;

-- A transit head waits on a lane whose ring is full of remote flits
cover "transit head waits on a full ring"
  exists g: Gateway do
    cluster[g].transit_count > 0 & cluster[g].lane[cluster[g].transit[0]].holding
    & forall p: Position do
        cluster[g].lane[cluster[g].transit[0]].ring[p].reserved
        | cluster[g].lane[cluster[g].transit[0]].ring[p].content = Remote
      end
  end;

liveness "words keep crossing both ways"
  forall g: Gateway do cluster[g].sent end;
