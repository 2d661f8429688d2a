// Starvation state of one lane's selected queue head. A wait counter, one bit
// wider than the threshold, runs while the head waits, and a second counter
// records whether the head has seen its target's token in the last 25
// cycles. Past the threshold the stop reserves the head's target, and is
// also slot-starving if the token was seen that recently.
// A head k hops from its target yields at most 12-k tokens to reservations,
// counted until it injects. Inject arrives late from the ring inputs, so the
// counters see it one cycle later through a register and read as zero in the
// cycle after an injection.
module starvation_monitor
  import majorca_pkg::*;
#(
  localparam int DISTANCE_W = $clog2(TOKEN_REACH + 1),
  localparam int SEEN_W = $clog2(HISTORY + 1)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [THRESHOLD_W-1:0] threshold,

  // selected queue head and what it met this cycle
  input  logic                   head_valid,
  input  logic [RING_STOPS-1:0]  head_target,
  input  logic [DISTANCE_W-1:0]  head_distance,
  input  logic                   token_hit,
  input  logic                   reserve_hit,
  input  logic                   inject,

  // own bits of the outgoing vectors
  output logic                   starving,
  output logic                   over_threshold,
  output logic [RING_STOPS-1:0]  reserve,

  // the head may still yield a token to a reservation
  output logic                   budget_left
);

  logic [THRESHOLD_W:0]  wait_q;
  logic [SEEN_W-1:0]     seen_q;
  logic [DISTANCE_W-1:0] passed_q;
  logic                  injected_q;
  logic [THRESHOLD_W:0]  wait_count;
  logic                  seen;
  logic [DISTANCE_W-1:0] passed;
  logic [DISTANCE_W-1:0] passed_next;
  logic                  yielded;
  logic                  over;
  logic [DISTANCE_W-1:0] pass_limit;

  // state as of this cycle
  assign wait_count = injected_q ? '0 : wait_q;
  assign seen = ~injected_q & (seen_q != '0);
  assign passed = injected_q ? '0 : passed_q;

  // The increment is formed beside the token and reservation lookups, which
  // come late from the ring inputs, so that a hit only selects it: with the
  // hit ahead of the carry chain, the ring input to passed_q missed setup by
  // 37.8 ps (rs-15 after global routing) and 38.5 ps (rs-12 sign-off).
  assign passed_next = passed + 1'b1;
  assign yielded = token_hit & reserve_hit & budget_left;

  assign over = wait_count > {1'b0, threshold};
  assign starving = over & seen;
  assign over_threshold = over;

  // A head that saw one token and lost every later one must still reserve,
  // or the nearer sender taking its tokens is never held back.
  assign reserve = {RING_STOPS{head_valid & over}} & head_target;

  // pass budget
  assign pass_limit = (head_distance < DISTANCE_W'(TOKEN_REACH)) ? DISTANCE_W'(TOKEN_REACH) - head_distance : '0;
  assign budget_left = passed < pass_limit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      injected_q <= 1'b0;
    end else begin
      injected_q <= inject;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !head_valid) begin
      wait_q <= '0;
      seen_q <= '0;
      passed_q <= '0;
    end else begin
      wait_q <= (wait_count == '1) ? wait_count : wait_count + 1'b1;
      if (token_hit) begin
        seen_q <= SEEN_W'(HISTORY);
      end else if (seen) begin
        seen_q <= seen_q - 1'b1;
      end else begin
        seen_q <= '0;
      end
      passed_q <= yielded ? passed_next : passed;
    end
  end

  // a head never passes more tokens than its budget
  assert property (@(posedge clk) disable iff (!rst_n) !head_valid || passed <= pass_limit);

endmodule
