// Ingress queue of the bridge for one layer and direction
//
// Flits from the mirror wait here until they inject on the ring like a tile's
// flit. The queue is a head register in front of a body of seven flop
// entries, so the ring sees the head flit, its one-hot target and its
// distance straight from flops, and the late inject decision only opens
// clock gates. The queue grants the link one credit for each of its 8 places
// that is neither full nor already granted, only while the link is open, and
// forgets its grants when the link closes.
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
  localparam int SLICE = 40;
  localparam int SLICES = (WIDTH + SLICE - 1) / SLICE;

  logic                  running;
  logic [BODY-1:0]       write_select;
  logic [COUNT_W-1:0]    body_count;
  logic                  body_filled;
  logic                  body_many;
  logic [COUNT_W-1:0]    count;
  logic [COUNT_W-1:0]    granted;
  logic [WIDTH-1:0]      body_flit [BODY];
  logic [NODE_W-1:0]     body_dest [BODY];
  logic [DISTANCE_W-1:0] body_distance [BODY];
  logic [BODY-1:0]       body_clock;
  logic [SLICES:0][BODY-1:0] read_select;
  logic [SLICES:0]       filled;
  logic                  select_clock;
  logic                  filled_toggle;
  logic                  filled_clock;
  logic                  write_clock;
  logic                  head_free;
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

  // local reset
  // Kept apart from the equal registers of the other bridge units, which
  // synthesis would otherwise merge into one flop with one large tree.
  (* keep *) always_ff @(posedge clk) begin
    running <= rst_n;
  end

  // head refill
  // The head takes the oldest body entry, or the arriving flit when the body
  // is empty, whenever it is empty or injecting. The body count is prepared
  // for both cases so that the late take only selects.
  assign head_free = !head_valid || take;
  assign load = head_free && (body_filled || arrive);
  assign push = arrive && (body_filled || !head_free);
  assign count_if_free = body_count + COUNT_W'(arrive && body_filled) - COUNT_W'(body_filled);
  assign count_if_kept = body_count + COUNT_W'(arrive);

  // refill select
  // Every 40 bits of the head, and the fields, have their own copy of the
  // read select and of the body's filled flag, so no select net fans out to
  // the whole flit. Each copy steps from its own state, which also keeps
  // synthesis from merging the copies back into one register. The late take
  // reaches the copies only through their two clock gates, because the
  // copies sit beside their slices, far from the inject decision.
  assign body_filled = filled[SLICES];
  assign body_many = body_count > COUNT_W'(1);
  assign filled_toggle = body_filled ? (head_free && !arrive && !body_many) : (arrive && !head_free);

  clock_gate u_select_gate (
    .clk        (clk),
    .enable     ((head_free && body_filled) || !running),
    .scan_en    (scan_en),
    .gated_clk  (select_clock)
  );

  clock_gate u_filled_gate (
    .clk        (clk),
    .enable     (filled_toggle || !running),
    .scan_en    (scan_en),
    .gated_clk  (filled_clock)
  );

  for (genvar c = 0; c <= SLICES; c++) begin : g_copy
    always_ff @(posedge select_clock) begin
      if (!running) begin
        read_select[c] <= BODY'(1);
      end else begin
        read_select[c] <= {read_select[c][BODY-2:0], read_select[c][BODY-1]};
      end
    end

    always_ff @(posedge filled_clock) begin
      if (!running) begin
        filled[c] <= 1'b0;
      end else begin
        filled[c] <= !filled[c];
      end
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    localparam int LOW = s * SLICE;
    localparam int BITS = (WIDTH - LOW < SLICE) ? WIDTH - LOW : SLICE;

    logic [BITS-1:0] stored;

    always_comb begin
      stored = '0;
      for (int e = 0; e < BODY; e++) begin
        stored = stored | ({BITS{read_select[s][e]}} & body_flit[e][LOW +: BITS]);
      end
    end

    assign next_flit[LOW +: BITS] = filled[s] ? stored : arrive_flit[LOW +: BITS];
  end

  always_comb begin
    next_dest = '0;
    next_distance = '0;
    for (int e = 0; e < BODY; e++) begin
      next_dest = next_dest | ({NODE_W{read_select[SLICES][e]}} & body_dest[e]);
      next_distance = next_distance | ({DISTANCE_W{read_select[SLICES][e]}} & body_distance[e]);
    end
    if (!body_filled) begin
      next_dest = arrive_dest;
      next_distance = hops_to(arrive_dest[STOP_W-1:0]);
    end
  end

  // head register, cleared through its gate in reset
  clock_gate u_head_gate (
    .clk        (clk),
    .enable     (load || !running),
    .scan_en    (scan_en),
    .gated_clk  (head_clock)
  );

  always_ff @(posedge head_clock) begin
    head_flit <= next_flit;
  end

  always_ff @(posedge head_clock) begin
    if (!running) begin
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
  clock_gate u_write_gate (
    .clk        (clk),
    .enable     (push || !running),
    .scan_en    (scan_en),
    .gated_clk  (write_clock)
  );

  always_ff @(posedge write_clock) begin
    if (!running) begin
      write_select <= BODY'(1);
    end else begin
      write_select <= {write_select[BODY-2:0], write_select[BODY-1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!running) begin
      head_valid <= 1'b0;
      body_count <= '0;
    end else begin
      head_valid <= load || !head_free;
      body_count <= head_free ? count_if_free : count_if_kept;
    end
  end

  assign count = body_count + COUNT_W'(head_valid);

  // credit grants
  assign grant = link_open && (count + granted < COUNT_W'(DEPTH));

  always_ff @(posedge clk) begin
    if (!running || !link_open) begin
      granted <= '0;
    end else begin
      granted <= granted + COUNT_W'(grant) - COUNT_W'(arrive && granted != '0);
    end
  end

  // the head fields always describe the head flit
  assert property (@(posedge clk) disable iff (!running) !head_valid || (head_target == one_hot(head_dest[STOP_W-1:0]) && head_distance == hops_to(head_dest[STOP_W-1:0])));

  // the select copies agree
  assert property (@(posedge clk) disable iff (!running) read_select == {(SLICES + 1){read_select[0]}});
  assert property (@(posedge clk) disable iff (!running) filled == {(SLICES + 1){body_filled}} && body_filled == (body_count != '0));

  // the mirror sends only against our grants
  assert property (@(posedge clk) disable iff (!running) !(arrive && count == COUNT_W'(DEPTH)));
  assert property (@(posedge clk) disable iff (!running) !(arrive && granted == '0));

endmodule
