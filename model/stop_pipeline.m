-- Majorca-RS stop injection pipeline: tokens, pacing, starvation, reservations

const
  STOPS: 6;
  SENDERS: 3;            -- stops 0 to 2, 3 to 1 hops from the target
  TARGET: 3;
  REACH: 3;              -- token and starvation reach
  HISTORY: 7;
  DEPTH: 2;              -- address ejection buffer, 8 at full size
  PACE_OPEN: 0;          -- pace above this many open promises, 2 at full size
  PACE_GAP: 3;
  PACE_ONLY_ON_LAPSE: true;
  THRESHOLD: 11;         -- floor at this size, above HISTORY + REACH
  PASS_BUDGET: true;
  -- A head over its threshold reserves even after it has seen a token. With
  -- false, as first specified, a nearer sender can starve it for good.
  RESERVE_AFTER_TOKEN: true;
  -- A head slot-starves only if it saw a token in the last SEEN_CYCLES
  -- cycles, 25 at full size. With STICKY_SEEN the flag stays set for the
  -- whole wait, so a stalled target keeps the lane upstream blocked.
  SEEN_CYCLES: 7;
  STICKY_SEEN: false;
  -- Any head over its threshold ignores the other senders' bits. With false,
  -- only a starving head does, and a far head whose tokens come more than
  -- SEEN_CYCLES apart is held back by stale bits of nearer senders and
  -- overtaken without bound.
  EXEMPT_OVER_THRESHOLD: true;
  WAIT_BOUND: 26;        -- cycles, while the tile takes every cycle
  OVERTAKE_BOUND: 12;    -- other injections to the target while a head waits
  WARM: 24;              -- solo cycles before the stream rate is checked
  WINDOW: 7;             -- longest credit loop, 2 * REACH + 1
  -- no starvation bit may stand this many cycles after the last token
  CLEAR_BOUND: 13;

type
  Stop: 0..STOPS - 1;
  Sender: 0..SENDERS - 1;
  Age: 1..HISTORY;
  Wait: 0..WAIT_BOUND + 1;
  Pass: 0..REACH - 1;
  Slot: 1..WINDOW;
  Overtake: 0..OVERTAKE_BOUND + 1;
  Seen: 0..SEEN_CYCLES;

  Flit: record
    valid: boolean;
    src: Sender;
  end;

var
  -- injection side of each sender stop
  head: array [Sender] of boolean;
  wait: array [Sender] of Wait;
  seen: array [Sender] of Seen;
  passed: array [Sender] of Pass;
  overtaken: array [Sender] of Overtake;
  stalled: array [Sender] of boolean;

  -- outgoing ring registers of every stop
  flit_out: array [Stop] of Flit;
  token_out: array [Stop] of boolean;
  starve_out: array [Stop] of array [Sender] of boolean;
  reserve_out: array [Stop] of boolean;

  -- vectors as each sender saw them a cycle earlier
  starve_seen: array [Sender] of array [Sender] of boolean;
  reserve_seen: array [Sender] of boolean;

  -- credit tracker of the target's address buffer
  eject: Flit;
  history: array [Age] of boolean;
  occupancy: 0..DEPTH;
  quiet: 0..PACE_GAP - 1;
  lapse_age: 0..HISTORY;
  since_issue: 0..CLEAR_BOUND;

  -- solo stream bookkeeping
  solo: Sender;
  solo_age: 0..WARM;
  injected: array [Slot] of boolean;

function Distance(a: Stop; b: Stop): 0..STOPS - 1;
begin
  return (b - a + STOPS) % STOPS;
end;

function Hops(s: Sender): 1..REACH;
begin
  return Distance(s, TARGET);
end;

function Budget(s: Sender): Pass;
begin
  return REACH - Hops(s);
end;

function Loop(s: Sender): Slot;
begin
  return 2 * Hops(s) + 1;
end;

function Starving(s: Sender): boolean;
begin
  return head[s] & wait[s] > THRESHOLD & seen[s] > 0;
end;

function Reserving(s: Sender): boolean;
begin
  return head[s] & wait[s] > THRESHOLD & (RESERVE_AFTER_TOKEN | seen[s] = 0);
end;

startstate "after hold-off"
begin
  for s: Sender do
    head[s] := false;
    wait[s] := 0;
    seen[s] := 0;
    passed[s] := 0;
    overtaken[s] := 0;
    stalled[s] := false;
  end;
  for x: Stop do
    flit_out[x].valid := false;
    undefine flit_out[x].src;
    token_out[x] := false;
    reserve_out[x] := false;
    for s: Sender do starve_out[x][s] := false; end;
  end;
  for s: Sender do
    reserve_seen[s] := false;
    for j: Sender do starve_seen[s][j] := false; end;
  end;
  eject.valid := false;
  undefine eject.src;
  for a: Age do history[a] := false; end;
  occupancy := 0;
  quiet := 0;
  lapse_age := HISTORY;
  since_issue := CLEAR_BOUND;
  solo := 0;
  solo_age := 0;
  for i: Slot do injected[i] := false; end;
end;

-- One firing is one ring clock. refill says whether each sender's queue
-- presents a head in the next cycle, and tile_ready whether the tile takes
-- from the target's buffer in this one.
ruleset refill0: boolean; refill1: boolean; refill2: boolean;
        tile_ready: boolean do
rule "cycle"
  true
==>
var
  next_flit: array [Stop] of Flit;
  next_token: array [Stop] of boolean;
  next_starve: array [Stop] of array [Sender] of boolean;
  next_reserve: array [Stop] of boolean;
  next_head: array [Sender] of boolean;
  next_wait: array [Sender] of Wait;
  next_seen: array [Sender] of Seen;
  next_passed: array [Sender] of Pass;
  next_starve_seen: array [Sender] of array [Sender] of boolean;
  next_reserve_seen: array [Sender] of boolean;
  refill: array [Sender] of boolean;
  inject: array [Sender] of boolean;
  others: 0..SENDERS;
  in_flit: Flit;
  in_token: boolean;
  in_reserve: boolean;
  blocked: boolean;
  yielding: boolean;
  open: 0..HISTORY;
  room: 0..DEPTH;
  issue: boolean;
  paced: boolean;
  lapse: boolean;
  count: 0..WINDOW;
  active: 0..STOPS;
  standing: boolean;
begin
  refill[0] := refill0;
  refill[1] := refill1;
  refill[2] := refill2;

  -- The tracker sees an ejection a cycle late and releases age 2k + 1. A
  -- take and a lapse free their entries for this cycle's issue decision.
  room := occupancy;
  if eject.valid then
    assert history[2 * Hops(eject.src) + 1] "arrival without a promise";
    history[2 * Hops(eject.src) + 1] := false;
    room := room + 1;
  end;
  if tile_ready & room > 0 then room := room - 1; end;
  lapse := history[HISTORY];
  history[HISTORY] := false;
  open := 0;
  for a: Age do
    if history[a] then open := open + 1; end;
  end;
  paced := open > PACE_OPEN & quiet > 0
           & (lapse_age < HISTORY | !PACE_ONLY_ON_LAPSE);
  issue := room + open < DEPTH & !paced;

  -- sender stops
  for s: Sender do
    in_flit := flit_out[(s + STOPS - 1) % STOPS];
    in_token := token_out[s + 1];
    in_reserve := reserve_out[(s + STOPS - 1) % STOPS];

    -- starvation and reservation bits act from last cycle's register
    blocked := false;
    for j: Sender do
      if j != s & starve_seen[s][j] then blocked := true; end;
      next_starve_seen[s][j] := j != s & starve_out[s + 1][j];
    end;
    if Starving(s) | (EXEMPT_OVER_THRESHOLD & head[s] & wait[s] > THRESHOLD) then
      blocked := false;
    end;
    next_reserve_seen[s] := in_reserve;

    -- every token of the target counts against the budget while reserved
    yielding := false;
    next_passed[s] := passed[s];
    if head[s] & in_token & reserve_seen[s] then
      if !PASS_BUDGET then
        yielding := true;
      elsif passed[s] < Budget(s) then
        next_passed[s] := passed[s] + 1;
        yielding := true;
      end;
    end;
    inject[s] := head[s] & !in_flit.valid & in_token & !blocked & !yielding;

    -- ring registers
    next_flit[s] := in_flit;
    if inject[s] then
      next_flit[s].valid := true;
      next_flit[s].src := s;
    end;
    next_token[s] := in_token & !inject[s] & Distance(s, TARGET) < REACH;
    for j: Sender do
      if j = s then
        next_starve[s][j] := Starving(s);
      else
        next_starve[s][j] := starve_out[s + 1][j] & Distance(s, j) < REACH;
      end;
    end;
    next_reserve[s] := in_reserve | Reserving(s);

    -- wait counter, token flag and pass count
    if inject[s] | !head[s] then
      next_head[s] := refill[s];
      next_wait[s] := 0;
      next_seen[s] := 0;
      next_passed[s] := 0;
    else
      next_head[s] := true;
      next_wait[s] := (wait[s] = WAIT_BOUND + 1 ? wait[s] : wait[s] + 1);
      if stalled[s] & next_wait[s] > THRESHOLD + 1 then
        -- past the threshold the exact count only matters to the bound
        next_wait[s] := THRESHOLD + 1;
      end;
      if in_token then
        next_seen[s] := SEEN_CYCLES;
      elsif seen[s] > 0 & !STICKY_SEEN then
        next_seen[s] := seen[s] - 1;
      else
        next_seen[s] := seen[s];
      end;
      -- A count that runs out before the wait passes the threshold can
      -- never make the head starve, so fold it to zero to save states.
      if next_wait[s] + next_seen[s] <= THRESHOLD + 1 & !STICKY_SEEN then
        next_seen[s] := 0;
      end;
    end;
  end;

  -- target stop: eject, drop reservations, forward starvation bits
  in_flit := flit_out[TARGET - 1];
  if in_flit.valid then
    assert room < DEPTH "ejection buffer overflow";
  end;
  assert !flit_out[TARGET].valid & !flit_out[TARGET + 1].valid "flit passes its target";
  for x := TARGET to STOPS - 1 do
    next_flit[x].valid := false;
    undefine next_flit[x].src;
    next_token[x] := (x = TARGET & issue);
    next_reserve[x] := false;
    for j: Sender do
      next_starve[x][j] := starve_out[(x + 1) % STOPS][j] & Distance(x, j) < REACH;
    end;
  end;

  -- credit tracker
  for a := HISTORY to 2 by -1 do
    history[a] := history[a - 1];
  end;
  history[1] := issue;
  occupancy := room;
  eject := in_flit;

  -- fairness bookkeeping
  for s: Sender do
    if inject[s] | !head[s] then
      overtaken[s] := 0;
      stalled[s] := false;
    else
      others := 0;
      for j: Sender do
        if j != s & inject[j] then others := others + 1; end;
      end;
      overtaken[s] := (overtaken[s] + others > OVERTAKE_BOUND
                       ? OVERTAKE_BOUND + 1 : overtaken[s] + others);
      stalled[s] := stalled[s] | !tile_ready;
    end;
  end;
  if issue then
    quiet := PACE_GAP - 1;
  elsif quiet > 0 then
    quiet := quiet - 1;
  end;
  if lapse then
    lapse_age := 0;
  elsif lapse_age < HISTORY then
    lapse_age := lapse_age + 1;
  end;
  if issue then
    since_issue := 0;
  elsif since_issue < CLEAR_BOUND then
    since_issue := since_issue + 1;
  end;

  -- solo stream: one sender with a head every cycle and no other heads
  active := 0;
  for s: Sender do
    if head[s] then active := active + 1; end;
  end;
  if active = 1 & head[solo] & tile_ready then
    if solo_age < WARM then solo_age := solo_age + 1; end;
    for i := WINDOW to 2 by -1 do
      injected[i] := injected[i - 1];
    end;
    injected[1] := inject[solo];
  else
    solo := 0;
    solo_age := 0;
    for i: Slot do injected[i] := false; end;
    for s: Sender do
      if head[s] & active = 1 & tile_ready then solo := s; solo_age := 1; injected[1] := inject[s]; end;
    end;
  end;

  flit_out := next_flit;
  token_out := next_token;
  starve_out := next_starve;
  reserve_out := next_reserve;
  starve_seen := next_starve_seen;
  reserve_seen := next_reserve_seen;
  head := next_head;
  wait := next_wait;
  seen := next_seen;
  passed := next_passed;

  -- checks on the new state
  if solo_age = WARM then
    count := 0;
    for i: Slot do
      if i <= Loop(solo) & injected[i] then count := count + 1; end;
    end;
    assert count >= DEPTH "solo stream slower than its credit loop";
  end;

  -- A stalled target must not hold back the lane upstream, where other
  -- streams would run. Starvation bits are the only way it could.
  if since_issue = CLEAR_BOUND then
    standing := false;
    for x: Stop do
      for j: Sender do
        if starve_out[x][j] then standing := true; end;
      end;
    end;
    for s: Sender do
      for j: Sender do
        if starve_seen[s][j] then standing := true; end;
      end;
    end;
    assert !standing "starvation bit without a recent token";
  end;
end;
end;

invariant "bounded wait"
  forall s: Sender do stalled[s] | wait[s] <= WAIT_BOUND end;

invariant "bounded overtaking"
  forall s: Sender do overtaken[s] <= OVERTAKE_BOUND end;
