// Starvation state of one lane's selected queue head. A wait counter, one bit
// wider than the threshold, runs while the head waits, and a flag records
// that the head has seen its target's token. Past the threshold the stop is
// slot-starving if the flag is set and otherwise reserves the head's target.
// A head k hops from its target yields at most 12-k tokens to reservations,
// counted until it injects.
module starvation_monitor
  import majorca_pkg::*;
#(
  localparam int DISTANCE_W = $clog2(TOKEN_REACH + 1)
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
  output logic [RING_STOPS-1:0]  reserve,

  // the head may still yield a token to a reservation
  output logic                   budget_left
);

  logic [THRESHOLD_W:0]  wait_q;
  logic                  seen_q;
  logic [DISTANCE_W-1:0] passed_q;
  logic                  over;
  logic [DISTANCE_W-1:0] pass_limit;

  assign over = wait_q > {1'b0, threshold};
  assign starving = over & seen_q;
  assign reserve = {RING_STOPS{head_valid & over & ~seen_q}} & head_target;

  // pass budget
  assign pass_limit = (head_distance < DISTANCE_W'(TOKEN_REACH)) ? DISTANCE_W'(TOKEN_REACH) - head_distance : '0;
  assign budget_left = passed_q < pass_limit;

  always_ff @(posedge clk) begin
    if (!rst_n || !head_valid || inject) begin
      wait_q <= '0;
      seen_q <= 1'b0;
      passed_q <= '0;
    end else begin
      if (wait_q != '1) begin
        wait_q <= wait_q + 1'b1;
      end
      if (token_hit) begin
        seen_q <= 1'b1;
      end
      if (token_hit && reserve_hit && budget_left) begin
        passed_q <= passed_q + 1'b1;
      end
    end
  end

  // a head never passes more tokens than its budget
  assert property (@(posedge clk) disable iff (!rst_n) !head_valid || passed_q <= pass_limit);

endmodule
