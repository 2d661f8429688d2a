// Bridge stop: the bridge's place on the ring and its link to the mirror
//
// On every lane the bridge passes, injects and ejects like a ring stop, with
// the same datapath, credit tracker and starvation monitor, and its own
// tokens reach 3 hops. Every flit ejected here waits in the egress queue of
// its layer and direction for the link, and every flit from the mirror waits
// in an ingress queue until its head injects. With empty queues a data flit
// leaves the link port 4 cycles after it reaches the bridge's ring input, and
// an address flit 2 cycles after.
module bridge_stop
  import majorca_pkg::*;
(
  // static
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [NODE_W-1:0]       stop_id,

  // ring, west side
  input  logic                    west_eb_data_valid,
  input  logic [DATA_W-1:0]       west_eb_data_flit,
  input  logic [NODE_W-1:0]       west_eb_data_dest,
  input  logic [STOP_W-1:0]       west_eb_data_src,
  input  logic                    west_eb_data_eject,
  output logic [RING_STOPS-1:0]   west_eb_data_token,
  output logic [RING_STOPS-1:0]   west_eb_data_starve,
  input  logic [RING_STOPS-1:0]   west_eb_data_reserve,
  input  logic                    west_eb_addr_valid,
  input  logic [ADDR_W-1:0]       west_eb_addr_flit,
  input  logic [NODE_W-1:0]       west_eb_addr_dest,
  input  logic [STOP_W-1:0]       west_eb_addr_src,
  input  logic                    west_eb_addr_eject,
  output logic [RING_STOPS-1:0]   west_eb_addr_token,
  output logic [RING_STOPS-1:0]   west_eb_addr_starve,
  input  logic [RING_STOPS-1:0]   west_eb_addr_reserve,
  output logic                    west_wb_data_valid,
  output logic [DATA_W-1:0]       west_wb_data_flit,
  output logic [NODE_W-1:0]       west_wb_data_dest,
  output logic [STOP_W-1:0]       west_wb_data_src,
  output logic                    west_wb_data_eject,
  input  logic [RING_STOPS-1:0]   west_wb_data_token,
  input  logic [RING_STOPS-1:0]   west_wb_data_starve,
  output logic [RING_STOPS-1:0]   west_wb_data_reserve,
  output logic                    west_wb_addr_valid,
  output logic [ADDR_W-1:0]       west_wb_addr_flit,
  output logic [NODE_W-1:0]       west_wb_addr_dest,
  output logic [STOP_W-1:0]       west_wb_addr_src,
  output logic                    west_wb_addr_eject,
  input  logic [RING_STOPS-1:0]   west_wb_addr_token,
  input  logic [RING_STOPS-1:0]   west_wb_addr_starve,
  output logic [RING_STOPS-1:0]   west_wb_addr_reserve,

  // ring, east side
  output logic                    east_eb_data_valid,
  output logic [DATA_W-1:0]       east_eb_data_flit,
  output logic [NODE_W-1:0]       east_eb_data_dest,
  output logic [STOP_W-1:0]       east_eb_data_src,
  output logic                    east_eb_data_eject,
  input  logic [RING_STOPS-1:0]   east_eb_data_token,
  input  logic [RING_STOPS-1:0]   east_eb_data_starve,
  output logic [RING_STOPS-1:0]   east_eb_data_reserve,
  output logic                    east_eb_addr_valid,
  output logic [ADDR_W-1:0]       east_eb_addr_flit,
  output logic [NODE_W-1:0]       east_eb_addr_dest,
  output logic [STOP_W-1:0]       east_eb_addr_src,
  output logic                    east_eb_addr_eject,
  input  logic [RING_STOPS-1:0]   east_eb_addr_token,
  input  logic [RING_STOPS-1:0]   east_eb_addr_starve,
  output logic [RING_STOPS-1:0]   east_eb_addr_reserve,
  input  logic                    east_wb_data_valid,
  input  logic [DATA_W-1:0]       east_wb_data_flit,
  input  logic [NODE_W-1:0]       east_wb_data_dest,
  input  logic [STOP_W-1:0]       east_wb_data_src,
  input  logic                    east_wb_data_eject,
  output logic [RING_STOPS-1:0]   east_wb_data_token,
  output logic [RING_STOPS-1:0]   east_wb_data_starve,
  input  logic [RING_STOPS-1:0]   east_wb_data_reserve,
  input  logic                    east_wb_addr_valid,
  input  logic [ADDR_W-1:0]       east_wb_addr_flit,
  input  logic [NODE_W-1:0]       east_wb_addr_dest,
  input  logic [STOP_W-1:0]       east_wb_addr_src,
  input  logic                    east_wb_addr_eject,
  output logic [RING_STOPS-1:0]   east_wb_addr_token,
  output logic [RING_STOPS-1:0]   east_wb_addr_starve,
  input  logic [RING_STOPS-1:0]   east_wb_addr_reserve,

  // link
  output logic                    bridge_data_out_valid,
  output logic [DATA_W-1:0]       bridge_data_out_flit,
  output logic [NODE_W-1:0]       bridge_data_out_dest,
  output logic                    bridge_addr_out_valid,
  output logic [ADDR_W-1:0]       bridge_addr_out_flit,
  output logic [NODE_W-1:0]       bridge_addr_out_dest,
  output logic [3:0]              bridge_credit_out,
  output logic                    bridge_link_up_out,
  input  logic                    bridge_data_in_valid,
  input  logic [DATA_W-1:0]       bridge_data_in_flit,
  input  logic [NODE_W-1:0]       bridge_data_in_dest,
  input  logic                    bridge_addr_in_valid,
  input  logic [ADDR_W-1:0]       bridge_addr_in_flit,
  input  logic [NODE_W-1:0]       bridge_addr_in_dest,
  input  logic [3:0]              bridge_credit_in,
  input  logic                    bridge_link_up_in,

  // registers
  input  logic [THRESHOLD_W-1:0]  data_threshold,
  input  logic [THRESHOLD_W-1:0]  addr_threshold,
  output logic                    link_up_local,
  output logic                    link_up_far
);

  localparam int DISTANCE_W = $clog2(TOKEN_REACH + 1);
  localparam int DATA_COUNT_W = $clog2(BRIDGE_DATA_DEPTH + 1);
  localparam int ADDR_COUNT_W = $clog2(BRIDGE_ADDR_DEPTH + 1);

  // lane resets, index as the lanes below
  logic [3:0]                  lane_running;

  // static lane settings, index 0 eastbound and 1 westbound
  logic                        ring;
  logic [STOP_W-1:0]           self_stop;
  logic [RING_STOPS-1:0]       self_bit;
  logic [1:0][STOP_W-1:0]      next_stop;
  logic [2**STOP_W-1:0]        westbound_to;
  logic [1:0][RING_STOPS-1:0]  next_bit;
  logic [1:0][RING_STOPS-1:0]  bridge_next;
  logic [1:0][RING_STOPS-1:0]  token_keep;
  logic [1:0][RING_STOPS-1:0]  starve_keep;

  // eb data lane
  logic                            eb_data_head_valid;
  logic [DATA_W-1:0]               eb_data_head_flit;
  logic [NODE_W-1:0]               eb_data_head_dest;
  logic [RING_STOPS-1:0]           eb_data_head_target;
  logic                            eb_data_head_eject;
  logic [DISTANCE_W-1:0]           eb_data_head_distance;
  logic                            eb_data_inject;
  logic                            eb_data_token_hit;
  logic                            eb_data_reserve_hit;
  logic                            eb_data_issue;
  logic                            eb_data_starving;
  logic                            eb_data_over_threshold;
  logic [RING_STOPS-1:0]           eb_data_reserve_own;
  logic                            eb_data_budget_left;
  logic                            eb_data_eject;
  logic                            eb_data_arrive;
  logic [STOP_W-1:0]               eb_data_arrive_src;
  logic [DISTANCE_W-1:0]           eb_data_arrive_distance;
  logic [DATA_COUNT_W-1:0]         eb_data_occupancy;
  logic [DATA_COUNT_W-1:0]         eb_data_level;

  // eb addr lane
  logic                            eb_addr_head_valid;
  logic [ADDR_W-1:0]               eb_addr_head_flit;
  logic [NODE_W-1:0]               eb_addr_head_dest;
  logic [RING_STOPS-1:0]           eb_addr_head_target;
  logic                            eb_addr_head_eject;
  logic [DISTANCE_W-1:0]           eb_addr_head_distance;
  logic                            eb_addr_inject;
  logic                            eb_addr_token_hit;
  logic                            eb_addr_reserve_hit;
  logic                            eb_addr_issue;
  logic                            eb_addr_starving;
  logic                            eb_addr_over_threshold;
  logic [RING_STOPS-1:0]           eb_addr_reserve_own;
  logic                            eb_addr_budget_left;
  logic                            eb_addr_eject;
  logic                            eb_addr_arrive;
  logic [STOP_W-1:0]               eb_addr_arrive_src;
  logic [DISTANCE_W-1:0]           eb_addr_arrive_distance;
  logic [ADDR_COUNT_W-1:0]         eb_addr_occupancy;
  logic [ADDR_COUNT_W-1:0]         eb_addr_level;

  // wb data lane
  logic                            wb_data_head_valid;
  logic [DATA_W-1:0]               wb_data_head_flit;
  logic [NODE_W-1:0]               wb_data_head_dest;
  logic [RING_STOPS-1:0]           wb_data_head_target;
  logic                            wb_data_head_eject;
  logic [DISTANCE_W-1:0]           wb_data_head_distance;
  logic                            wb_data_inject;
  logic                            wb_data_token_hit;
  logic                            wb_data_reserve_hit;
  logic                            wb_data_issue;
  logic                            wb_data_starving;
  logic                            wb_data_over_threshold;
  logic [RING_STOPS-1:0]           wb_data_reserve_own;
  logic                            wb_data_budget_left;
  logic                            wb_data_eject;
  logic                            wb_data_arrive;
  logic [STOP_W-1:0]               wb_data_arrive_src;
  logic [DISTANCE_W-1:0]           wb_data_arrive_distance;
  logic [DATA_COUNT_W-1:0]         wb_data_occupancy;
  logic [DATA_COUNT_W-1:0]         wb_data_level;

  // wb addr lane
  logic                            wb_addr_head_valid;
  logic [ADDR_W-1:0]               wb_addr_head_flit;
  logic [NODE_W-1:0]               wb_addr_head_dest;
  logic [RING_STOPS-1:0]           wb_addr_head_target;
  logic                            wb_addr_head_eject;
  logic [DISTANCE_W-1:0]           wb_addr_head_distance;
  logic                            wb_addr_inject;
  logic                            wb_addr_token_hit;
  logic                            wb_addr_reserve_hit;
  logic                            wb_addr_issue;
  logic                            wb_addr_starving;
  logic                            wb_addr_over_threshold;
  logic [RING_STOPS-1:0]           wb_addr_reserve_own;
  logic                            wb_addr_budget_left;
  logic                            wb_addr_eject;
  logic                            wb_addr_arrive;
  logic [STOP_W-1:0]               wb_addr_arrive_src;
  logic [DISTANCE_W-1:0]           wb_addr_arrive_distance;
  logic [ADDR_COUNT_W-1:0]         wb_addr_occupancy;
  logic [ADDR_COUNT_W-1:0]         wb_addr_level;

  // egress heads and ingress inputs on the link side
  logic [1:0]                  data_head_valid;
  logic [1:0][DATA_W-1:0]      data_head_flit;
  logic [1:0][NODE_W-1:0]      data_head_dest;
  logic [1:0]                  data_head_westbound;
  logic [1:0]                  data_take;
  logic [1:0]                  addr_head_valid;
  logic [1:0][ADDR_W-1:0]      addr_head_flit;
  logic [1:0][NODE_W-1:0]      addr_head_dest;
  logic [1:0]                  addr_head_westbound;
  logic [1:0]                  addr_take;
  logic                        link_open;
  logic [3:0]                  ingress_arrive;
  logic [DATA_W-1:0]           ingress_data_flit;
  logic [NODE_W-1:0]           ingress_data_dest;
  logic [ADDR_W-1:0]           ingress_addr_flit;
  logic [NODE_W-1:0]           ingress_addr_dest;
  logic [3:0]                  ingress_grant;

  // hops a flit travels from one stop to another in a direction
  function automatic logic [STOP_W-1:0] hops(input logic [STOP_W-1:0] from, input logic [STOP_W-1:0] to, input logic westbound);
    logic [STOP_W-1:0] start;
    logic [STOP_W-1:0] finish;
    start = westbound ? to : from;
    finish = westbound ? from : to;
    return (finish >= start) ? finish - start : finish + STOP_W'(RING_STOPS) - start;
  endfunction

  // the mirror injects westbound when the target is this stop or more than
  // half the ring to the east
  function automatic logic westbound_from(input logic [STOP_W-1:0] self, input logic [STOP_W-1:0] target);
    logic [STOP_W:0] distance;
    distance = (target >= self) ? {1'b0, target} - {1'b0, self} : {1'b0, target} + (STOP_W + 1)'(RING_STOPS) - {1'b0, self};
    return (distance == '0) || (distance > (STOP_W + 1)'(RING_STOPS / 2));
  endfunction

  function automatic logic [STOP_W-1:0] neighbour(input logic [STOP_W-1:0] stop, input logic westbound);
    if (westbound) begin
      return (stop == '0) ? STOP_W'(RING_STOPS - 1) : stop - 1'b1;
    end
    return (stop == STOP_W'(RING_STOPS - 1)) ? '0 : stop + 1'b1;
  endfunction

  function automatic int bridge_of(input int source);
    return QUADRANT_STOPS * (((source + 1) % RING_STOPS) / QUADRANT_STOPS) + BRIDGE_POSITION;
  endfunction

  function automatic int reach_of(input int target);
    return (target % QUADRANT_STOPS == BRIDGE_POSITION) ? BRIDGE_TOKEN_REACH : TOKEN_REACH;
  endfunction

  // a vector bit from stop t travels on while it is short of its reach
  function automatic logic kept(input logic [STOP_W-1:0] stop, input logic [STOP_W-1:0] source, input logic westbound, input logic [STOP_W-1:0] reach);
    logic [STOP_W-1:0] distance;
    distance = hops(stop, source, westbound);
    return (distance != '0) && (distance < reach);
  endfunction

  // local resets
  // Each lane, queue and the link register the reset once more, so every
  // reset tree starts at its own flop with a whole cycle. The keep attribute
  // stops synthesis from merging these equal registers, and it holds only on
  // a block of its own.
  for (genvar l = 0; l < 4; l++) begin : g_lane_reset
    (* keep *) always_ff @(posedge clk) begin
      lane_running[l] <= rst_n;
    end
  end

  // static lane settings
  // They follow stop_id and are registered again here, so the hop path sees
  // only registered constants.
  always_ff @(posedge clk) begin
    ring <= stop_id[NODE_W-1];
    self_stop <= stop_id[STOP_W-1:0];
    for (int t = 0; t < RING_STOPS; t++) begin
      self_bit[t] <= (stop_id[STOP_W-1:0] == STOP_W'(t));
    end
    for (int t = 0; t < 2**STOP_W; t++) begin
      westbound_to[t] <= westbound_from(stop_id[STOP_W-1:0], STOP_W'(t));
    end
  end

  for (genvar d = 0; d < 2; d++) begin : g_direction
    always_ff @(posedge clk) begin
      next_stop[d] <= neighbour(stop_id[STOP_W-1:0], 1'(d));
      for (int t = 0; t < RING_STOPS; t++) begin
        next_bit[d][t] <= (neighbour(stop_id[STOP_W-1:0], 1'(d)) == STOP_W'(t));
        bridge_next[d][t] <= (neighbour(stop_id[STOP_W-1:0], 1'(d)) == STOP_W'(bridge_of(t)));
        token_keep[d][t] <= kept(stop_id[STOP_W-1:0], STOP_W'(t), 1'(d), STOP_W'(reach_of(t)));
        starve_keep[d][t] <= kept(stop_id[STOP_W-1:0], STOP_W'(t), 1'(d), STOP_W'(STARVE_REACH));
      end
    end
  end

  // eb data lane
  stop_datapath #(
    .WIDTH (DATA_W)
  ) u_eb_data_datapath (
    .clk         (clk),
    .rst_n       (lane_running[0]),
    .scan_en     (scan_en),
    .ring        (ring),
    .self_stop   (self_stop),
    .next_stop   (next_stop[0]),
    .self_bit    (self_bit),
    .bridge_next (bridge_next[0]),
    .token_keep  (token_keep[0]),
    .starve_keep (starve_keep[0]),
    .in_valid    (west_eb_data_valid),
    .in_flit     (west_eb_data_flit),
    .in_dest     (west_eb_data_dest),
    .in_src      (west_eb_data_src),
    .in_eject    (west_eb_data_eject),
    .in_reserve  (west_eb_data_reserve),
    .in_token    (east_eb_data_token),
    .in_starve   (east_eb_data_starve),
    .out_valid   (east_eb_data_valid),
    .out_flit    (east_eb_data_flit),
    .out_dest    (east_eb_data_dest),
    .out_src     (east_eb_data_src),
    .out_eject   (east_eb_data_eject),
    .out_reserve (east_eb_data_reserve),
    .out_token   (west_eb_data_token),
    .out_starve  (west_eb_data_starve),
    .head_valid  (eb_data_head_valid),
    .head_flit   (eb_data_head_flit),
    .head_dest   (eb_data_head_dest),
    .head_target (eb_data_head_target),
    .head_eject  (eb_data_head_eject),
    .inject      (eb_data_inject),
    .token_hit   (eb_data_token_hit),
    .reserve_hit (eb_data_reserve_hit),
    .issue       (eb_data_issue),
    .starving    (eb_data_starving),
    .over_threshold (eb_data_over_threshold),
    .reserve_own (eb_data_reserve_own),
    .budget_left (eb_data_budget_left),
    .eject       (eb_data_eject),
    .arrive      (eb_data_arrive),
    .arrive_src  (eb_data_arrive_src)
  );

  assign eb_data_head_eject = |(eb_data_head_target & next_bit[0]);
  assign eb_data_arrive_distance = DISTANCE_W'(hops(eb_data_arrive_src, self_stop, 1'b0));

  credit_tracker #(
    .DEPTH (BRIDGE_DATA_DEPTH),
    .PACED (1'b0)
  ) u_eb_data_tracker (
    .clk             (clk),
    .rst_n           (lane_running[0]),
    .issue           (eb_data_issue),
    .arrive          (eb_data_arrive),
    .arrive_distance (eb_data_arrive_distance),
    .take            (data_take[0]),
    .occupancy       (eb_data_occupancy)
  );

  starvation_monitor u_eb_data_monitor (
    .clk           (clk),
    .rst_n         (lane_running[0]),
    .threshold     (data_threshold),
    .head_valid    (eb_data_head_valid),
    .head_target   (eb_data_head_target),
    .head_distance (eb_data_head_distance),
    .token_hit     (eb_data_token_hit),
    .reserve_hit   (eb_data_reserve_hit),
    .inject        (eb_data_inject),
    .starving      (eb_data_starving),
    .over_threshold (eb_data_over_threshold),
    .reserve       (eb_data_reserve_own),
    .budget_left   (eb_data_budget_left)
  );

  bridge_egress #(
    .DATA_LAYER (1'b1)
  ) u_eb_data_egress (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .westbound_to   (westbound_to),
    .arrive         (eb_data_eject),
    .arrive_hint    (west_eb_data_valid),
    .arrive_flit    (west_eb_data_flit),
    .arrive_dest    (west_eb_data_dest),
    .head_valid     (data_head_valid[0]),
    .head_flit      (data_head_flit[0]),
    .head_dest      (data_head_dest[0]),
    .head_westbound (data_head_westbound[0]),
    .take           (data_take[0]),
    .level          (eb_data_level)
  );

  bridge_ingress #(
    .WIDTH (DATA_W),
    .WESTBOUND (1'b0)
  ) u_eb_data_ingress (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .self_stop     (self_stop),
    .link_open     (link_open),
    .arrive        (ingress_arrive[0]),
    .arrive_flit   (ingress_data_flit),
    .arrive_dest   (ingress_data_dest),
    .grant         (ingress_grant[0]),
    .head_valid    (eb_data_head_valid),
    .head_flit     (eb_data_head_flit),
    .head_dest     (eb_data_head_dest),
    .head_target   (eb_data_head_target),
    .head_distance (eb_data_head_distance),
    .take          (eb_data_inject)
  );

  // eb addr lane
  stop_datapath #(
    .WIDTH (ADDR_W)
  ) u_eb_addr_datapath (
    .clk         (clk),
    .rst_n       (lane_running[1]),
    .scan_en     (scan_en),
    .ring        (ring),
    .self_stop   (self_stop),
    .next_stop   (next_stop[0]),
    .self_bit    (self_bit),
    .bridge_next (bridge_next[0]),
    .token_keep  (token_keep[0]),
    .starve_keep (starve_keep[0]),
    .in_valid    (west_eb_addr_valid),
    .in_flit     (west_eb_addr_flit),
    .in_dest     (west_eb_addr_dest),
    .in_src      (west_eb_addr_src),
    .in_eject    (west_eb_addr_eject),
    .in_reserve  (west_eb_addr_reserve),
    .in_token    (east_eb_addr_token),
    .in_starve   (east_eb_addr_starve),
    .out_valid   (east_eb_addr_valid),
    .out_flit    (east_eb_addr_flit),
    .out_dest    (east_eb_addr_dest),
    .out_src     (east_eb_addr_src),
    .out_eject   (east_eb_addr_eject),
    .out_reserve (east_eb_addr_reserve),
    .out_token   (west_eb_addr_token),
    .out_starve  (west_eb_addr_starve),
    .head_valid  (eb_addr_head_valid),
    .head_flit   (eb_addr_head_flit),
    .head_dest   (eb_addr_head_dest),
    .head_target (eb_addr_head_target),
    .head_eject  (eb_addr_head_eject),
    .inject      (eb_addr_inject),
    .token_hit   (eb_addr_token_hit),
    .reserve_hit (eb_addr_reserve_hit),
    .issue       (eb_addr_issue),
    .starving    (eb_addr_starving),
    .over_threshold (eb_addr_over_threshold),
    .reserve_own (eb_addr_reserve_own),
    .budget_left (eb_addr_budget_left),
    .eject       (eb_addr_eject),
    .arrive      (eb_addr_arrive),
    .arrive_src  (eb_addr_arrive_src)
  );

  assign eb_addr_head_eject = |(eb_addr_head_target & next_bit[0]);
  assign eb_addr_arrive_distance = DISTANCE_W'(hops(eb_addr_arrive_src, self_stop, 1'b0));

  credit_tracker #(
    .DEPTH (BRIDGE_ADDR_DEPTH),
    .PACED (1'b1)
  ) u_eb_addr_tracker (
    .clk             (clk),
    .rst_n           (lane_running[1]),
    .issue           (eb_addr_issue),
    .arrive          (eb_addr_arrive),
    .arrive_distance (eb_addr_arrive_distance),
    .take            (addr_take[0]),
    .occupancy       (eb_addr_occupancy)
  );

  starvation_monitor u_eb_addr_monitor (
    .clk           (clk),
    .rst_n         (lane_running[1]),
    .threshold     (addr_threshold),
    .head_valid    (eb_addr_head_valid),
    .head_target   (eb_addr_head_target),
    .head_distance (eb_addr_head_distance),
    .token_hit     (eb_addr_token_hit),
    .reserve_hit   (eb_addr_reserve_hit),
    .inject        (eb_addr_inject),
    .starving      (eb_addr_starving),
    .over_threshold (eb_addr_over_threshold),
    .reserve       (eb_addr_reserve_own),
    .budget_left   (eb_addr_budget_left)
  );

  bridge_egress #(
    .DATA_LAYER (1'b0)
  ) u_eb_addr_egress (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .westbound_to   (westbound_to),
    .arrive         (eb_addr_eject),
    .arrive_hint    (west_eb_addr_valid),
    .arrive_flit    (west_eb_addr_flit),
    .arrive_dest    (west_eb_addr_dest),
    .head_valid     (addr_head_valid[0]),
    .head_flit      (addr_head_flit[0]),
    .head_dest      (addr_head_dest[0]),
    .head_westbound (addr_head_westbound[0]),
    .take           (addr_take[0]),
    .level          (eb_addr_level)
  );

  bridge_ingress #(
    .WIDTH (ADDR_W),
    .WESTBOUND (1'b0)
  ) u_eb_addr_ingress (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .self_stop     (self_stop),
    .link_open     (link_open),
    .arrive        (ingress_arrive[2]),
    .arrive_flit   (ingress_addr_flit),
    .arrive_dest   (ingress_addr_dest),
    .grant         (ingress_grant[2]),
    .head_valid    (eb_addr_head_valid),
    .head_flit     (eb_addr_head_flit),
    .head_dest     (eb_addr_head_dest),
    .head_target   (eb_addr_head_target),
    .head_distance (eb_addr_head_distance),
    .take          (eb_addr_inject)
  );

  // wb data lane
  stop_datapath #(
    .WIDTH (DATA_W)
  ) u_wb_data_datapath (
    .clk         (clk),
    .rst_n       (lane_running[2]),
    .scan_en     (scan_en),
    .ring        (ring),
    .self_stop   (self_stop),
    .next_stop   (next_stop[1]),
    .self_bit    (self_bit),
    .bridge_next (bridge_next[1]),
    .token_keep  (token_keep[1]),
    .starve_keep (starve_keep[1]),
    .in_valid    (east_wb_data_valid),
    .in_flit     (east_wb_data_flit),
    .in_dest     (east_wb_data_dest),
    .in_src      (east_wb_data_src),
    .in_eject    (east_wb_data_eject),
    .in_reserve  (east_wb_data_reserve),
    .in_token    (west_wb_data_token),
    .in_starve   (west_wb_data_starve),
    .out_valid   (west_wb_data_valid),
    .out_flit    (west_wb_data_flit),
    .out_dest    (west_wb_data_dest),
    .out_src     (west_wb_data_src),
    .out_eject   (west_wb_data_eject),
    .out_reserve (west_wb_data_reserve),
    .out_token   (east_wb_data_token),
    .out_starve  (east_wb_data_starve),
    .head_valid  (wb_data_head_valid),
    .head_flit   (wb_data_head_flit),
    .head_dest   (wb_data_head_dest),
    .head_target (wb_data_head_target),
    .head_eject  (wb_data_head_eject),
    .inject      (wb_data_inject),
    .token_hit   (wb_data_token_hit),
    .reserve_hit (wb_data_reserve_hit),
    .issue       (wb_data_issue),
    .starving    (wb_data_starving),
    .over_threshold (wb_data_over_threshold),
    .reserve_own (wb_data_reserve_own),
    .budget_left (wb_data_budget_left),
    .eject       (wb_data_eject),
    .arrive      (wb_data_arrive),
    .arrive_src  (wb_data_arrive_src)
  );

  assign wb_data_head_eject = |(wb_data_head_target & next_bit[1]);
  assign wb_data_arrive_distance = DISTANCE_W'(hops(wb_data_arrive_src, self_stop, 1'b1));

  credit_tracker #(
    .DEPTH (BRIDGE_DATA_DEPTH),
    .PACED (1'b0)
  ) u_wb_data_tracker (
    .clk             (clk),
    .rst_n           (lane_running[2]),
    .issue           (wb_data_issue),
    .arrive          (wb_data_arrive),
    .arrive_distance (wb_data_arrive_distance),
    .take            (data_take[1]),
    .occupancy       (wb_data_occupancy)
  );

  starvation_monitor u_wb_data_monitor (
    .clk           (clk),
    .rst_n         (lane_running[2]),
    .threshold     (data_threshold),
    .head_valid    (wb_data_head_valid),
    .head_target   (wb_data_head_target),
    .head_distance (wb_data_head_distance),
    .token_hit     (wb_data_token_hit),
    .reserve_hit   (wb_data_reserve_hit),
    .inject        (wb_data_inject),
    .starving      (wb_data_starving),
    .over_threshold (wb_data_over_threshold),
    .reserve       (wb_data_reserve_own),
    .budget_left   (wb_data_budget_left)
  );

  bridge_egress #(
    .DATA_LAYER (1'b1)
  ) u_wb_data_egress (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .westbound_to   (westbound_to),
    .arrive         (wb_data_eject),
    .arrive_hint    (east_wb_data_valid),
    .arrive_flit    (east_wb_data_flit),
    .arrive_dest    (east_wb_data_dest),
    .head_valid     (data_head_valid[1]),
    .head_flit      (data_head_flit[1]),
    .head_dest      (data_head_dest[1]),
    .head_westbound (data_head_westbound[1]),
    .take           (data_take[1]),
    .level          (wb_data_level)
  );

  bridge_ingress #(
    .WIDTH (DATA_W),
    .WESTBOUND (1'b1)
  ) u_wb_data_ingress (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .self_stop     (self_stop),
    .link_open     (link_open),
    .arrive        (ingress_arrive[1]),
    .arrive_flit   (ingress_data_flit),
    .arrive_dest   (ingress_data_dest),
    .grant         (ingress_grant[1]),
    .head_valid    (wb_data_head_valid),
    .head_flit     (wb_data_head_flit),
    .head_dest     (wb_data_head_dest),
    .head_target   (wb_data_head_target),
    .head_distance (wb_data_head_distance),
    .take          (wb_data_inject)
  );

  // wb addr lane
  stop_datapath #(
    .WIDTH (ADDR_W)
  ) u_wb_addr_datapath (
    .clk         (clk),
    .rst_n       (lane_running[3]),
    .scan_en     (scan_en),
    .ring        (ring),
    .self_stop   (self_stop),
    .next_stop   (next_stop[1]),
    .self_bit    (self_bit),
    .bridge_next (bridge_next[1]),
    .token_keep  (token_keep[1]),
    .starve_keep (starve_keep[1]),
    .in_valid    (east_wb_addr_valid),
    .in_flit     (east_wb_addr_flit),
    .in_dest     (east_wb_addr_dest),
    .in_src      (east_wb_addr_src),
    .in_eject    (east_wb_addr_eject),
    .in_reserve  (east_wb_addr_reserve),
    .in_token    (west_wb_addr_token),
    .in_starve   (west_wb_addr_starve),
    .out_valid   (west_wb_addr_valid),
    .out_flit    (west_wb_addr_flit),
    .out_dest    (west_wb_addr_dest),
    .out_src     (west_wb_addr_src),
    .out_eject   (west_wb_addr_eject),
    .out_reserve (west_wb_addr_reserve),
    .out_token   (east_wb_addr_token),
    .out_starve  (east_wb_addr_starve),
    .head_valid  (wb_addr_head_valid),
    .head_flit   (wb_addr_head_flit),
    .head_dest   (wb_addr_head_dest),
    .head_target (wb_addr_head_target),
    .head_eject  (wb_addr_head_eject),
    .inject      (wb_addr_inject),
    .token_hit   (wb_addr_token_hit),
    .reserve_hit (wb_addr_reserve_hit),
    .issue       (wb_addr_issue),
    .starving    (wb_addr_starving),
    .over_threshold (wb_addr_over_threshold),
    .reserve_own (wb_addr_reserve_own),
    .budget_left (wb_addr_budget_left),
    .eject       (wb_addr_eject),
    .arrive      (wb_addr_arrive),
    .arrive_src  (wb_addr_arrive_src)
  );

  assign wb_addr_head_eject = |(wb_addr_head_target & next_bit[1]);
  assign wb_addr_arrive_distance = DISTANCE_W'(hops(wb_addr_arrive_src, self_stop, 1'b1));

  credit_tracker #(
    .DEPTH (BRIDGE_ADDR_DEPTH),
    .PACED (1'b1)
  ) u_wb_addr_tracker (
    .clk             (clk),
    .rst_n           (lane_running[3]),
    .issue           (wb_addr_issue),
    .arrive          (wb_addr_arrive),
    .arrive_distance (wb_addr_arrive_distance),
    .take            (addr_take[1]),
    .occupancy       (wb_addr_occupancy)
  );

  starvation_monitor u_wb_addr_monitor (
    .clk           (clk),
    .rst_n         (lane_running[3]),
    .threshold     (addr_threshold),
    .head_valid    (wb_addr_head_valid),
    .head_target   (wb_addr_head_target),
    .head_distance (wb_addr_head_distance),
    .token_hit     (wb_addr_token_hit),
    .reserve_hit   (wb_addr_reserve_hit),
    .inject        (wb_addr_inject),
    .starving      (wb_addr_starving),
    .over_threshold (wb_addr_over_threshold),
    .reserve       (wb_addr_reserve_own),
    .budget_left   (wb_addr_budget_left)
  );

  bridge_egress #(
    .DATA_LAYER (1'b0)
  ) u_wb_addr_egress (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .westbound_to   (westbound_to),
    .arrive         (wb_addr_eject),
    .arrive_hint    (east_wb_addr_valid),
    .arrive_flit    (east_wb_addr_flit),
    .arrive_dest    (east_wb_addr_dest),
    .head_valid     (addr_head_valid[1]),
    .head_flit      (addr_head_flit[1]),
    .head_dest      (addr_head_dest[1]),
    .head_westbound (addr_head_westbound[1]),
    .take           (addr_take[1]),
    .level          (wb_addr_level)
  );

  bridge_ingress #(
    .WIDTH (ADDR_W),
    .WESTBOUND (1'b1)
  ) u_wb_addr_ingress (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .self_stop     (self_stop),
    .link_open     (link_open),
    .arrive        (ingress_arrive[3]),
    .arrive_flit   (ingress_addr_flit),
    .arrive_dest   (ingress_addr_dest),
    .grant         (ingress_grant[3]),
    .head_valid    (wb_addr_head_valid),
    .head_flit     (wb_addr_head_flit),
    .head_dest     (wb_addr_head_dest),
    .head_target   (wb_addr_head_target),
    .head_distance (wb_addr_head_distance),
    .take          (wb_addr_inject)
  );

  // link
  bridge_link u_link (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .westbound_to          (westbound_to),
    .bridge_data_out_valid (bridge_data_out_valid),
    .bridge_data_out_flit  (bridge_data_out_flit),
    .bridge_data_out_dest  (bridge_data_out_dest),
    .bridge_addr_out_valid (bridge_addr_out_valid),
    .bridge_addr_out_flit  (bridge_addr_out_flit),
    .bridge_addr_out_dest  (bridge_addr_out_dest),
    .bridge_credit_out     (bridge_credit_out),
    .bridge_link_up_out    (bridge_link_up_out),
    .bridge_data_in_valid  (bridge_data_in_valid),
    .bridge_data_in_flit   (bridge_data_in_flit),
    .bridge_data_in_dest   (bridge_data_in_dest),
    .bridge_addr_in_valid  (bridge_addr_in_valid),
    .bridge_addr_in_flit   (bridge_addr_in_flit),
    .bridge_addr_in_dest   (bridge_addr_in_dest),
    .bridge_credit_in      (bridge_credit_in),
    .bridge_link_up_in     (bridge_link_up_in),
    .data_head_valid       (data_head_valid),
    .data_head_flit        (data_head_flit),
    .data_head_dest        (data_head_dest),
    .data_head_westbound   (data_head_westbound),
    .data_take             (data_take),
    .addr_head_valid       (addr_head_valid),
    .addr_head_flit        (addr_head_flit),
    .addr_head_dest        (addr_head_dest),
    .addr_head_westbound   (addr_head_westbound),
    .addr_take             (addr_take),
    .link_open             (link_open),
    .ingress_arrive        (ingress_arrive),
    .ingress_data_flit     (ingress_data_flit),
    .ingress_data_dest     (ingress_data_dest),
    .ingress_addr_flit     (ingress_addr_flit),
    .ingress_addr_dest     (ingress_addr_dest),
    .ingress_grant         (ingress_grant),
    .link_up_local         (link_up_local),
    .link_up_far           (link_up_far)
  );

  // every flit held in an egress queue is counted by its tracker
  assert property (@(posedge clk) disable iff (!lane_running[0]) eb_data_occupancy + DATA_COUNT_W'(eb_data_arrive) == eb_data_level);
  assert property (@(posedge clk) disable iff (!lane_running[1]) eb_addr_occupancy + ADDR_COUNT_W'(eb_addr_arrive) == eb_addr_level);
  assert property (@(posedge clk) disable iff (!lane_running[2]) wb_data_occupancy + DATA_COUNT_W'(wb_data_arrive) == wb_data_level);
  assert property (@(posedge clk) disable iff (!lane_running[3]) wb_addr_occupancy + ADDR_COUNT_W'(wb_addr_arrive) == wb_addr_level);

endmodule
