// Ingress queue of the bridge for one layer and direction
//
// Flits from the mirror wait here until they inject on the ring like a tile's
// flit. The queue is a head register in front of a body of seven flop
// entries, so the ring sees the head flit, its one-hot target and its
// distance straight from flops, and the late inject decision only opens the
// head's clock gate. The queue also grants the link credits, one pulse for
// each of its 8 places that is neither full nor already granted, and only
// while the link is open, forgetting its grants when the link closes.
module bridge_ingress
  import majorca_pkg::*;
#(
  parameter int WIDTH = DATA_W,
  parameter bit WESTBOUND = 1'b0,
  parameter int DEPTH = INGRESS_DEPTH,
  localparam int DISTANCE_W = $clog2(TOKEN_REACH + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [STOP_W-1:0]     self_stop,

  // link side
  input  logic                  link_open,
  input  logic                  arrive,
  input  logic [WIDTH-1:0]      arrive_flit,
  input  logic [NODE_W-1:0]     arrive_dest,
  output logic                  grant,

  // ring side
  output logic                  head_valid,
  output logic [WIDTH-1:0]      head_flit,
  output logic [NODE_W-1:0]     head_dest,
  output logic [RING_STOPS-1:0] head_target,
  output logic [DISTANCE_W-1:0] head_distance,
  input  logic                  take
);

  localparam int BODY = DEPTH - 1;
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [BODY-1:0]       write_select;
  logic [BODY-1:0]       read_select;
  logic [COUNT_W-1:0]    body_count;
  logic [COUNT_W-1:0]    count;
  logic [COUNT_W-1:0]    granted;
  logic [WIDTH-1:0]      body_flit [BODY];
  logic [NODE_W-1:0]     body_dest [BODY];
  logic [DISTANCE_W-1:0] body_distance [BODY];
  logic [BODY-1:0]       body_clock;
  logic                  head_free;
  logic                  body_filled;
  logic                  from_body;
  logic                  push;
  logic [COUNT_W-1:0]    count_if_free;
  logic [COUNT_W-1:0]    count_if_kept;
  logic                  load;
  logic                  head_clock;
  logic [WIDTH-1:0]      next_flit;
  logic [NODE_W-1:0]     next_dest;
  logic [DISTANCE_W-1:0] next_distance;

  function automatic logic [RING_STOPS-1:0] one_hot(input logic [STOP_W-1:0] stop);
    one_hot = '0;
    for (int s = 0; s < RING_STOPS; s++) begin
      one_hot[s] = (stop == STOP_W'(s));
    end
  endfunction

  // hops from this stop to the target in the queue's direction
  function automatic logic [DISTANCE_W-1:0] hops_to(input logic [STOP_W-1:0] stop);
    logic [STOP_W-1:0] start;
    logic [STOP_W-1:0] finish;
    start = WESTBOUND ? stop : self_stop;
    finish = WESTBOUND ? self_stop : stop;
    return DISTANCE_W'((finish >= start) ? finish - start : finish + STOP_W'(RING_STOPS) - start);
  endfunction

  // head refill
  // The head takes the oldest body entry, or the arriving flit when the body
  // is empty, whenever it is empty or injecting. The body count is prepared
  // for both cases so that the late take only selects.
  assign body_filled = body_count != '0;
  assign head_free = !head_valid || take;
  assign from_body = head_free && body_filled;
  assign load = head_free && (body_filled || arrive);
  assign push = arrive && (body_filled || !head_free);
  assign count_if_free = body_count + COUNT_W'(arrive && body_filled) - COUNT_W'(body_filled);
  assign count_if_kept = body_count + COUNT_W'(arrive);

  // body read
  // The body is read through a one-hot select, an AND-OR that maps far
  // smaller than a mux on a binary pointer over seven entries.
  always_comb begin
    next_flit = '0;
    next_dest = '0;
    next_distance = '0;
    for (int e = 0; e < BODY; e++) begin
      next_flit = next_flit | ({WIDTH{read_select[e]}} & body_flit[e]);
      next_dest = next_dest | ({NODE_W{read_select[e]}} & body_dest[e]);
      next_distance = next_distance | ({DISTANCE_W{read_select[e]}} & body_distance[e]);
    end
    if (!body_filled) begin
      next_flit = arrive_flit;
      next_dest = arrive_dest;
      next_distance = hops_to(arrive_dest[STOP_W-1:0]);
    end
  end

  // head register, cleared through its gate in reset
  clock_gate u_head_gate (
    .clk        (clk),
    .enable     (load || !rst_n),
    .scan_en    (scan_en),
    .gated_clk  (head_clock)
  );

  always_ff @(posedge head_clock) begin
    head_flit <= next_flit;
  end

  always_ff @(posedge head_clock) begin
    if (!rst_n) begin
      head_dest <= '0;
      head_target <= '0;
      head_distance <= '0;
    end else begin
      head_dest <= next_dest;
      head_target <= one_hot(next_dest[STOP_W-1:0]);
      head_distance <= next_distance;
    end
  end

  // body entries
  // Each entry keeps its distance, worked out on arrival, to keep the
  // arithmetic off the refill path behind the entry select. The entry at the
  // write select is always free, so it takes every arriving flit, even one
  // that goes straight to the head, and the gate waits for no inject decision.
  for (genvar e = 0; e < BODY; e++) begin : g_entry
    logic [WIDTH-1:0]      flit;
    logic [NODE_W-1:0]     dest;
    logic [DISTANCE_W-1:0] distance;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (arrive && write_select[e]),
      .scan_en    (scan_en),
      .gated_clk  (body_clock[e])
    );

    always_ff @(posedge body_clock[e]) begin
      flit <= arrive_flit;
      dest <= arrive_dest;
      distance <= hops_to(arrive_dest[STOP_W-1:0]);
    end

    assign body_flit[e] = flit;
    assign body_dest[e] = dest;
    assign body_distance[e] = distance;
  end

  // pointers and counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      write_select <= BODY'(1);
      read_select <= BODY'(1);
      body_count <= '0;
    end else begin
      head_valid <= load || !head_free;
      if (push) begin
        write_select <= {write_select[BODY-2:0], write_select[BODY-1]};
      end
      if (from_body) begin
        read_select <= {read_select[BODY-2:0], read_select[BODY-1]};
      end
      body_count <= head_free ? count_if_free : count_if_kept;
    end
  end

  assign count = body_count + COUNT_W'(head_valid);

  // credit grants
  assign grant = link_open && (count + granted < COUNT_W'(DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n || !link_open) begin
      granted <= '0;
    end else begin
      granted <= granted + COUNT_W'(grant) - COUNT_W'(arrive && granted != '0);
    end
  end

  // the head fields always describe the head flit
  assert property (@(posedge clk) disable iff (!rst_n) !head_valid || (head_target == one_hot(head_dest[STOP_W-1:0]) && head_distance == hops_to(head_dest[STOP_W-1:0])));

  // the mirror sends only against our grants
  assert property (@(posedge clk) disable iff (!rst_n) !(arrive && count == COUNT_W'(DEPTH)));
  assert property (@(posedge clk) disable iff (!rst_n) !(arrive && granted == '0));

endmodule
