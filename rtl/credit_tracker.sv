// Token issue for one ejection buffer. A token is issued when the hold-off
// after reset is over and occupancy plus open promises is below DEPTH, and it
// stays in a 25-cycle history until the flit that used it arrives or the
// promise lapses. Arrivals come from the registered eject, one cycle after
// the flit reached the stop, so an arrival from k hops releases the promise
// of age 2k+1 rather than 2k. With PACED set, issue slows to one token in
// three cycles while more than two promises are open and one has lapsed in
// the last 25 cycles.
module credit_tracker
  import majorca_pkg::*;
#(
  parameter int DEPTH = ADDR_EJECT_DEPTH,
  parameter bit PACED = 1'b0,
  localparam int COUNT_W = $clog2(DEPTH + 1),
  localparam int DISTANCE_W = $clog2(TOKEN_REACH + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // own bit of the outgoing token vector
  output logic                  issue,

  // one flit entered the buffer, from this many hops
  input  logic                  arrive,
  input  logic [DISTANCE_W-1:0] arrive_distance,

  // one flit left the buffer
  input  logic                  take,

  output logic [COUNT_W-1:0]    occupancy
);

  localparam int AGE_W = $clog2(HISTORY + 1);
  localparam int SUM_W = COUNT_W + 1;

  logic [HISTORY:1]    history_q;
  logic [AGE_W-1:0]    open_q;
  logic [COUNT_W-1:0]  occupancy_q;
  logic [AGE_W-1:0]    holdoff_q;
  logic [AGE_W-1:0]    lapse_recent_q;

  logic [HISTORY:1]    release_age;
  logic                release_hit;
  logic                lapse;
  logic                holdoff_done;
  logic                room;
  logic                paced;
  logic                spaced;
  logic [DISTANCE_W:0] release_index;
  logic [SUM_W-1:0]    committed;
  logic [SUM_W-1:0]    committed_after;
  logic                unpromised;
  logic [COUNT_W-1:0]  occupancy_arrived;

  // age of the promise an arrival releases
  assign release_index = {arrive_distance, 1'b1};

  always_comb begin
    for (int age = 1; age <= HISTORY; age++) begin
      release_age[age] = arrive && (release_index == (DISTANCE_W + 1)'(age));
    end
  end

  assign release_hit = |(release_age & history_q);
  assign lapse = history_q[HISTORY] & ~release_age[HISTORY];

  // An entry freed by a take or a lapse in this cycle can be promised again
  // in the same cycle, which saves a cycle on every credit loop.
  assign holdoff_done = holdoff_q == AGE_W'(HISTORY);
  assign committed = SUM_W'(occupancy_q) + SUM_W'(open_q);
  assign unpromised = arrive & ~release_hit;
  assign committed_after = committed + SUM_W'(unpromised) - SUM_W'(take) - SUM_W'(lapse);
  assign room = committed_after < SUM_W'(DEPTH);
  assign paced = PACED && (open_q > AGE_W'(2)) && (lapse_recent_q != '0);

  // Releases start at age 3, so ages 1 and 2 hold exactly the last two issues.
  assign spaced = ~history_q[1] & ~history_q[2];

  assign issue = holdoff_done & room & (~paced | spaced);

  // history shifts by one age a cycle, minus the released promise
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_q <= '0;
    end else begin
      history_q <= {history_q[HISTORY-1:1] & ~release_age[HISTORY-1:1], issue};
    end
  end

  // take comes late from the drain logic, so it only selects the result
  assign occupancy_arrived = occupancy_q + COUNT_W'(arrive);

  // counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q <= '0;
      occupancy_q <= '0;
    end else begin
      open_q <= open_q + AGE_W'(issue) - AGE_W'(release_hit) - AGE_W'(lapse);
      occupancy_q <= take ? occupancy_arrived - 1'b1 : occupancy_arrived;
    end
  end

  // hold-off after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holdoff_q <= '0;
    end else if (!holdoff_done) begin
      holdoff_q <= holdoff_q + 1'b1;
    end
  end

  // recent lapse for pacing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lapse_recent_q <= '0;
    end else if (lapse) begin
      lapse_recent_q <= AGE_W'(HISTORY);
    end else if (lapse_recent_q != '0) begin
      lapse_recent_q <= lapse_recent_q - 1'b1;
    end
  end

  assign occupancy = occupancy_q;

  // promises and stored flits never exceed the buffer
  assert property (@(posedge clk) disable iff (!rst_n) committed <= SUM_W'(DEPTH) && committed_after <= SUM_W'(DEPTH));

  // after the hold-off every arrival used a token we issued
  assert property (@(posedge clk) disable iff (!rst_n) !(arrive && holdoff_done) || release_hit);

  // the buffer is never drained below empty
  assert property (@(posedge clk) disable iff (!rst_n) !take || occupancy_q != '0 || arrive);

  // arrivals come from within the token reach
  assert property (@(posedge clk) disable iff (!rst_n) !arrive || (arrive_distance != '0 && arrive_distance <= DISTANCE_W'(TOKEN_REACH)));

endmodule
