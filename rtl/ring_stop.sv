// Ring-stop partition with the four lanes of the ring datapath, the tile's
// three requesters and their injection queues, the ejection buffers, a
// credit tracker and a starvation monitor per lane, and the register slice.
// Everything that depends on the stop number (reach masks, neighbour numbers,
// directions, the bridge of each source) is derived from stop_id into
// registers, so the hop path sees only registered constants. Arrays indexed
// by direction use [0] for eastbound and [1] for westbound.
module ring_stop
  import majorca_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [NODE_W-1:0]       stop_id,

  // test
  input  logic                    scan_en,
  input  logic [STOP_CHAINS-1:0]  scan_in,
  output logic [STOP_CHAINS-1:0]  scan_out,

  // registers
  input  logic                    reg_req,
  input  logic                    reg_write,
  input  logic [REG_OFFSET_W-1:0] reg_addr,
  input  logic [REG_DATA_W-1:0]   reg_wdata,
  output logic                    reg_ack,
  output logic [REG_DATA_W-1:0]   reg_rdata,

  // tile requesters
  input  logic                    tile_read_req_valid,
  output logic                    tile_read_req_ready,
  input  logic [NODE_W-1:0]       tile_read_req_dest,
  input  logic [ADDR_W-1:0]       tile_read_req_flit,
  input  logic                    tile_write_req_valid,
  output logic                    tile_write_req_ready,
  input  logic [NODE_W-1:0]       tile_write_req_dest,
  input  logic [DATA_W-1:0]       tile_write_req_flit,
  input  logic                    tile_read_rsp_valid,
  output logic                    tile_read_rsp_ready,
  input  logic [NODE_W-1:0]       tile_read_rsp_dest,
  input  logic [DATA_W-1:0]       tile_read_rsp_flit,

  // tile ejection
  output logic                    tile_addr_eject_valid,
  input  logic                    tile_addr_eject_ready,
  output logic [ADDR_W-1:0]       tile_addr_eject_flit,
  output logic                    tile_data_eject_valid,
  input  logic                    tile_data_eject_ready,
  output logic [DATA_W-1:0]       tile_data_eject_flit,

  // west edge, eastbound lanes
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

  // west edge, westbound lanes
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

  // east edge, eastbound lanes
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

  // east edge, westbound lanes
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
  input  logic [RING_STOPS-1:0]   east_wb_addr_reserve
);

  localparam int DISTANCE_W = $clog2(TOKEN_REACH + 1);
  localparam int REQUESTERS = 3;
  localparam int READ_REQ = 0;
  localparam int WRITE_REQ = 1;
  localparam int READ_RSP = 2;

  // eastbound hops from one stop to another
  function automatic logic [STOP_W-1:0] hops(input logic [STOP_W-1:0] from, input logic [STOP_W-1:0] to);
    return (to >= from) ? to - from : to + STOP_W'(RING_STOPS) - from;
  endfunction

  // bridge nearest to a source stop
  function automatic int bridge_of(input int source);
    return QUADRANT_STOPS * (((source + 1) % RING_STOPS) / QUADRANT_STOPS) + BRIDGE_POSITION;
  endfunction

  // token reach of a target stop
  function automatic int reach_of(input int target);
    return (target % QUADRANT_STOPS == BRIDGE_POSITION) ? BRIDGE_TOKEN_REACH : TOKEN_REACH;
  endfunction

  // direction from one stop to another, westbound for more than 12 hops east
  function automatic logic westbound_from(input int from, input int to);
    int distance;
    distance = (to + RING_STOPS - from) % RING_STOPS;
    return distance == 0 || distance > RING_STOPS / 2;
  endfunction

  function automatic logic bridge_stop(input logic [STOP_W-1:0] stop);
    logic found;
    found = 1'b0;
    for (int q = 0; q < RING_STOPS / QUADRANT_STOPS; q++) begin
      found = found | (stop == STOP_W'(QUADRANT_STOPS * q + BRIDGE_POSITION));
    end
    return found;
  endfunction

  // ------------------------------------------------------------------
  // Static values from the stop number
  // ------------------------------------------------------------------

  logic [STOP_W-1:0]     stop_number;
  logic [NODE_W-1:0]     id_q;
  logic                  ring;
  logic [STOP_W-1:0]     self_stop;
  logic [RING_STOPS-1:0] self_bit;
  logic [STOP_W-1:0]     bridge_self;
  logic [RING_STOPS-1:0] westbound_to;
  logic                  bridge_westbound;
  logic [DISTANCE_W-1:0] hops_from [2][RING_STOPS];
  logic [STOP_W-1:0]     next_stop [2];
  logic [RING_STOPS-1:0] bridge_next [2];
  logic [RING_STOPS-1:0] token_keep [2];
  logic [RING_STOPS-1:0] starve_keep [2];

  assign stop_number = stop_id[STOP_W-1:0];

  // A vector bit t is dropped by the stop at its reach upstream of t, which
  // lies west of t for eastbound lanes and east of t for westbound lanes.
  // These registers follow stop_id every cycle and need no reset, because
  // the top holds stop_id steady from the straps through any reset.
  always_ff @(posedge clk) begin
    id_q <= stop_id;
    next_stop[0] <= (stop_number == STOP_W'(RING_STOPS - 1)) ? '0 : stop_number + 1'b1;
    next_stop[1] <= (stop_number == '0) ? STOP_W'(RING_STOPS - 1) : stop_number - 1'b1;
    bridge_self <= '0;
    for (int t = 0; t < RING_STOPS; t++) begin
      if (stop_number == STOP_W'(t)) begin
        bridge_self <= STOP_W'(bridge_of(t));
      end
      self_bit[t] <= stop_number == STOP_W'(t);
      token_keep[0][t] <= stop_number != STOP_W'(t) && stop_number != STOP_W'((t + RING_STOPS - reach_of(t)) % RING_STOPS);
      token_keep[1][t] <= stop_number != STOP_W'(t) && stop_number != STOP_W'((t + reach_of(t)) % RING_STOPS);
      starve_keep[0][t] <= stop_number != STOP_W'(t) && stop_number != STOP_W'((t + RING_STOPS - STARVE_REACH) % RING_STOPS);
      starve_keep[1][t] <= stop_number != STOP_W'(t) && stop_number != STOP_W'((t + STARVE_REACH) % RING_STOPS);
      bridge_next[0][t] <= stop_number == STOP_W'((bridge_of(t) + RING_STOPS - 1) % RING_STOPS);
      bridge_next[1][t] <= stop_number == STOP_W'((bridge_of(t) + 1) % RING_STOPS);
    end
  end

  assign ring = id_q[NODE_W-1];
  assign self_stop = id_q[STOP_W-1:0];

  // The direction table is made from id_q, one cycle behind the others, to
  // keep its decode off the stop_id input paths.
  // The hop-distance tables give the distance of an arrival from its source
  // stop: entry u of table 0 is the eastbound distance from u to this stop,
  // entry u of table 1 the westbound distance. They replace a subtraction on
  // the ring-input paths (run rs-11 in the run records: -22.3 ps from
  // west_eb_data_src through the subtraction to arrive_hops).
  always_ff @(posedge clk) begin
    bridge_westbound <= 1'b0;
    westbound_to <= '0;
    for (int u = 0; u < RING_STOPS; u++) begin
      hops_from[0][u] <= '0;
      hops_from[1][u] <= '0;
    end
    for (int t = 0; t < RING_STOPS; t++) begin
      if (self_stop == STOP_W'(t)) begin
        bridge_westbound <= westbound_from(t, bridge_of(t));
        for (int u = 0; u < RING_STOPS; u++) begin
          westbound_to[u] <= westbound_from(t, u);
          hops_from[0][u] <= DISTANCE_W'(hops(STOP_W'(u), STOP_W'(t)));
          hops_from[1][u] <= DISTANCE_W'(hops(STOP_W'(t), STOP_W'(u)));
        end
      end
    end
  end

  // distance of an arrival from its source, by the tables above; a source
  // outside the ring's stop numbers comes only with an empty slot
  // The lookup is an AND-OR over the decoded source. Written as a priority
  // loop it became a 13-level chain on the ring-input path (run rs-17 in the
  // run records: -30.4 ps from east_wb_data_src into arrive_hops).
  function automatic logic [DISTANCE_W-1:0] arrival_hops(input int dir, input logic [STOP_W-1:0] source);
    logic [DISTANCE_W-1:0] distance;
    distance = '0;
    for (int u = 0; u < RING_STOPS; u++) begin
      distance |= {DISTANCE_W{source == STOP_W'(u)}} & hops_from[dir][u];
    end
    return distance;
  endfunction

  // Local reset
  // The partition's logic is reset from this register, not from the port, so
  // that the reset's fanout tree has a whole cycle and no port path starts at
  // rst_n. Readies are held low by the same register while the logic is in
  // reset.
  logic running;

  always_ff @(posedge clk) begin
    running <= rst_n;
  end

  // ------------------------------------------------------------------
  // Register slice
  // ------------------------------------------------------------------

  logic                   ack_q;
  logic [REG_DATA_W-1:0]  rdata_q;
  logic                   req_q;
  logic                   write_q;
  logic [REG_OFFSET_W-1:0] addr_q;
  logic [THRESHOLD_W-1:0] wdata_q;
  logic                   busy;
  logic                   access;
  logic [REG_DATA_W-1:0]  read_value;
  logic [THRESHOLD_W-1:0] data_threshold;
  logic [THRESHOLD_W-1:0] addr_threshold;
  logic [THRESHOLD_W-1:0] threshold_write;
  logic [REQUESTERS-1:0]  error_q;
  logic [REQUESTERS-1:0]  error_set;
  logic [REQUESTERS-1:0]  error_clear;

  // request register
  // The request is registered once before any decode, because reg_addr
  // arrives late from the register bus. The ack therefore comes two cycles
  // after the request. The requester still holds reg_req for a cycle after
  // the ack, so the slice stays busy until req_q has dropped.
  always_ff @(posedge clk) begin
    if (!running) begin
      req_q <= 1'b0;
    end else begin
      req_q <= reg_req;
    end
    write_q <= reg_write;
    addr_q <= reg_addr;
    wdata_q <= reg_wdata[THRESHOLD_W-1:0];
  end

  assign access = req_q & ~busy;

  always_ff @(posedge clk) begin
    if (!running) begin
      busy <= 1'b0;
    end else begin
      busy <= access | (busy & req_q);
    end
  end

  always_comb begin
    read_value = '0;
    case (addr_q)
      REG_OFFSET_W'(0): read_value = REG_DATA_W'(id_q);
      REG_OFFSET_W'(1): read_value = REG_DATA_W'(error_q);
      REG_OFFSET_W'(2): read_value = REG_DATA_W'(data_threshold);
      REG_OFFSET_W'(3): read_value = REG_DATA_W'(addr_threshold);
      default: read_value = '0;
    endcase
  end

  // a write below the floor stores the floor
  assign threshold_write = (wdata_q < THRESHOLD_W'(THRESHOLD_FLOOR)) ? THRESHOLD_W'(THRESHOLD_FLOOR) : wdata_q;

  always_ff @(posedge clk) begin
    if (!running) begin
      ack_q <= 1'b0;
      rdata_q <= '0;
      data_threshold <= THRESHOLD_W'(THRESHOLD_RESET);
      addr_threshold <= THRESHOLD_W'(THRESHOLD_RESET);
    end else begin
      ack_q <= access;
      if (access) begin
        rdata_q <= write_q ? '0 : read_value;
      end
      if (access && write_q && addr_q == REG_OFFSET_W'(2)) begin
        data_threshold <= threshold_write;
      end
      if (access && write_q && addr_q == REG_OFFSET_W'(3)) begin
        addr_threshold <= threshold_write;
      end
    end
  end

  // A new error in the cycle of a clearing write stays set, so no event is
  // lost between a read and its clear.
  assign error_clear = {REQUESTERS{access && write_q && addr_q == REG_OFFSET_W'(1)}} & wdata_q[REQUESTERS-1:0];

  always_ff @(posedge clk) begin
    if (!running) begin
      error_q <= '0;
    end else begin
      error_q <= (error_q & ~error_clear) | error_set;
    end
  end

  assign reg_ack = ack_q;
  assign reg_rdata = rdata_q;

  // ------------------------------------------------------------------
  // Tile input registers and direction choice
  // ------------------------------------------------------------------

  logic [REQUESTERS-1:0]  tile_valid;
  logic [REQUESTERS-1:0]  tile_ready;
  logic [NODE_W-1:0]      tile_dest [REQUESTERS];
  logic [REQUESTERS-1:0]  held;
  logic [REQUESTERS-1:0]  illegal;
  logic [REQUESTERS-1:0]  westbound;
  logic [NODE_W-1:0]      held_dest [REQUESTERS];
  logic [REQUESTERS-1:0]  move;
  logic [REQUESTERS-1:0]  room_ahead;
  logic [REQUESTERS-1:0]  push [2];
  logic [REQUESTERS-1:0]  queue_room [2];
  logic [31:0]            westbound_by_stop;
  logic [RING_STOPS-1:0]  push_target [REQUESTERS];
  logic [DISTANCE_W-1:0]  push_distance [REQUESTERS];
  logic [REQUESTERS-1:0]  push_eject;

  logic [ADDR_W-1:0]      read_req_flit;
  logic [DATA_W-1:0]      write_req_flit;
  logic [DATA_W-1:0]      read_rsp_flit;
  logic [REQUESTERS-1:0]  input_clk;


  assign tile_valid = {tile_read_rsp_valid, tile_write_req_valid, tile_read_req_valid};
  assign tile_dest[READ_REQ] = tile_read_req_dest;
  assign tile_dest[WRITE_REQ] = tile_write_req_dest;
  assign tile_dest[READ_RSP] = tile_read_rsp_dest;

  // stop numbers 24 to 31 are illegal, so their direction is never used
  assign westbound_by_stop = {{(32 - RING_STOPS){1'b0}}, westbound_to};

  for (genvar r = 0; r < REQUESTERS; r++) begin : g_requester
    logic [STOP_W-1:0] held_target;
    logic [STOP_W-1:0] held_hops;
    logic [NODE_W-1:0] dest_q;
    logic              illegal_q;
    logic              westbound_q;

    always_ff @(posedge clk) begin
      if (!running) begin
        held[r] <= 1'b0;
      end else if (tile_ready[r]) begin
        held[r] <= tile_valid[r];
      end
    end

    always_ff @(posedge input_clk[r]) begin
      dest_q <= tile_dest[r];
      illegal_q <= tile_dest[r][STOP_W-1:0] >= STOP_W'(RING_STOPS) || tile_dest[r] == id_q || bridge_stop(tile_dest[r][STOP_W-1:0]);
      westbound_q <= (tile_dest[r][NODE_W-1] == ring) ? westbound_by_stop[tile_dest[r][STOP_W-1:0]] : bridge_westbound;
    end

    // The direction is registered with the flit because ready depends on
    // it. It is looked up in a table made from stop_id, so the tile inputs
    // see a select and no arithmetic.
    assign held_dest[r] = dest_q;
    assign illegal[r] = illegal_q;
    assign westbound[r] = westbound_q;

    clock_gate u_input_gate (
      .clk       (clk),
      .enable    (tile_valid[r] & tile_ready[r]),
      .scan_en   (scan_en),
      .gated_clk (input_clk[r])
    );

    assign room_ahead[r] = westbound[r] ? queue_room[1][r] : queue_room[0][r];
    assign move[r] = held[r] & (illegal[r] | room_ahead[r]);
    assign tile_ready[r] = running & (~held[r] | move[r]);
    assign push[0][r] = move[r] & ~illegal[r] & ~westbound[r];
    assign push[1][r] = move[r] & ~illegal[r] & westbound[r];
    assign error_set[r] = move[r] & illegal[r];

    // head fields for the queue entry
    assign held_target = (held_dest[r][NODE_W-1] == ring) ? held_dest[r][STOP_W-1:0] : bridge_self;
    assign held_hops = hops(self_stop, held_target);
    assign push_target[r] = RING_STOPS'(1) << held_target;
    assign push_distance[r] = DISTANCE_W'(westbound[r] ? STOP_W'(RING_STOPS) - held_hops : held_hops);
    assign push_eject[r] = push_distance[r] == DISTANCE_W'(1);
  end

  always_ff @(posedge input_clk[READ_REQ]) begin
    read_req_flit <= tile_read_req_flit;
  end

  always_ff @(posedge input_clk[WRITE_REQ]) begin
    write_req_flit <= tile_write_req_flit;
  end

  always_ff @(posedge input_clk[READ_RSP]) begin
    read_rsp_flit <= tile_read_rsp_flit;
  end

  assign tile_read_req_ready = tile_ready[READ_REQ];
  assign tile_write_req_ready = tile_ready[WRITE_REQ];
  assign tile_read_rsp_ready = tile_ready[READ_RSP];

  // ------------------------------------------------------------------
  // Lanes, one loop per layer
  // ------------------------------------------------------------------

  logic [1:0]            data_eject;
  logic [DATA_W-1:0]     data_in_flit [2];
  logic [1:0]            data_take;
  logic [1:0]            addr_eject;
  logic [ADDR_W-1:0]     addr_in_flit [2];
  logic [1:0]            addr_take;

  // data lane ports by direction
  logic [1:0]            data_in_valid;
  logic [NODE_W-1:0]     data_in_dest [2];
  logic [STOP_W-1:0]     data_in_src [2];
  logic [1:0]            data_in_eject;
  logic [RING_STOPS-1:0] data_in_reserve [2];
  logic [RING_STOPS-1:0] data_in_token [2];
  logic [RING_STOPS-1:0] data_in_starve [2];
  logic [1:0]            data_out_valid;
  logic [DATA_W-1:0]     data_out_flit [2];
  logic [NODE_W-1:0]     data_out_dest [2];
  logic [STOP_W-1:0]     data_out_src [2];
  logic [1:0]            data_out_eject;
  logic [RING_STOPS-1:0] data_out_reserve [2];
  logic [RING_STOPS-1:0] data_out_token [2];
  logic [RING_STOPS-1:0] data_out_starve [2];

  // address lane ports by direction
  logic [1:0]            addr_in_valid;
  logic [NODE_W-1:0]     addr_in_dest [2];
  logic [STOP_W-1:0]     addr_in_src [2];
  logic [1:0]            addr_in_eject;
  logic [RING_STOPS-1:0] addr_in_reserve [2];
  logic [RING_STOPS-1:0] addr_in_token [2];
  logic [RING_STOPS-1:0] addr_in_starve [2];
  logic [1:0]            addr_out_valid;
  logic [ADDR_W-1:0]     addr_out_flit [2];
  logic [NODE_W-1:0]     addr_out_dest [2];
  logic [STOP_W-1:0]     addr_out_src [2];
  logic [1:0]            addr_out_eject;
  logic [RING_STOPS-1:0] addr_out_reserve [2];
  logic [RING_STOPS-1:0] addr_out_token [2];
  logic [RING_STOPS-1:0] addr_out_starve [2];

  for (genvar d = 0; d < 2; d++) begin : g_data_lane
    logic                  request_room;
    logic                  request_valid;
    logic [DATA_W-1:0]     request_flit;
    logic [NODE_W-1:0]     request_dest;
    logic [RING_STOPS-1:0] request_target;
    logic                  request_eject;
    logic [DISTANCE_W-1:0] request_distance;
    logic                  response_room;
    logic                  response_valid;
    logic [DATA_W-1:0]     response_flit;
    logic [NODE_W-1:0]     response_dest;
    logic [RING_STOPS-1:0] response_target;
    logic                  response_eject;
    logic [DISTANCE_W-1:0] response_distance;

    logic                  select_response;
    logic                  pop_request;
    logic                  pop_response;
    logic                  head_valid;
    logic [DATA_W-1:0]     head_flit;
    logic [NODE_W-1:0]     head_dest;
    logic [RING_STOPS-1:0] head_target;
    logic                  head_eject;
    logic [DISTANCE_W-1:0] head_distance;

    logic                  inject;
    logic                  token_hit;
    logic                  reserve_hit;
    logic                  issue;
    logic                  starving;
    logic                  over_threshold;
    logic [RING_STOPS-1:0] reserve_own;
    logic                  budget_left;
    logic                  arrive;
    logic [DISTANCE_W-1:0] in_hops;
    logic [DISTANCE_W-1:0] arrive_hops;

    inject_queue #(
      .WIDTH (DATA_W)
    ) u_request_queue (
      .clk           (clk),
      .rst_n         (running),
      .scan_en       (scan_en),
      .push          (push[d][WRITE_REQ]),
      .push_flit     (write_req_flit),
      .push_dest     (held_dest[WRITE_REQ]),
      .push_target   (push_target[WRITE_REQ]),
      .push_eject    (push_eject[WRITE_REQ]),
      .push_distance (push_distance[WRITE_REQ]),
      .room          (request_room),
      .head_valid    (request_valid),
      .head_flit     (request_flit),
      .head_dest     (request_dest),
      .head_target   (request_target),
      .head_eject    (request_eject),
      .head_distance (request_distance),
      .pop           (pop_request)
    );

    inject_queue #(
      .WIDTH (DATA_W)
    ) u_response_queue (
      .clk           (clk),
      .rst_n         (running),
      .scan_en       (scan_en),
      .push          (push[d][READ_RSP]),
      .push_flit     (read_rsp_flit),
      .push_dest     (held_dest[READ_RSP]),
      .push_target   (push_target[READ_RSP]),
      .push_eject    (push_eject[READ_RSP]),
      .push_distance (push_distance[READ_RSP]),
      .room          (response_room),
      .head_valid    (response_valid),
      .head_flit     (response_flit),
      .head_dest     (response_dest),
      .head_target   (response_target),
      .head_eject    (response_eject),
      .head_distance (response_distance),
      .pop           (pop_response)
    );

    assign queue_room[d][WRITE_REQ] = request_room;
    assign queue_room[d][READ_RSP] = response_room;

    inject_arbiter u_arbiter (
      .clk             (clk),
      .rst_n           (running),
      .request_valid   (request_valid),
      .request_push    (push[d][WRITE_REQ]),
      .response_valid  (response_valid),
      .response_push   (push[d][READ_RSP]),
      .inject          (inject),
      .select_response (select_response),
      .pop_request     (pop_request),
      .pop_response    (pop_response)
    );

    // selected head, from registered state only
    assign head_valid = select_response ? response_valid : request_valid;
    assign head_flit = select_response ? response_flit : request_flit;
    assign head_dest = select_response ? response_dest : request_dest;
    assign head_target = select_response ? response_target : request_target;
    assign head_eject = select_response ? response_eject : request_eject;
    assign head_distance = select_response ? response_distance : request_distance;

    // arrive_src and occupancy are for the bridge and stay open here
    /* verilator lint_off PINCONNECTEMPTY */
    stop_datapath #(
      .WIDTH (DATA_W)
    ) u_datapath (
      .clk          (clk),
      .rst_n        (running),
      .scan_en      (scan_en),
      .ring         (ring),
      .self_stop    (self_stop),
      .next_stop    (next_stop[d]),
      .self_bit     (self_bit),
      .bridge_next  (bridge_next[d]),
      .token_keep   (token_keep[d]),
      .starve_keep  (starve_keep[d]),
      .in_valid     (data_in_valid[d]),
      .in_flit      (data_in_flit[d]),
      .in_dest      (data_in_dest[d]),
      .in_src       (data_in_src[d]),
      .in_eject     (data_in_eject[d]),
      .in_reserve   (data_in_reserve[d]),
      .in_token     (data_in_token[d]),
      .in_starve    (data_in_starve[d]),
      .out_valid    (data_out_valid[d]),
      .out_flit     (data_out_flit[d]),
      .out_dest     (data_out_dest[d]),
      .out_src      (data_out_src[d]),
      .out_eject    (data_out_eject[d]),
      .out_reserve  (data_out_reserve[d]),
      .out_token    (data_out_token[d]),
      .out_starve   (data_out_starve[d]),
      .head_valid   (head_valid),
      .head_flit    (head_flit),
      .head_dest    (head_dest),
      .head_target  (head_target),
      .head_eject   (head_eject),
      .inject       (inject),
      .token_hit    (token_hit),
      .reserve_hit  (reserve_hit),
      .issue        (issue),
      .starving     (starving),
      .over_threshold (over_threshold),
      .reserve_own  (reserve_own),
      .budget_left  (budget_left),
      .eject        (data_eject[d]),
      .arrive       (arrive),
      .arrive_src   ()
    );

    starvation_monitor u_monitor (
      .clk           (clk),
      .rst_n         (running),
      .threshold     (data_threshold),
      .head_valid    (head_valid),
      .head_target   (head_target),
      .head_distance (head_distance),
      .token_hit     (token_hit),
      .reserve_hit   (reserve_hit),
      .inject        (inject),
      .starving      (starving),
      .over_threshold (over_threshold),
      .reserve       (reserve_own),
      .budget_left   (budget_left)
    );

    // The distance of an arrival is looked up from the ring input and
    // registered beside the datapath's arrive, which keeps it out of the
    // tracker's release path.
    assign in_hops = arrival_hops(d, data_in_src[d]);

    always_ff @(posedge clk) begin
      arrive_hops <= in_hops;
    end

    credit_tracker #(
      .DEPTH (DATA_EJECT_DEPTH),
      .PACED (1'b0)
    ) u_tracker (
      .clk             (clk),
      .rst_n           (running),
      .issue           (issue),
      .arrive          (arrive),
      .arrive_distance (arrive_hops),
      .take            (data_take[d]),
      .occupancy       ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    assign data_in_flit[d] = (d == 0) ? west_eb_data_flit : east_wb_data_flit;
  end

  for (genvar d = 0; d < 2; d++) begin : g_addr_lane
    logic                  head_valid;
    logic [ADDR_W-1:0]     head_flit;
    logic [NODE_W-1:0]     head_dest;
    logic [RING_STOPS-1:0] head_target;
    logic                  head_eject;
    logic [DISTANCE_W-1:0] head_distance;

    logic                  inject;
    logic                  token_hit;
    logic                  reserve_hit;
    logic                  issue;
    logic                  starving;
    logic                  over_threshold;
    logic [RING_STOPS-1:0] reserve_own;
    logic                  budget_left;
    logic                  arrive;
    logic [DISTANCE_W-1:0] in_hops;
    logic [DISTANCE_W-1:0] arrive_hops;

    inject_queue #(
      .WIDTH (ADDR_W)
    ) u_queue (
      .clk           (clk),
      .rst_n         (running),
      .scan_en       (scan_en),
      .push          (push[d][READ_REQ]),
      .push_flit     (read_req_flit),
      .push_dest     (held_dest[READ_REQ]),
      .push_target   (push_target[READ_REQ]),
      .push_eject    (push_eject[READ_REQ]),
      .push_distance (push_distance[READ_REQ]),
      .room          (queue_room[d][READ_REQ]),
      .head_valid    (head_valid),
      .head_flit     (head_flit),
      .head_dest     (head_dest),
      .head_target   (head_target),
      .head_eject    (head_eject),
      .head_distance (head_distance),
      .pop           (inject)
    );

    // arrive_src and occupancy are for the bridge and stay open here
    /* verilator lint_off PINCONNECTEMPTY */
    stop_datapath #(
      .WIDTH (ADDR_W)
    ) u_datapath (
      .clk          (clk),
      .rst_n        (running),
      .scan_en      (scan_en),
      .ring         (ring),
      .self_stop    (self_stop),
      .next_stop    (next_stop[d]),
      .self_bit     (self_bit),
      .bridge_next  (bridge_next[d]),
      .token_keep   (token_keep[d]),
      .starve_keep  (starve_keep[d]),
      .in_valid     (addr_in_valid[d]),
      .in_flit      (addr_in_flit[d]),
      .in_dest      (addr_in_dest[d]),
      .in_src       (addr_in_src[d]),
      .in_eject     (addr_in_eject[d]),
      .in_reserve   (addr_in_reserve[d]),
      .in_token     (addr_in_token[d]),
      .in_starve    (addr_in_starve[d]),
      .out_valid    (addr_out_valid[d]),
      .out_flit     (addr_out_flit[d]),
      .out_dest     (addr_out_dest[d]),
      .out_src      (addr_out_src[d]),
      .out_eject    (addr_out_eject[d]),
      .out_reserve  (addr_out_reserve[d]),
      .out_token    (addr_out_token[d]),
      .out_starve   (addr_out_starve[d]),
      .head_valid   (head_valid),
      .head_flit    (head_flit),
      .head_dest    (head_dest),
      .head_target  (head_target),
      .head_eject   (head_eject),
      .inject       (inject),
      .token_hit    (token_hit),
      .reserve_hit  (reserve_hit),
      .issue        (issue),
      .starving     (starving),
      .over_threshold (over_threshold),
      .reserve_own  (reserve_own),
      .budget_left  (budget_left),
      .eject        (addr_eject[d]),
      .arrive       (arrive),
      .arrive_src   ()
    );

    starvation_monitor u_monitor (
      .clk           (clk),
      .rst_n         (running),
      .threshold     (addr_threshold),
      .head_valid    (head_valid),
      .head_target   (head_target),
      .head_distance (head_distance),
      .token_hit     (token_hit),
      .reserve_hit   (reserve_hit),
      .inject        (inject),
      .starving      (starving),
      .over_threshold (over_threshold),
      .reserve       (reserve_own),
      .budget_left   (budget_left)
    );

    assign in_hops = arrival_hops(d, addr_in_src[d]);

    always_ff @(posedge clk) begin
      arrive_hops <= in_hops;
    end

    credit_tracker #(
      .DEPTH (ADDR_EJECT_DEPTH),
      .PACED (1'b1)
    ) u_tracker (
      .clk             (clk),
      .rst_n           (running),
      .issue           (issue),
      .arrive          (arrive),
      .arrive_distance (arrive_hops),
      .take            (addr_take[d]),
      .occupancy       ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    assign addr_in_flit[d] = (d == 0) ? west_eb_addr_flit : east_wb_addr_flit;
  end

  // ------------------------------------------------------------------
  // Ejection toward the tile
  // ------------------------------------------------------------------

  address_eject u_address_eject (
    .clk        (clk),
    .rst_n      (running),
    .scan_en    (scan_en),
    .eject      (addr_eject),
    .eject_flit (addr_in_flit),
    .take       (addr_take),
    .tile_valid (tile_addr_eject_valid),
    .tile_ready (tile_addr_eject_ready),
    .tile_flit  (tile_addr_eject_flit)
  );

  data_eject u_data_eject (
    .clk        (clk),
    .rst_n      (running),
    .scan_en    (scan_en),
    .eject      (data_eject),
    .eject_flit (data_in_flit),
    .take       (data_take),
    .tile_valid (tile_data_eject_valid),
    .tile_ready (tile_data_eject_ready),
    .tile_flit  (tile_data_eject_flit)
  );

  // ------------------------------------------------------------------
  // Edge ports
  // ------------------------------------------------------------------

  // eastbound data: in at west, out at east
  assign data_in_valid[0] = west_eb_data_valid;
  assign data_in_dest[0] = west_eb_data_dest;
  assign data_in_src[0] = west_eb_data_src;
  assign data_in_eject[0] = west_eb_data_eject;
  assign data_in_reserve[0] = west_eb_data_reserve;
  assign data_in_token[0] = east_eb_data_token;
  assign data_in_starve[0] = east_eb_data_starve;
  assign east_eb_data_valid = data_out_valid[0];
  assign east_eb_data_flit = data_out_flit[0];
  assign east_eb_data_dest = data_out_dest[0];
  assign east_eb_data_src = data_out_src[0];
  assign east_eb_data_eject = data_out_eject[0];
  assign east_eb_data_reserve = data_out_reserve[0];
  assign west_eb_data_token = data_out_token[0];
  assign west_eb_data_starve = data_out_starve[0];

  // westbound data: in at east, out at west
  assign data_in_valid[1] = east_wb_data_valid;
  assign data_in_dest[1] = east_wb_data_dest;
  assign data_in_src[1] = east_wb_data_src;
  assign data_in_eject[1] = east_wb_data_eject;
  assign data_in_reserve[1] = east_wb_data_reserve;
  assign data_in_token[1] = west_wb_data_token;
  assign data_in_starve[1] = west_wb_data_starve;
  assign west_wb_data_valid = data_out_valid[1];
  assign west_wb_data_flit = data_out_flit[1];
  assign west_wb_data_dest = data_out_dest[1];
  assign west_wb_data_src = data_out_src[1];
  assign west_wb_data_eject = data_out_eject[1];
  assign west_wb_data_reserve = data_out_reserve[1];
  assign east_wb_data_token = data_out_token[1];
  assign east_wb_data_starve = data_out_starve[1];

  // eastbound address
  assign addr_in_valid[0] = west_eb_addr_valid;
  assign addr_in_dest[0] = west_eb_addr_dest;
  assign addr_in_src[0] = west_eb_addr_src;
  assign addr_in_eject[0] = west_eb_addr_eject;
  assign addr_in_reserve[0] = west_eb_addr_reserve;
  assign addr_in_token[0] = east_eb_addr_token;
  assign addr_in_starve[0] = east_eb_addr_starve;
  assign east_eb_addr_valid = addr_out_valid[0];
  assign east_eb_addr_flit = addr_out_flit[0];
  assign east_eb_addr_dest = addr_out_dest[0];
  assign east_eb_addr_src = addr_out_src[0];
  assign east_eb_addr_eject = addr_out_eject[0];
  assign east_eb_addr_reserve = addr_out_reserve[0];
  assign west_eb_addr_token = addr_out_token[0];
  assign west_eb_addr_starve = addr_out_starve[0];

  // westbound address
  assign addr_in_valid[1] = east_wb_addr_valid;
  assign addr_in_dest[1] = east_wb_addr_dest;
  assign addr_in_src[1] = east_wb_addr_src;
  assign addr_in_eject[1] = east_wb_addr_eject;
  assign addr_in_reserve[1] = east_wb_addr_reserve;
  assign addr_in_token[1] = west_wb_addr_token;
  assign addr_in_starve[1] = west_wb_addr_starve;
  assign west_wb_addr_valid = addr_out_valid[1];
  assign west_wb_addr_flit = addr_out_flit[1];
  assign west_wb_addr_dest = addr_out_dest[1];
  assign west_wb_addr_src = addr_out_src[1];
  assign west_wb_addr_eject = addr_out_eject[1];
  assign west_wb_addr_reserve = addr_out_reserve[1];
  assign east_wb_addr_token = addr_out_token[1];
  assign east_wb_addr_starve = addr_out_starve[1];

  // scan chains are stitched at insertion
  assign scan_out = '0;

  // scan inputs until insertion, and register data bits above the fields
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = ^{scan_in, reg_wdata[REG_DATA_W-1:THRESHOLD_W]};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
