// Pass-or-inject stage and outgoing registers of one ring lane, used by the
// ring stops and the bridge. The payload select depends only on whether the
// slot is free, because the payload of an empty slot is never read, and the
// token test drives only the outgoing valid bit and the queue and monitor
// state. The starvation and reservation vectors are acted on one cycle after
// they arrive, from registers, so that only the token test and the slot state
// stand between the ring inputs and the inject decision.
module stop_datapath
  import majorca_pkg::*;
#(
  parameter int WIDTH = DATA_W
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // static, registered by the parent
  input  logic                  ring,
  input  logic [STOP_W-1:0]     self_stop,
  input  logic [STOP_W-1:0]     next_stop,
  input  logic [RING_STOPS-1:0] self_bit,
  input  logic [RING_STOPS-1:0] bridge_next,
  input  logic [RING_STOPS-1:0] token_keep,
  input  logic [RING_STOPS-1:0] starve_keep,

  // from the upstream stop
  input  logic                  in_valid,
  input  logic [WIDTH-1:0]      in_flit,
  input  logic [NODE_W-1:0]     in_dest,
  input  logic [STOP_W-1:0]     in_src,
  input  logic                  in_eject,
  input  logic [RING_STOPS-1:0] in_reserve,

  // from the downstream stop
  input  logic [RING_STOPS-1:0] in_token,
  input  logic [RING_STOPS-1:0] in_starve,

  // to the downstream stop
  output logic                  out_valid,
  output logic [WIDTH-1:0]      out_flit,
  output logic [NODE_W-1:0]     out_dest,
  output logic [STOP_W-1:0]     out_src,
  output logic                  out_eject,
  output logic [RING_STOPS-1:0] out_reserve,

  // to the upstream stop
  output logic [RING_STOPS-1:0] out_token,
  output logic [RING_STOPS-1:0] out_starve,

  // selected queue head
  input  logic                  head_valid,
  input  logic [WIDTH-1:0]      head_flit,
  input  logic [NODE_W-1:0]     head_dest,
  input  logic [RING_STOPS-1:0] head_target,
  input  logic                  head_eject,
  output logic                  inject,
  output logic                  token_hit,
  output logic                  reserve_hit,

  // credit tracker and starvation monitor
  input  logic                  issue,
  input  logic                  starving,
  input  logic                  over_threshold,
  input  logic [RING_STOPS-1:0] reserve_own,
  input  logic                  budget_left,

  // ejection
  output logic                  eject,
  output logic                  arrive,
  output logic [STOP_W-1:0]     arrive_src
);

  logic                  slot_free;
  logic                  pass;
  logic                  starve_block;
  logic                  yield;
  logic                  head_allowed;
  logic                  claim;
  logic                  eject_next;
  logic [31:0]           bridge_next_by_src;
  logic [RING_STOPS-1:0] consumed;

  logic                  valid_q;
  logic                  eject_q;
  logic [RING_STOPS-1:0] token_q;
  logic [RING_STOPS-1:0] starve_q;
  logic [RING_STOPS-1:0] reserve_q;
  logic                  starve_seen_q;
  logic [RING_STOPS-1:0] reserve_seen_q;
  logic                  arrive_q;
  logic [STOP_W-1:0]     arrive_src_q;
  logic [WIDTH-1:0]      flit_q;
  logic [NODE_W-1:0]     dest_q;
  logic [STOP_W-1:0]     src_q;
  logic                  payload_clk;

  // slot state
  assign eject = in_valid & in_eject;
  assign pass = in_valid & ~in_eject;
  assign slot_free = ~pass;

  // vectors seen in the previous cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      starve_seen_q <= 1'b0;
      reserve_seen_q <= '0;
    end else begin
      starve_seen_q <= |(in_starve & ~self_bit);
      reserve_seen_q <= in_reserve & ~self_bit;
    end
  end

  // inject decision
  assign reserve_hit = |(reserve_seen_q & head_target);
  // Any head over its threshold may inject past other stops' starvation, or a
  // head whose seen-token flag has lapsed can be overtaken for good.
  assign starve_block = starve_seen_q & ~over_threshold;
  assign yield = reserve_hit & budget_left;
  assign head_allowed = head_valid & ~starve_block & ~yield;
  assign token_hit = |(in_token & head_target);
  assign inject = head_allowed & slot_free & token_hit;

  // The head's target is one-hot, so its token bit is taken exactly when the
  // head may inject into a free slot, and the token test is not needed here.
  assign claim = head_allowed & slot_free;
  assign consumed = {RING_STOPS{claim}} & head_target;

  // eject bit for the next stop
  assign bridge_next_by_src = {{(32 - RING_STOPS){1'b0}}, bridge_next};
  assign eject_next = (in_dest[NODE_W-1] == ring) ? (in_dest[STOP_W-1:0] == next_stop) : bridge_next_by_src[in_src];

  // control and vectors
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      eject_q <= 1'b0;
      token_q <= '0;
      starve_q <= '0;
      reserve_q <= '0;
      arrive_q <= 1'b0;
    end else begin
      valid_q <= pass | (head_allowed & token_hit);  // pass | inject, without the slot term
      eject_q <= slot_free ? (head_valid & head_eject) : eject_next;
      token_q <= (in_token & token_keep & ~consumed) | ({RING_STOPS{issue}} & self_bit);
      starve_q <= (in_starve & starve_keep) | ({RING_STOPS{starving}} & self_bit);
      reserve_q <= (in_reserve & ~self_bit) | reserve_own;
      arrive_q <= eject;
    end
  end

  always_ff @(posedge clk) begin
    arrive_src_q <= in_src;
  end

  // payload, loaded whenever a flit could leave
  clock_gate u_payload_gate (
    .clk       (clk),
    .enable    (in_valid | head_valid | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    flit_q <= slot_free ? head_flit : in_flit;
  end

  // routing fields are reset so that no port is unknown after reset
  always_ff @(posedge payload_clk) begin
    if (!rst_n) begin
      dest_q <= '0;
      src_q <= '0;
    end else begin
      dest_q <= slot_free ? head_dest : in_dest;
      src_q <= slot_free ? self_stop : in_src;
    end
  end

  assign out_valid = valid_q;
  assign out_flit = flit_q;
  assign out_dest = dest_q;
  assign out_src = src_q;
  assign out_eject = eject_q;
  assign out_reserve = reserve_q;
  assign out_token = token_q;
  assign out_starve = starve_q;
  assign arrive = arrive_q;
  assign arrive_src = arrive_src_q;

  // the stop never sees its own token or starvation bit come back
  assert property (@(posedge clk) disable iff (!rst_n) ((in_token | in_starve) & self_bit) == '0);

  // a head is never injected toward this stop
  assert property (@(posedge clk) disable iff (!rst_n) !head_valid || (head_target & self_bit) == '0);

  // the token register relies on a one-hot head target
  assert property (@(posedge clk) disable iff (!rst_n) !head_valid || (head_target & (head_target - 1'b1)) == '0);

endmodule
