-- Majorca-RS bridge link: one ingress queue, link-up and credit grants

const
  DEPTH: 2;      -- ingress entries of the modelled queue
  SETTLE: 8;     -- cycles of link-up low after a reset
  SEQ_MOD: 4;

type
  Count: 0..DEPTH;
  Settle: 0..SETTLE;
  Seq: 0..SEQ_MOD - 1;

  Flit: record
    valid: boolean;
    seq: Seq;
  end;

var
  -- sending bridge (egress side)
  a_up: boolean;
  a_far: boolean;
  a_settle: Settle;
  a_credit_in: boolean;
  a_credits: Count;
  a_out: Flit;
  a_seq: Seq;

  -- link channel, one register stage, reset by neither side
  w_flit: Flit;
  w_up_a: boolean;
  w_credit: boolean;
  w_up_b: boolean;

  -- receiving bridge (ingress side)
  b_up: boolean;
  b_far: boolean;
  b_settle: Settle;
  b_in: Flit;
  b_occupancy: Count;
  b_granted: Count;
  b_credit_out: boolean;
  b_expect: Seq;
  b_resync: boolean;

procedure ClearFlit(var f: Flit);
begin
  f.valid := false;
  undefine f.seq;
end;

procedure ResetSender();
begin
  a_up := false;
  a_far := false;
  a_settle := SETTLE;
  a_credit_in := false;
  a_credits := 0;
  ClearFlit(a_out);
end;

procedure ResetReceiver();
begin
  b_up := false;
  b_far := false;
  b_settle := SETTLE;
  ClearFlit(b_in);
  b_occupancy := 0;
  b_granted := 0;
  b_credit_out := false;
end;

startstate "both sides leave reset"
begin
  ResetSender();
  ResetReceiver();
  a_seq := 0;
  ClearFlit(w_flit);
  w_up_a := false;
  w_credit := false;
  w_up_b := false;
  b_expect := 0;
  b_resync := true;
end;

-- One rule firing is one clock cycle. The parameters are the inputs of that
-- cycle: the egress has a flit to send, the ring takes a flit from the
-- ingress queue, and the reset of either side is asserted.
ruleset send: boolean; drain: boolean; reset_a: boolean; reset_b: boolean do
rule "cycle"
  !(reset_a & reset_b)
==>
var
  next_a_out: Flit;
  next_a_credits: Count;
  next_b_credit_out: boolean;
  occupancy: Count;
  granted: Count;
  a_live: boolean;
  b_live: boolean;
  in_flit: Flit;
  in_up_a: boolean;
  in_credit: boolean;
  in_up_b: boolean;
begin
  a_live := a_up & a_far;
  b_live := b_up & b_far;

  -- sender: credits, then send
  ClearFlit(next_a_out);
  next_a_credits := a_credits;
  if !a_live then
    next_a_credits := 0;
  else
    if send & a_credits > 0 & !reset_a then
      next_a_out.valid := true;
      next_a_out.seq := a_seq;
      a_seq := (a_seq + 1) % SEQ_MOD;
      next_a_credits := next_a_credits - 1;
    end;
    if a_credit_in then
      assert next_a_credits < DEPTH "credit beyond the ingress depth";
      next_a_credits := next_a_credits + 1;
    end;
  end;

  -- receiver: arrival, drain, grant
  occupancy := b_occupancy;
  granted := b_granted;
  if b_in.valid & b_up then
    assert b_far "flit while the far side is down";
    assert granted > 0 "flit without a grant";
    assert occupancy < DEPTH "ingress overflow";
    granted := granted - 1;
    occupancy := occupancy + 1;
    if b_resync then
      b_resync := false;
    else
      assert b_in.seq = b_expect "flit lost or out of order";
    end;
    b_expect := (b_in.seq + 1) % SEQ_MOD;
  end;
  if drain & b_occupancy > 0 then
    occupancy := occupancy - 1;
  end;
  if !b_far then
    granted := 0;
  end;
  next_b_credit_out := false;
  if b_live & occupancy + granted < DEPTH then
    next_b_credit_out := true;
    granted := granted + 1;
  end;

  -- channel stage
  in_flit := w_flit;
  in_up_a := w_up_a;
  in_credit := w_credit;
  in_up_b := w_up_b;
  w_flit := a_out;
  w_up_a := a_up;
  w_credit := b_credit_out;
  w_up_b := b_up;

  -- sender registers
  if reset_a then
    ResetSender();
    b_resync := true;
  else
    a_up := (a_settle = 0);
    if a_settle > 0 then a_settle := a_settle - 1; end;
    a_far := in_up_b;
    a_credit_in := in_credit;
    a_credits := next_a_credits;
    a_out := next_a_out;
  end;

  -- receiver registers
  if reset_b then
    ResetReceiver();
    b_resync := true;
  else
    b_up := (b_settle = 0);
    if b_settle > 0 then b_settle := b_settle - 1; end;
    b_far := in_up_a;
    b_in := in_flit;
    b_occupancy := occupancy;
    b_granted := granted;
    b_credit_out := next_b_credit_out;
  end;
end;
end;

-- Every credit must come home once both sides stay up and the ring drains
-- the ingress queue. A grant lost outside a reset fails this.
liveness "credits return" a_credits = DEPTH;

invariant "credits never exceed the free entries"
  (a_up & a_far & b_up & b_far) ->
    a_credits + (a_credit_in ? 1 : 0) + (w_credit ? 1 : 0)
    + (b_credit_out ? 1 : 0) <= DEPTH - b_occupancy;
