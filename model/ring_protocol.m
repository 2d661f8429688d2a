-- Majorca-RS ring protocol: flits, tokens and credit trackers on one lane

const
  STOPS: 6;
  REACH: 3;            -- token reach of every target at this size
  HISTORY: 7;          -- ages 1 to 7 kept, the longest round trip 2 * 3 + 1
  HOLD_OFF: 7;
  TILE_DEPTH: 2;
  EGRESS_DEPTH: 1;
  BRIDGE: 2;
  TILE: 3;             -- tile stop with a tracked ejection buffer
  NODE_STOPS: 8;       -- stop field range, 6 and 7 stand for 24 to 31
  DROP_BRIDGE_DEST: true;

type
  Stop: 0..STOPS - 1;
  NodeStop: 0..NODE_STOPS - 1;
  Ring: 0..1;
  Age: 1..HISTORY;
  Depth: 0..TILE_DEPTH;
  HoldOff: 0..HOLD_OFF;
  Seq: 0..1;
  Source: enum { FROM_STOP0, FROM_BRIDGE, FROM_STOP5 };

  Flit: record
    valid: boolean;
    src: Stop;
    dest_ring: Ring;
    dest_stop: NodeStop;
    eject: boolean;
    seq: Seq;
  end;

  Entry: record
    valid: boolean;
    dest_ring: Ring;
    dest_stop: NodeStop;
    seq: Seq;
  end;

  Tracker: record
    history: array [Age] of boolean;
    occupancy: Depth;
    hold_off: HoldOff;
    arrival: boolean;         -- registered eject, seen a cycle late
    arrival_hops: 0..STOPS - 1;
  end;

var
  flit_out: array [Stop] of Flit;
  token_out: array [Stop] of array [Stop] of boolean;
  queue: array [Source] of Entry;
  tracker: array [Stop] of Tracker;

  -- per-pair sequence bookkeeping, indexed by source stop and target
  next_seq: array [Stop] of array [Stop] of Seq;
  expect_seq: array [Stop] of array [Stop] of Seq;
  resync: array [Stop] of array [Stop] of boolean;

function StopOf(source: Source): Stop;
begin
  switch source
    case FROM_STOP0: return 0;
    case FROM_BRIDGE: return BRIDGE;
  else
    return 5;
  end;
end;

-- The reset quadrant is stops 1 to 4. Stops 5 and 0 stand for the rest of
-- the ring and are never reset, so they can hold tokens and flits of the
-- quadrant's trackers across its reset.
function InQuadrant(s: Stop): boolean;
begin
  return s >= 1 & s <= 4;
end;

function IsTarget(s: Stop): boolean;
begin
  return s = BRIDGE | s = TILE;
end;

function BufferDepth(t: Stop): Depth;
begin
  if t = BRIDGE then return EGRESS_DEPTH; else return TILE_DEPTH; end;
end;

-- eastbound hops from a to b
function Distance(a: Stop; b: Stop): 0..STOPS - 1;
begin
  return (b - a + STOPS) % STOPS;
end;

-- every stop on this one-quadrant ring uses bridge stop 2
function TargetOf(src: Stop; dest_ring: Ring; dest_stop: NodeStop): NodeStop;
begin
  if dest_ring = 0 then return dest_stop; else return BRIDGE; end;
end;

function Legal(src: Stop; dest_ring: Ring; dest_stop: NodeStop): boolean;
begin
  return dest_stop < STOPS
       & !(dest_ring = 0 & dest_stop = src)
       & (dest_stop != BRIDGE | !DROP_BRIDGE_DEST);
end;

function OpenPromises(k: Tracker): 0..HISTORY;
var count: 0..HISTORY;
begin
  count := 0;
  for a: Age do
    if k.history[a] then count := count + 1; end;
  end;
  return count;
end;

-- flits in the buffer, including the one in the eject register
function Held(t: Stop): 0..TILE_DEPTH + 1;
begin
  return tracker[t].occupancy + (tracker[t].arrival ? 1 : 0);
end;

function InFlit(s: Stop): Flit;
begin
  return flit_out[(s + STOPS - 1) % STOPS];
end;

function CanInject(source: Source): boolean;
var s: Stop; f: Flit; t: NodeStop;
begin
  s := StopOf(source);
  if !queue[source].valid then return false; end;
  f := InFlit(s);
  t := TargetOf(s, queue[source].dest_ring, queue[source].dest_stop);
  return (!f.valid | f.eject) & token_out[(s + 1) % STOPS][t];
end;

-- no flit of the pair is queued or on the ring
function PairIdle(src: Stop; t: Stop): boolean;
begin
  for q: Source do
    if StopOf(q) = src & queue[q].valid
       & TargetOf(src, queue[q].dest_ring, queue[q].dest_stop) = t then
      return false;
    end;
  end;
  for s: Stop do
    if flit_out[s].valid & flit_out[s].src = src
       & TargetOf(src, flit_out[s].dest_ring, flit_out[s].dest_stop) = t then
      return false;
    end;
  end;
  return true;
end;

procedure ClearFlit(var f: Flit);
begin
  f.valid := false;
  undefine f.src;
  undefine f.dest_ring;
  undefine f.dest_stop;
  undefine f.eject;
  undefine f.seq;
end;

procedure ClearEntry(var e: Entry);
begin
  e.valid := false;
  undefine e.dest_ring;
  undefine e.dest_stop;
  undefine e.seq;
end;

procedure ClearTracker(var k: Tracker);
begin
  for a: Age do k.history[a] := false; end;
  k.occupancy := 0;
  k.hold_off := HOLD_OFF;
  k.arrival := false;
  undefine k.arrival_hops;
end;

startstate "quadrant leaves reset"
begin
  for s: Stop do
    ClearFlit(flit_out[s]);
    for t: Stop do
      token_out[s][t] := false;
      next_seq[s][t] := 0;
      expect_seq[s][t] := 0;
      resync[s][t] := false;
    end;
    ClearTracker(tracker[s]);
    if !IsTarget(s) then tracker[s].hold_off := 0; end;
  end;
  for q: Source do ClearEntry(queue[q]); end;
end;

-- tile port
-- A requester offers a flit to any node. Illegal destinations are dropped
-- here. Legal ones that go eastbound to a tracked target are queued, and
-- the rest leave the model. Stop 3 stands for every legal stop of the other
-- ring and stop 6 for the range 24 to 31, to keep the states few.
ruleset source: Source; dest_ring: Ring; dest_stop: NodeStop do
rule "offer"
  !queue[source].valid
  & (dest_stop = BRIDGE | dest_stop = TILE | dest_stop = STOPS
     | (dest_ring = 0 & dest_stop = StopOf(source)))
==>
var s: Stop; t: NodeStop; d: 0..STOPS - 1;
begin
  s := StopOf(source);
  if source = FROM_BRIDGE & dest_ring = 1 then return; end;
  if !Legal(s, dest_ring, dest_stop) then return; end;
  t := TargetOf(s, dest_ring, dest_stop);
  if t >= STOPS then return; end;
  d := Distance(s, t);
  assert d != 0 "flit for its own stop";
  if d > REACH | !IsTarget(t) then return; end;

  queue[source].valid := true;
  queue[source].dest_ring := dest_ring;
  queue[source].dest_stop := dest_stop;
  queue[source].seq := next_seq[s][t];
  next_seq[s][t] := 1 - next_seq[s][t];
end;
end;

-- One firing is one ring clock. The parameters are the inputs of the
-- cycle: a stop may decline a legal injection (this covers every
-- starvation, reservation and arbitration choice), the tile and the egress
-- may each take a flit, and the quadrant reset may be asserted.
ruleset decline0: boolean; decline_bridge: boolean;
        decline_stop5: boolean; take_tile: boolean; take_egress: boolean;
        quadrant_reset: boolean do
rule "cycle"
  (!decline0 | CanInject(FROM_STOP0))
  & (!decline_bridge | CanInject(FROM_BRIDGE))
  & (!decline_stop5 | CanInject(FROM_STOP5))
  & (!take_tile | Held(TILE) > 0)
  & (!take_egress | Held(BRIDGE) > 0)
==>
var
  next_flit: array [Stop] of Flit;
  next_token: array [Stop] of array [Stop] of boolean;
  next_tracker: array [Stop] of Tracker;
  issue: array [Stop] of boolean;
  consumed: array [Stop] of boolean;
  f: Flit;
  s: Stop;
  t: NodeStop;
  k: 0..STOPS - 1;
  declined: boolean;
  slot_free: boolean;
  released: boolean;
  taken: boolean;
begin
  -- The tracker sees an ejection a cycle late and releases age 2k + 1. A
  -- take and a lapse free their entries for this cycle's issue decision.
  next_tracker := tracker;
  for x: Stop do
    issue[x] := false;
    if IsTarget(x) then
      if tracker[x].arrival then
        k := tracker[x].arrival_hops;
        released := false;
        if 2 * k + 1 <= HISTORY then
          released := next_tracker[x].history[2 * k + 1];
          next_tracker[x].history[2 * k + 1] := false;
        end;
        assert released | tracker[x].hold_off > 0 "arrival without a promise";
        next_tracker[x].occupancy := next_tracker[x].occupancy + 1;
        next_tracker[x].arrival := false;
        undefine next_tracker[x].arrival_hops;
      end;
      taken := (x = TILE & take_tile) | (x = BRIDGE & take_egress);
      if taken then
        next_tracker[x].occupancy := next_tracker[x].occupancy - 1;
      end;
      next_tracker[x].history[HISTORY] := false;
      issue[x] := tracker[x].hold_off = 0
                  & next_tracker[x].occupancy + OpenPromises(next_tracker[x]) < BufferDepth(x);
    end;
  end;

  -- ring stops
  for x: Stop do
    s := x;
    f := InFlit(s);
    for y: Stop do consumed[y] := false; end;
    ClearFlit(next_flit[s]);

    -- eject or pass
    slot_free := true;
    if f.valid then
      t := TargetOf(f.src, f.dest_ring, f.dest_stop);
      if f.eject then
        assert t = s "eject bit at a stop that is not the target";
        assert next_tracker[s].occupancy < BufferDepth(s) "ejection buffer overflow";
        next_tracker[s].arrival := true;
        next_tracker[s].arrival_hops := Distance(f.src, s);
        if s = BRIDGE then
          assert f.dest_ring = 1 "egress flit for this ring";
          assert f.dest_stop != BRIDGE "egress flit for a bridge";
        end;
        if resync[f.src][s] then
          resync[f.src][s] := false;
        else
          assert f.seq = expect_seq[f.src][s] "flit lost, doubled or out of order";
        end;
        expect_seq[f.src][s] := 1 - f.seq;
      else
        assert t != s "flit passes its target";
        slot_free := false;
        next_flit[s] := f;
        next_flit[s].eject := (TargetOf(f.src, f.dest_ring, f.dest_stop) = (s + 1) % STOPS);
      end;
    end;

    -- inject
    for q: Source do
      if StopOf(q) = s & queue[q].valid then
        t := TargetOf(s, queue[q].dest_ring, queue[q].dest_stop);
        switch q
          case FROM_STOP0: declined := decline0;
          case FROM_BRIDGE: declined := decline_bridge;
        else
          declined := decline_stop5;
        end;
        if slot_free & token_out[(s + 1) % STOPS][t] & !declined then
          next_flit[s].valid := true;
          next_flit[s].src := s;
          next_flit[s].dest_ring := queue[q].dest_ring;
          next_flit[s].dest_stop := queue[q].dest_stop;
          next_flit[s].seq := queue[q].seq;
          next_flit[s].eject := (t = (s + 1) % STOPS);
          consumed[t] := true;
          ClearEntry(queue[q]);
        end;
      end;
    end;

    -- token vector toward the upstream stop
    for y: Stop do
      if y = s then
        next_token[s][y] := issue[y];
      else
        next_token[s][y] := token_out[(s + 1) % STOPS][y]
                            & !consumed[y]
                            & Distance(s, y) < REACH;
      end;
    end;
  end;

  -- credit trackers
  for x: Stop do
    if IsTarget(x) then
      for a := HISTORY to 2 by -1 do
        next_tracker[x].history[a] := next_tracker[x].history[a - 1];
      end;
      next_tracker[x].history[1] := issue[x];
      if tracker[x].hold_off > 0 then
        next_tracker[x].hold_off := tracker[x].hold_off - 1;
      end;
    end;
  end;

  -- quadrant reset clears its ring registers, queues and trackers
  if quadrant_reset then
    for x: Stop do
      if InQuadrant(x) then
        ClearFlit(next_flit[x]);
        for y: Stop do next_token[x][y] := false; end;
        if IsTarget(x) then ClearTracker(next_tracker[x]); end;
      end;
    end;
    for q: Source do
      if InQuadrant(StopOf(q)) then ClearEntry(queue[q]); end;
    end;
    for x: Stop do
      for y: Stop do
        if IsTarget(y) then resync[x][y] := true; end;
      end;
    end;
  end;

  flit_out := next_flit;
  token_out := next_token;
  tracker := next_tracker;

  -- The sequence bits of a pair with nothing in flight carry no
  -- information, so they are set to a fixed value to keep the states few.
  for x: Stop do
    for y: Stop do
      if IsTarget(y) & PairIdle(x, y) then
        next_seq[x][y] := 0;
        expect_seq[x][y] := 0;
        resync[x][y] := false;
      end;
    end;
  end;
end;
end;

-- From every state the ring can empty: no credit or promise is stuck.
liveness "ring drains"
  forall q: Source do !queue[q].valid end
  & forall s: Stop do !flit_out[s].valid end
  & Held(TILE) = 0
  & Held(BRIDGE) = 0;
