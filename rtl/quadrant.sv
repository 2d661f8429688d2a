// Majorca-RS quadrant: four ring stops and the bridge on one ring
//
// The ring runs west to east through u_stop0, u_stop1, the bridge, u_stop2 and
// u_stop3, with every lane, token, starvation and reservation vector wired
// straight between neighbours. The top registers the straps into each stop's
// node number, synchronizes rst_n and sends one registered copy of it to each
// partition, one to the bridge and one to the register block.
module quadrant
  import majorca_pkg::*;
(
  // clock, reset and straps
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      strap_ring,
  input  logic [STOP_W-1:0]         strap_base,

  // ring, west edge
  input  logic                      west_eb_data_valid,
  input  logic [DATA_W-1:0]         west_eb_data_flit,
  input  logic [NODE_W-1:0]         west_eb_data_dest,
  input  logic [STOP_W-1:0]         west_eb_data_src,
  input  logic                      west_eb_data_eject,
  output logic [RING_STOPS-1:0]     west_eb_data_token,
  output logic [RING_STOPS-1:0]     west_eb_data_starve,
  input  logic [RING_STOPS-1:0]     west_eb_data_reserve,
  input  logic                      west_eb_addr_valid,
  input  logic [ADDR_W-1:0]         west_eb_addr_flit,
  input  logic [NODE_W-1:0]         west_eb_addr_dest,
  input  logic [STOP_W-1:0]         west_eb_addr_src,
  input  logic                      west_eb_addr_eject,
  output logic [RING_STOPS-1:0]     west_eb_addr_token,
  output logic [RING_STOPS-1:0]     west_eb_addr_starve,
  input  logic [RING_STOPS-1:0]     west_eb_addr_reserve,
  output logic                      west_wb_data_valid,
  output logic [DATA_W-1:0]         west_wb_data_flit,
  output logic [NODE_W-1:0]         west_wb_data_dest,
  output logic [STOP_W-1:0]         west_wb_data_src,
  output logic                      west_wb_data_eject,
  input  logic [RING_STOPS-1:0]     west_wb_data_token,
  input  logic [RING_STOPS-1:0]     west_wb_data_starve,
  output logic [RING_STOPS-1:0]     west_wb_data_reserve,
  output logic                      west_wb_addr_valid,
  output logic [ADDR_W-1:0]         west_wb_addr_flit,
  output logic [NODE_W-1:0]         west_wb_addr_dest,
  output logic [STOP_W-1:0]         west_wb_addr_src,
  output logic                      west_wb_addr_eject,
  input  logic [RING_STOPS-1:0]     west_wb_addr_token,
  input  logic [RING_STOPS-1:0]     west_wb_addr_starve,
  output logic [RING_STOPS-1:0]     west_wb_addr_reserve,

  // ring, east edge
  output logic                      east_eb_data_valid,
  output logic [DATA_W-1:0]         east_eb_data_flit,
  output logic [NODE_W-1:0]         east_eb_data_dest,
  output logic [STOP_W-1:0]         east_eb_data_src,
  output logic                      east_eb_data_eject,
  input  logic [RING_STOPS-1:0]     east_eb_data_token,
  input  logic [RING_STOPS-1:0]     east_eb_data_starve,
  output logic [RING_STOPS-1:0]     east_eb_data_reserve,
  output logic                      east_eb_addr_valid,
  output logic [ADDR_W-1:0]         east_eb_addr_flit,
  output logic [NODE_W-1:0]         east_eb_addr_dest,
  output logic [STOP_W-1:0]         east_eb_addr_src,
  output logic                      east_eb_addr_eject,
  input  logic [RING_STOPS-1:0]     east_eb_addr_token,
  input  logic [RING_STOPS-1:0]     east_eb_addr_starve,
  output logic [RING_STOPS-1:0]     east_eb_addr_reserve,
  input  logic                      east_wb_data_valid,
  input  logic [DATA_W-1:0]         east_wb_data_flit,
  input  logic [NODE_W-1:0]         east_wb_data_dest,
  input  logic [STOP_W-1:0]         east_wb_data_src,
  input  logic                      east_wb_data_eject,
  output logic [RING_STOPS-1:0]     east_wb_data_token,
  output logic [RING_STOPS-1:0]     east_wb_data_starve,
  input  logic [RING_STOPS-1:0]     east_wb_data_reserve,
  input  logic                      east_wb_addr_valid,
  input  logic [ADDR_W-1:0]         east_wb_addr_flit,
  input  logic [NODE_W-1:0]         east_wb_addr_dest,
  input  logic [STOP_W-1:0]         east_wb_addr_src,
  input  logic                      east_wb_addr_eject,
  output logic [RING_STOPS-1:0]     east_wb_addr_token,
  output logic [RING_STOPS-1:0]     east_wb_addr_starve,
  input  logic [RING_STOPS-1:0]     east_wb_addr_reserve,

  // tile port of u_stop0
  input  logic                      tile0_read_req_valid,
  output logic                      tile0_read_req_ready,
  input  logic [NODE_W-1:0]         tile0_read_req_dest,
  input  logic [ADDR_W-1:0]         tile0_read_req_flit,
  input  logic                      tile0_write_req_valid,
  output logic                      tile0_write_req_ready,
  input  logic [NODE_W-1:0]         tile0_write_req_dest,
  input  logic [DATA_W-1:0]         tile0_write_req_flit,
  input  logic                      tile0_read_rsp_valid,
  output logic                      tile0_read_rsp_ready,
  input  logic [NODE_W-1:0]         tile0_read_rsp_dest,
  input  logic [DATA_W-1:0]         tile0_read_rsp_flit,
  output logic                      tile0_addr_eject_valid,
  input  logic                      tile0_addr_eject_ready,
  output logic [ADDR_W-1:0]         tile0_addr_eject_flit,
  output logic                      tile0_data_eject_valid,
  input  logic                      tile0_data_eject_ready,
  output logic [DATA_W-1:0]         tile0_data_eject_flit,

  // tile port of u_stop1
  input  logic                      tile1_read_req_valid,
  output logic                      tile1_read_req_ready,
  input  logic [NODE_W-1:0]         tile1_read_req_dest,
  input  logic [ADDR_W-1:0]         tile1_read_req_flit,
  input  logic                      tile1_write_req_valid,
  output logic                      tile1_write_req_ready,
  input  logic [NODE_W-1:0]         tile1_write_req_dest,
  input  logic [DATA_W-1:0]         tile1_write_req_flit,
  input  logic                      tile1_read_rsp_valid,
  output logic                      tile1_read_rsp_ready,
  input  logic [NODE_W-1:0]         tile1_read_rsp_dest,
  input  logic [DATA_W-1:0]         tile1_read_rsp_flit,
  output logic                      tile1_addr_eject_valid,
  input  logic                      tile1_addr_eject_ready,
  output logic [ADDR_W-1:0]         tile1_addr_eject_flit,
  output logic                      tile1_data_eject_valid,
  input  logic                      tile1_data_eject_ready,
  output logic [DATA_W-1:0]         tile1_data_eject_flit,

  // tile port of u_stop2
  input  logic                      tile2_read_req_valid,
  output logic                      tile2_read_req_ready,
  input  logic [NODE_W-1:0]         tile2_read_req_dest,
  input  logic [ADDR_W-1:0]         tile2_read_req_flit,
  input  logic                      tile2_write_req_valid,
  output logic                      tile2_write_req_ready,
  input  logic [NODE_W-1:0]         tile2_write_req_dest,
  input  logic [DATA_W-1:0]         tile2_write_req_flit,
  input  logic                      tile2_read_rsp_valid,
  output logic                      tile2_read_rsp_ready,
  input  logic [NODE_W-1:0]         tile2_read_rsp_dest,
  input  logic [DATA_W-1:0]         tile2_read_rsp_flit,
  output logic                      tile2_addr_eject_valid,
  input  logic                      tile2_addr_eject_ready,
  output logic [ADDR_W-1:0]         tile2_addr_eject_flit,
  output logic                      tile2_data_eject_valid,
  input  logic                      tile2_data_eject_ready,
  output logic [DATA_W-1:0]         tile2_data_eject_flit,

  // tile port of u_stop3
  input  logic                      tile3_read_req_valid,
  output logic                      tile3_read_req_ready,
  input  logic [NODE_W-1:0]         tile3_read_req_dest,
  input  logic [ADDR_W-1:0]         tile3_read_req_flit,
  input  logic                      tile3_write_req_valid,
  output logic                      tile3_write_req_ready,
  input  logic [NODE_W-1:0]         tile3_write_req_dest,
  input  logic [DATA_W-1:0]         tile3_write_req_flit,
  input  logic                      tile3_read_rsp_valid,
  output logic                      tile3_read_rsp_ready,
  input  logic [NODE_W-1:0]         tile3_read_rsp_dest,
  input  logic [DATA_W-1:0]         tile3_read_rsp_flit,
  output logic                      tile3_addr_eject_valid,
  input  logic                      tile3_addr_eject_ready,
  output logic [ADDR_W-1:0]         tile3_addr_eject_flit,
  output logic                      tile3_data_eject_valid,
  input  logic                      tile3_data_eject_ready,
  output logic [DATA_W-1:0]         tile3_data_eject_flit,

  // bridge link
  output logic                      bridge_data_out_valid,
  output logic [DATA_W-1:0]         bridge_data_out_flit,
  output logic [NODE_W-1:0]         bridge_data_out_dest,
  output logic                      bridge_addr_out_valid,
  output logic [ADDR_W-1:0]         bridge_addr_out_flit,
  output logic [NODE_W-1:0]         bridge_addr_out_dest,
  output logic [3:0]                bridge_credit_out,
  output logic                      bridge_link_up_out,
  input  logic                      bridge_data_in_valid,
  input  logic [DATA_W-1:0]         bridge_data_in_flit,
  input  logic [NODE_W-1:0]         bridge_data_in_dest,
  input  logic                      bridge_addr_in_valid,
  input  logic [ADDR_W-1:0]         bridge_addr_in_flit,
  input  logic [NODE_W-1:0]         bridge_addr_in_dest,
  input  logic [3:0]                bridge_credit_in,
  input  logic                      bridge_link_up_in,

  // register port
  input  logic                      reg_req,
  input  logic                      reg_write,
  input  logic [REG_ADDR_W-1:0]     reg_addr,
  input  logic [REG_DATA_W-1:0]     reg_wdata,
  output logic                      reg_ack,
  output logic [REG_DATA_W-1:0]     reg_rdata,

  // test
  input  logic                      scan_en,
  input  logic [QUADRANT_CHAINS-1:0] scan_in,
  output logic [QUADRANT_CHAINS-1:0] scan_out
);

  localparam int POSITIONS = QUADRANT_STOPS - 1;
  localparam int EDGES = POSITIONS + 1;

  // ring nets, edge e on the west side of position e
  logic [EDGES-1:0]                  eb_data_valid;
  logic [EDGES-1:0][DATA_W-1:0]      eb_data_flit;
  logic [EDGES-1:0][NODE_W-1:0]      eb_data_dest;
  logic [EDGES-1:0][STOP_W-1:0]      eb_data_src;
  logic [EDGES-1:0]                  eb_data_eject;
  logic [EDGES-1:0][RING_STOPS-1:0]  eb_data_token;
  logic [EDGES-1:0][RING_STOPS-1:0]  eb_data_starve;
  logic [EDGES-1:0][RING_STOPS-1:0]  eb_data_reserve;
  logic [EDGES-1:0]                  eb_addr_valid;
  logic [EDGES-1:0][ADDR_W-1:0]      eb_addr_flit;
  logic [EDGES-1:0][NODE_W-1:0]      eb_addr_dest;
  logic [EDGES-1:0][STOP_W-1:0]      eb_addr_src;
  logic [EDGES-1:0]                  eb_addr_eject;
  logic [EDGES-1:0][RING_STOPS-1:0]  eb_addr_token;
  logic [EDGES-1:0][RING_STOPS-1:0]  eb_addr_starve;
  logic [EDGES-1:0][RING_STOPS-1:0]  eb_addr_reserve;
  logic [EDGES-1:0]                  wb_data_valid;
  logic [EDGES-1:0][DATA_W-1:0]      wb_data_flit;
  logic [EDGES-1:0][NODE_W-1:0]      wb_data_dest;
  logic [EDGES-1:0][STOP_W-1:0]      wb_data_src;
  logic [EDGES-1:0]                  wb_data_eject;
  logic [EDGES-1:0][RING_STOPS-1:0]  wb_data_token;
  logic [EDGES-1:0][RING_STOPS-1:0]  wb_data_starve;
  logic [EDGES-1:0][RING_STOPS-1:0]  wb_data_reserve;
  logic [EDGES-1:0]                  wb_addr_valid;
  logic [EDGES-1:0][ADDR_W-1:0]      wb_addr_flit;
  logic [EDGES-1:0][NODE_W-1:0]      wb_addr_dest;
  logic [EDGES-1:0][STOP_W-1:0]      wb_addr_src;
  logic [EDGES-1:0]                  wb_addr_eject;
  logic [EDGES-1:0][RING_STOPS-1:0]  wb_addr_token;
  logic [EDGES-1:0][RING_STOPS-1:0]  wb_addr_starve;
  logic [EDGES-1:0][RING_STOPS-1:0]  wb_addr_reserve;

  logic                              reset_n_sync;
  logic [3:0]                        stop_reset_n;
  logic                              bridge_reset_n;
  logic                              register_reset_n;
  logic [NODE_W-1:0]                 quadrant_id;
  logic [POSITIONS-1:0][NODE_W-1:0]  position_id;
  logic [3:0]                        stop_reg_req;
  logic                              stop_reg_write;
  logic [REG_OFFSET_W-1:0]           stop_reg_addr;
  logic [REG_DATA_W-1:0]             stop_reg_wdata;
  logic [3:0]                        stop_reg_ack;
  logic [3:0][REG_DATA_W-1:0]        stop_reg_rdata;
  logic [THRESHOLD_W-1:0]            bridge_data_threshold;
  logic [THRESHOLD_W-1:0]            bridge_addr_threshold;
  logic                              link_up_local;
  logic                              link_up_far;
  logic [3:0][STOP_CHAINS-1:0]       stop_scan_out;

  // reset
  reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_n_sync (reset_n_sync)
  );

  // These registers are equal, and the keep attribute stops synthesis from
  // merging them into one flop that drives every partition. It holds only on
  // a block of its own.
  for (genvar p = 0; p < 4; p++) begin : g_stop_reset
    (* keep *) always_ff @(posedge clk) begin
      stop_reset_n[p] <= reset_n_sync;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    bridge_reset_n <= reset_n_sync;
  end

  (* keep *) always_ff @(posedge clk) begin
    register_reset_n <= reset_n_sync;
  end

  // node numbers from the straps
  // The straps are registered every cycle without reset, so the numbers are
  // right in the first cycle after any reset of the quadrant.
  always_ff @(posedge clk) begin
    quadrant_id <= {strap_ring, strap_base};
    for (int p = 0; p < POSITIONS; p++) begin
      position_id[p] <= {strap_ring, strap_base + STOP_W'(p)};
    end
  end

  // quadrant edges
  assign eb_data_valid[0] = west_eb_data_valid;
  assign eb_data_flit[0] = west_eb_data_flit;
  assign eb_data_dest[0] = west_eb_data_dest;
  assign eb_data_src[0] = west_eb_data_src;
  assign eb_data_eject[0] = west_eb_data_eject;
  assign west_eb_data_token = eb_data_token[0];
  assign west_eb_data_starve = eb_data_starve[0];
  assign eb_data_reserve[0] = west_eb_data_reserve;
  assign eb_addr_valid[0] = west_eb_addr_valid;
  assign eb_addr_flit[0] = west_eb_addr_flit;
  assign eb_addr_dest[0] = west_eb_addr_dest;
  assign eb_addr_src[0] = west_eb_addr_src;
  assign eb_addr_eject[0] = west_eb_addr_eject;
  assign west_eb_addr_token = eb_addr_token[0];
  assign west_eb_addr_starve = eb_addr_starve[0];
  assign eb_addr_reserve[0] = west_eb_addr_reserve;
  assign west_wb_data_valid = wb_data_valid[0];
  assign west_wb_data_flit = wb_data_flit[0];
  assign west_wb_data_dest = wb_data_dest[0];
  assign west_wb_data_src = wb_data_src[0];
  assign west_wb_data_eject = wb_data_eject[0];
  assign wb_data_token[0] = west_wb_data_token;
  assign wb_data_starve[0] = west_wb_data_starve;
  assign west_wb_data_reserve = wb_data_reserve[0];
  assign west_wb_addr_valid = wb_addr_valid[0];
  assign west_wb_addr_flit = wb_addr_flit[0];
  assign west_wb_addr_dest = wb_addr_dest[0];
  assign west_wb_addr_src = wb_addr_src[0];
  assign west_wb_addr_eject = wb_addr_eject[0];
  assign wb_addr_token[0] = west_wb_addr_token;
  assign wb_addr_starve[0] = west_wb_addr_starve;
  assign west_wb_addr_reserve = wb_addr_reserve[0];

  assign east_eb_data_valid = eb_data_valid[5];
  assign east_eb_data_flit = eb_data_flit[5];
  assign east_eb_data_dest = eb_data_dest[5];
  assign east_eb_data_src = eb_data_src[5];
  assign east_eb_data_eject = eb_data_eject[5];
  assign eb_data_token[5] = east_eb_data_token;
  assign eb_data_starve[5] = east_eb_data_starve;
  assign east_eb_data_reserve = eb_data_reserve[5];
  assign east_eb_addr_valid = eb_addr_valid[5];
  assign east_eb_addr_flit = eb_addr_flit[5];
  assign east_eb_addr_dest = eb_addr_dest[5];
  assign east_eb_addr_src = eb_addr_src[5];
  assign east_eb_addr_eject = eb_addr_eject[5];
  assign eb_addr_token[5] = east_eb_addr_token;
  assign eb_addr_starve[5] = east_eb_addr_starve;
  assign east_eb_addr_reserve = eb_addr_reserve[5];
  assign wb_data_valid[5] = east_wb_data_valid;
  assign wb_data_flit[5] = east_wb_data_flit;
  assign wb_data_dest[5] = east_wb_data_dest;
  assign wb_data_src[5] = east_wb_data_src;
  assign wb_data_eject[5] = east_wb_data_eject;
  assign east_wb_data_token = wb_data_token[5];
  assign east_wb_data_starve = wb_data_starve[5];
  assign wb_data_reserve[5] = east_wb_data_reserve;
  assign wb_addr_valid[5] = east_wb_addr_valid;
  assign wb_addr_flit[5] = east_wb_addr_flit;
  assign wb_addr_dest[5] = east_wb_addr_dest;
  assign wb_addr_src[5] = east_wb_addr_src;
  assign wb_addr_eject[5] = east_wb_addr_eject;
  assign east_wb_addr_token = wb_addr_token[5];
  assign east_wb_addr_starve = wb_addr_starve[5];
  assign wb_addr_reserve[5] = east_wb_addr_reserve;

  // partitions
  // Each scan chain runs through two partition chains in series: scan_in[7:0]
  // into u_stop1 and on into u_stop0, scan_in[15:8] into u_stop2 and on into
  // u_stop3. The flow adds the top's own flops at the tail, between the
  // second partition's scan_out and the port.
  ring_stop u_stop0 (
    .clk                   (clk),
    .rst_n                 (stop_reset_n[0]),
    .stop_id               (position_id[0]),
    .west_eb_data_valid    (eb_data_valid[0]),
    .west_eb_data_flit     (eb_data_flit[0]),
    .west_eb_data_dest     (eb_data_dest[0]),
    .west_eb_data_src      (eb_data_src[0]),
    .west_eb_data_eject    (eb_data_eject[0]),
    .west_eb_data_token    (eb_data_token[0]),
    .west_eb_data_starve   (eb_data_starve[0]),
    .west_eb_data_reserve  (eb_data_reserve[0]),
    .west_eb_addr_valid    (eb_addr_valid[0]),
    .west_eb_addr_flit     (eb_addr_flit[0]),
    .west_eb_addr_dest     (eb_addr_dest[0]),
    .west_eb_addr_src      (eb_addr_src[0]),
    .west_eb_addr_eject    (eb_addr_eject[0]),
    .west_eb_addr_token    (eb_addr_token[0]),
    .west_eb_addr_starve   (eb_addr_starve[0]),
    .west_eb_addr_reserve  (eb_addr_reserve[0]),
    .west_wb_data_valid    (wb_data_valid[0]),
    .west_wb_data_flit     (wb_data_flit[0]),
    .west_wb_data_dest     (wb_data_dest[0]),
    .west_wb_data_src      (wb_data_src[0]),
    .west_wb_data_eject    (wb_data_eject[0]),
    .west_wb_data_token    (wb_data_token[0]),
    .west_wb_data_starve   (wb_data_starve[0]),
    .west_wb_data_reserve  (wb_data_reserve[0]),
    .west_wb_addr_valid    (wb_addr_valid[0]),
    .west_wb_addr_flit     (wb_addr_flit[0]),
    .west_wb_addr_dest     (wb_addr_dest[0]),
    .west_wb_addr_src      (wb_addr_src[0]),
    .west_wb_addr_eject    (wb_addr_eject[0]),
    .west_wb_addr_token    (wb_addr_token[0]),
    .west_wb_addr_starve   (wb_addr_starve[0]),
    .west_wb_addr_reserve  (wb_addr_reserve[0]),
    .east_eb_data_valid    (eb_data_valid[1]),
    .east_eb_data_flit     (eb_data_flit[1]),
    .east_eb_data_dest     (eb_data_dest[1]),
    .east_eb_data_src      (eb_data_src[1]),
    .east_eb_data_eject    (eb_data_eject[1]),
    .east_eb_data_token    (eb_data_token[1]),
    .east_eb_data_starve   (eb_data_starve[1]),
    .east_eb_data_reserve  (eb_data_reserve[1]),
    .east_eb_addr_valid    (eb_addr_valid[1]),
    .east_eb_addr_flit     (eb_addr_flit[1]),
    .east_eb_addr_dest     (eb_addr_dest[1]),
    .east_eb_addr_src      (eb_addr_src[1]),
    .east_eb_addr_eject    (eb_addr_eject[1]),
    .east_eb_addr_token    (eb_addr_token[1]),
    .east_eb_addr_starve   (eb_addr_starve[1]),
    .east_eb_addr_reserve  (eb_addr_reserve[1]),
    .east_wb_data_valid    (wb_data_valid[1]),
    .east_wb_data_flit     (wb_data_flit[1]),
    .east_wb_data_dest     (wb_data_dest[1]),
    .east_wb_data_src      (wb_data_src[1]),
    .east_wb_data_eject    (wb_data_eject[1]),
    .east_wb_data_token    (wb_data_token[1]),
    .east_wb_data_starve   (wb_data_starve[1]),
    .east_wb_data_reserve  (wb_data_reserve[1]),
    .east_wb_addr_valid    (wb_addr_valid[1]),
    .east_wb_addr_flit     (wb_addr_flit[1]),
    .east_wb_addr_dest     (wb_addr_dest[1]),
    .east_wb_addr_src      (wb_addr_src[1]),
    .east_wb_addr_eject    (wb_addr_eject[1]),
    .east_wb_addr_token    (wb_addr_token[1]),
    .east_wb_addr_starve   (wb_addr_starve[1]),
    .east_wb_addr_reserve  (wb_addr_reserve[1]),
    .tile_read_req_valid   (tile0_read_req_valid),
    .tile_read_req_ready   (tile0_read_req_ready),
    .tile_read_req_dest    (tile0_read_req_dest),
    .tile_read_req_flit    (tile0_read_req_flit),
    .tile_write_req_valid  (tile0_write_req_valid),
    .tile_write_req_ready  (tile0_write_req_ready),
    .tile_write_req_dest   (tile0_write_req_dest),
    .tile_write_req_flit   (tile0_write_req_flit),
    .tile_read_rsp_valid   (tile0_read_rsp_valid),
    .tile_read_rsp_ready   (tile0_read_rsp_ready),
    .tile_read_rsp_dest    (tile0_read_rsp_dest),
    .tile_read_rsp_flit    (tile0_read_rsp_flit),
    .tile_addr_eject_valid (tile0_addr_eject_valid),
    .tile_addr_eject_ready (tile0_addr_eject_ready),
    .tile_addr_eject_flit  (tile0_addr_eject_flit),
    .tile_data_eject_valid (tile0_data_eject_valid),
    .tile_data_eject_ready (tile0_data_eject_ready),
    .tile_data_eject_flit  (tile0_data_eject_flit),
    .reg_req               (stop_reg_req[0]),
    .reg_write             (stop_reg_write),
    .reg_addr              (stop_reg_addr),
    .reg_wdata             (stop_reg_wdata),
    .reg_ack               (stop_reg_ack[0]),
    .reg_rdata             (stop_reg_rdata[0]),
    .scan_en               (scan_en),
    .scan_in               (stop_scan_out[1]),
    .scan_out              (stop_scan_out[0])
  );

  ring_stop u_stop1 (
    .clk                   (clk),
    .rst_n                 (stop_reset_n[1]),
    .stop_id               (position_id[1]),
    .west_eb_data_valid    (eb_data_valid[1]),
    .west_eb_data_flit     (eb_data_flit[1]),
    .west_eb_data_dest     (eb_data_dest[1]),
    .west_eb_data_src      (eb_data_src[1]),
    .west_eb_data_eject    (eb_data_eject[1]),
    .west_eb_data_token    (eb_data_token[1]),
    .west_eb_data_starve   (eb_data_starve[1]),
    .west_eb_data_reserve  (eb_data_reserve[1]),
    .west_eb_addr_valid    (eb_addr_valid[1]),
    .west_eb_addr_flit     (eb_addr_flit[1]),
    .west_eb_addr_dest     (eb_addr_dest[1]),
    .west_eb_addr_src      (eb_addr_src[1]),
    .west_eb_addr_eject    (eb_addr_eject[1]),
    .west_eb_addr_token    (eb_addr_token[1]),
    .west_eb_addr_starve   (eb_addr_starve[1]),
    .west_eb_addr_reserve  (eb_addr_reserve[1]),
    .west_wb_data_valid    (wb_data_valid[1]),
    .west_wb_data_flit     (wb_data_flit[1]),
    .west_wb_data_dest     (wb_data_dest[1]),
    .west_wb_data_src      (wb_data_src[1]),
    .west_wb_data_eject    (wb_data_eject[1]),
    .west_wb_data_token    (wb_data_token[1]),
    .west_wb_data_starve   (wb_data_starve[1]),
    .west_wb_data_reserve  (wb_data_reserve[1]),
    .west_wb_addr_valid    (wb_addr_valid[1]),
    .west_wb_addr_flit     (wb_addr_flit[1]),
    .west_wb_addr_dest     (wb_addr_dest[1]),
    .west_wb_addr_src      (wb_addr_src[1]),
    .west_wb_addr_eject    (wb_addr_eject[1]),
    .west_wb_addr_token    (wb_addr_token[1]),
    .west_wb_addr_starve   (wb_addr_starve[1]),
    .west_wb_addr_reserve  (wb_addr_reserve[1]),
    .east_eb_data_valid    (eb_data_valid[2]),
    .east_eb_data_flit     (eb_data_flit[2]),
    .east_eb_data_dest     (eb_data_dest[2]),
    .east_eb_data_src      (eb_data_src[2]),
    .east_eb_data_eject    (eb_data_eject[2]),
    .east_eb_data_token    (eb_data_token[2]),
    .east_eb_data_starve   (eb_data_starve[2]),
    .east_eb_data_reserve  (eb_data_reserve[2]),
    .east_eb_addr_valid    (eb_addr_valid[2]),
    .east_eb_addr_flit     (eb_addr_flit[2]),
    .east_eb_addr_dest     (eb_addr_dest[2]),
    .east_eb_addr_src      (eb_addr_src[2]),
    .east_eb_addr_eject    (eb_addr_eject[2]),
    .east_eb_addr_token    (eb_addr_token[2]),
    .east_eb_addr_starve   (eb_addr_starve[2]),
    .east_eb_addr_reserve  (eb_addr_reserve[2]),
    .east_wb_data_valid    (wb_data_valid[2]),
    .east_wb_data_flit     (wb_data_flit[2]),
    .east_wb_data_dest     (wb_data_dest[2]),
    .east_wb_data_src      (wb_data_src[2]),
    .east_wb_data_eject    (wb_data_eject[2]),
    .east_wb_data_token    (wb_data_token[2]),
    .east_wb_data_starve   (wb_data_starve[2]),
    .east_wb_data_reserve  (wb_data_reserve[2]),
    .east_wb_addr_valid    (wb_addr_valid[2]),
    .east_wb_addr_flit     (wb_addr_flit[2]),
    .east_wb_addr_dest     (wb_addr_dest[2]),
    .east_wb_addr_src      (wb_addr_src[2]),
    .east_wb_addr_eject    (wb_addr_eject[2]),
    .east_wb_addr_token    (wb_addr_token[2]),
    .east_wb_addr_starve   (wb_addr_starve[2]),
    .east_wb_addr_reserve  (wb_addr_reserve[2]),
    .tile_read_req_valid   (tile1_read_req_valid),
    .tile_read_req_ready   (tile1_read_req_ready),
    .tile_read_req_dest    (tile1_read_req_dest),
    .tile_read_req_flit    (tile1_read_req_flit),
    .tile_write_req_valid  (tile1_write_req_valid),
    .tile_write_req_ready  (tile1_write_req_ready),
    .tile_write_req_dest   (tile1_write_req_dest),
    .tile_write_req_flit   (tile1_write_req_flit),
    .tile_read_rsp_valid   (tile1_read_rsp_valid),
    .tile_read_rsp_ready   (tile1_read_rsp_ready),
    .tile_read_rsp_dest    (tile1_read_rsp_dest),
    .tile_read_rsp_flit    (tile1_read_rsp_flit),
    .tile_addr_eject_valid (tile1_addr_eject_valid),
    .tile_addr_eject_ready (tile1_addr_eject_ready),
    .tile_addr_eject_flit  (tile1_addr_eject_flit),
    .tile_data_eject_valid (tile1_data_eject_valid),
    .tile_data_eject_ready (tile1_data_eject_ready),
    .tile_data_eject_flit  (tile1_data_eject_flit),
    .reg_req               (stop_reg_req[1]),
    .reg_write             (stop_reg_write),
    .reg_addr              (stop_reg_addr),
    .reg_wdata             (stop_reg_wdata),
    .reg_ack               (stop_reg_ack[1]),
    .reg_rdata             (stop_reg_rdata[1]),
    .scan_en               (scan_en),
    .scan_in               (scan_in[7:0]),
    .scan_out              (stop_scan_out[1])
  );

  ring_stop u_stop2 (
    .clk                   (clk),
    .rst_n                 (stop_reset_n[2]),
    .stop_id               (position_id[3]),
    .west_eb_data_valid    (eb_data_valid[3]),
    .west_eb_data_flit     (eb_data_flit[3]),
    .west_eb_data_dest     (eb_data_dest[3]),
    .west_eb_data_src      (eb_data_src[3]),
    .west_eb_data_eject    (eb_data_eject[3]),
    .west_eb_data_token    (eb_data_token[3]),
    .west_eb_data_starve   (eb_data_starve[3]),
    .west_eb_data_reserve  (eb_data_reserve[3]),
    .west_eb_addr_valid    (eb_addr_valid[3]),
    .west_eb_addr_flit     (eb_addr_flit[3]),
    .west_eb_addr_dest     (eb_addr_dest[3]),
    .west_eb_addr_src      (eb_addr_src[3]),
    .west_eb_addr_eject    (eb_addr_eject[3]),
    .west_eb_addr_token    (eb_addr_token[3]),
    .west_eb_addr_starve   (eb_addr_starve[3]),
    .west_eb_addr_reserve  (eb_addr_reserve[3]),
    .west_wb_data_valid    (wb_data_valid[3]),
    .west_wb_data_flit     (wb_data_flit[3]),
    .west_wb_data_dest     (wb_data_dest[3]),
    .west_wb_data_src      (wb_data_src[3]),
    .west_wb_data_eject    (wb_data_eject[3]),
    .west_wb_data_token    (wb_data_token[3]),
    .west_wb_data_starve   (wb_data_starve[3]),
    .west_wb_data_reserve  (wb_data_reserve[3]),
    .west_wb_addr_valid    (wb_addr_valid[3]),
    .west_wb_addr_flit     (wb_addr_flit[3]),
    .west_wb_addr_dest     (wb_addr_dest[3]),
    .west_wb_addr_src      (wb_addr_src[3]),
    .west_wb_addr_eject    (wb_addr_eject[3]),
    .west_wb_addr_token    (wb_addr_token[3]),
    .west_wb_addr_starve   (wb_addr_starve[3]),
    .west_wb_addr_reserve  (wb_addr_reserve[3]),
    .east_eb_data_valid    (eb_data_valid[4]),
    .east_eb_data_flit     (eb_data_flit[4]),
    .east_eb_data_dest     (eb_data_dest[4]),
    .east_eb_data_src      (eb_data_src[4]),
    .east_eb_data_eject    (eb_data_eject[4]),
    .east_eb_data_token    (eb_data_token[4]),
    .east_eb_data_starve   (eb_data_starve[4]),
    .east_eb_data_reserve  (eb_data_reserve[4]),
    .east_eb_addr_valid    (eb_addr_valid[4]),
    .east_eb_addr_flit     (eb_addr_flit[4]),
    .east_eb_addr_dest     (eb_addr_dest[4]),
    .east_eb_addr_src      (eb_addr_src[4]),
    .east_eb_addr_eject    (eb_addr_eject[4]),
    .east_eb_addr_token    (eb_addr_token[4]),
    .east_eb_addr_starve   (eb_addr_starve[4]),
    .east_eb_addr_reserve  (eb_addr_reserve[4]),
    .east_wb_data_valid    (wb_data_valid[4]),
    .east_wb_data_flit     (wb_data_flit[4]),
    .east_wb_data_dest     (wb_data_dest[4]),
    .east_wb_data_src      (wb_data_src[4]),
    .east_wb_data_eject    (wb_data_eject[4]),
    .east_wb_data_token    (wb_data_token[4]),
    .east_wb_data_starve   (wb_data_starve[4]),
    .east_wb_data_reserve  (wb_data_reserve[4]),
    .east_wb_addr_valid    (wb_addr_valid[4]),
    .east_wb_addr_flit     (wb_addr_flit[4]),
    .east_wb_addr_dest     (wb_addr_dest[4]),
    .east_wb_addr_src      (wb_addr_src[4]),
    .east_wb_addr_eject    (wb_addr_eject[4]),
    .east_wb_addr_token    (wb_addr_token[4]),
    .east_wb_addr_starve   (wb_addr_starve[4]),
    .east_wb_addr_reserve  (wb_addr_reserve[4]),
    .tile_read_req_valid   (tile2_read_req_valid),
    .tile_read_req_ready   (tile2_read_req_ready),
    .tile_read_req_dest    (tile2_read_req_dest),
    .tile_read_req_flit    (tile2_read_req_flit),
    .tile_write_req_valid  (tile2_write_req_valid),
    .tile_write_req_ready  (tile2_write_req_ready),
    .tile_write_req_dest   (tile2_write_req_dest),
    .tile_write_req_flit   (tile2_write_req_flit),
    .tile_read_rsp_valid   (tile2_read_rsp_valid),
    .tile_read_rsp_ready   (tile2_read_rsp_ready),
    .tile_read_rsp_dest    (tile2_read_rsp_dest),
    .tile_read_rsp_flit    (tile2_read_rsp_flit),
    .tile_addr_eject_valid (tile2_addr_eject_valid),
    .tile_addr_eject_ready (tile2_addr_eject_ready),
    .tile_addr_eject_flit  (tile2_addr_eject_flit),
    .tile_data_eject_valid (tile2_data_eject_valid),
    .tile_data_eject_ready (tile2_data_eject_ready),
    .tile_data_eject_flit  (tile2_data_eject_flit),
    .reg_req               (stop_reg_req[2]),
    .reg_write             (stop_reg_write),
    .reg_addr              (stop_reg_addr),
    .reg_wdata             (stop_reg_wdata),
    .reg_ack               (stop_reg_ack[2]),
    .reg_rdata             (stop_reg_rdata[2]),
    .scan_en               (scan_en),
    .scan_in               (scan_in[15:8]),
    .scan_out              (stop_scan_out[2])
  );

  ring_stop u_stop3 (
    .clk                   (clk),
    .rst_n                 (stop_reset_n[3]),
    .stop_id               (position_id[4]),
    .west_eb_data_valid    (eb_data_valid[4]),
    .west_eb_data_flit     (eb_data_flit[4]),
    .west_eb_data_dest     (eb_data_dest[4]),
    .west_eb_data_src      (eb_data_src[4]),
    .west_eb_data_eject    (eb_data_eject[4]),
    .west_eb_data_token    (eb_data_token[4]),
    .west_eb_data_starve   (eb_data_starve[4]),
    .west_eb_data_reserve  (eb_data_reserve[4]),
    .west_eb_addr_valid    (eb_addr_valid[4]),
    .west_eb_addr_flit     (eb_addr_flit[4]),
    .west_eb_addr_dest     (eb_addr_dest[4]),
    .west_eb_addr_src      (eb_addr_src[4]),
    .west_eb_addr_eject    (eb_addr_eject[4]),
    .west_eb_addr_token    (eb_addr_token[4]),
    .west_eb_addr_starve   (eb_addr_starve[4]),
    .west_eb_addr_reserve  (eb_addr_reserve[4]),
    .west_wb_data_valid    (wb_data_valid[4]),
    .west_wb_data_flit     (wb_data_flit[4]),
    .west_wb_data_dest     (wb_data_dest[4]),
    .west_wb_data_src      (wb_data_src[4]),
    .west_wb_data_eject    (wb_data_eject[4]),
    .west_wb_data_token    (wb_data_token[4]),
    .west_wb_data_starve   (wb_data_starve[4]),
    .west_wb_data_reserve  (wb_data_reserve[4]),
    .west_wb_addr_valid    (wb_addr_valid[4]),
    .west_wb_addr_flit     (wb_addr_flit[4]),
    .west_wb_addr_dest     (wb_addr_dest[4]),
    .west_wb_addr_src      (wb_addr_src[4]),
    .west_wb_addr_eject    (wb_addr_eject[4]),
    .west_wb_addr_token    (wb_addr_token[4]),
    .west_wb_addr_starve   (wb_addr_starve[4]),
    .west_wb_addr_reserve  (wb_addr_reserve[4]),
    .east_eb_data_valid    (eb_data_valid[5]),
    .east_eb_data_flit     (eb_data_flit[5]),
    .east_eb_data_dest     (eb_data_dest[5]),
    .east_eb_data_src      (eb_data_src[5]),
    .east_eb_data_eject    (eb_data_eject[5]),
    .east_eb_data_token    (eb_data_token[5]),
    .east_eb_data_starve   (eb_data_starve[5]),
    .east_eb_data_reserve  (eb_data_reserve[5]),
    .east_eb_addr_valid    (eb_addr_valid[5]),
    .east_eb_addr_flit     (eb_addr_flit[5]),
    .east_eb_addr_dest     (eb_addr_dest[5]),
    .east_eb_addr_src      (eb_addr_src[5]),
    .east_eb_addr_eject    (eb_addr_eject[5]),
    .east_eb_addr_token    (eb_addr_token[5]),
    .east_eb_addr_starve   (eb_addr_starve[5]),
    .east_eb_addr_reserve  (eb_addr_reserve[5]),
    .east_wb_data_valid    (wb_data_valid[5]),
    .east_wb_data_flit     (wb_data_flit[5]),
    .east_wb_data_dest     (wb_data_dest[5]),
    .east_wb_data_src      (wb_data_src[5]),
    .east_wb_data_eject    (wb_data_eject[5]),
    .east_wb_data_token    (wb_data_token[5]),
    .east_wb_data_starve   (wb_data_starve[5]),
    .east_wb_data_reserve  (wb_data_reserve[5]),
    .east_wb_addr_valid    (wb_addr_valid[5]),
    .east_wb_addr_flit     (wb_addr_flit[5]),
    .east_wb_addr_dest     (wb_addr_dest[5]),
    .east_wb_addr_src      (wb_addr_src[5]),
    .east_wb_addr_eject    (wb_addr_eject[5]),
    .east_wb_addr_token    (wb_addr_token[5]),
    .east_wb_addr_starve   (wb_addr_starve[5]),
    .east_wb_addr_reserve  (wb_addr_reserve[5]),
    .tile_read_req_valid   (tile3_read_req_valid),
    .tile_read_req_ready   (tile3_read_req_ready),
    .tile_read_req_dest    (tile3_read_req_dest),
    .tile_read_req_flit    (tile3_read_req_flit),
    .tile_write_req_valid  (tile3_write_req_valid),
    .tile_write_req_ready  (tile3_write_req_ready),
    .tile_write_req_dest   (tile3_write_req_dest),
    .tile_write_req_flit   (tile3_write_req_flit),
    .tile_read_rsp_valid   (tile3_read_rsp_valid),
    .tile_read_rsp_ready   (tile3_read_rsp_ready),
    .tile_read_rsp_dest    (tile3_read_rsp_dest),
    .tile_read_rsp_flit    (tile3_read_rsp_flit),
    .tile_addr_eject_valid (tile3_addr_eject_valid),
    .tile_addr_eject_ready (tile3_addr_eject_ready),
    .tile_addr_eject_flit  (tile3_addr_eject_flit),
    .tile_data_eject_valid (tile3_data_eject_valid),
    .tile_data_eject_ready (tile3_data_eject_ready),
    .tile_data_eject_flit  (tile3_data_eject_flit),
    .reg_req               (stop_reg_req[3]),
    .reg_write             (stop_reg_write),
    .reg_addr              (stop_reg_addr),
    .reg_wdata             (stop_reg_wdata),
    .reg_ack               (stop_reg_ack[3]),
    .reg_rdata             (stop_reg_rdata[3]),
    .scan_en               (scan_en),
    .scan_in               (stop_scan_out[2]),
    .scan_out              (stop_scan_out[3])
  );

  // bridge
  bridge_stop u_bridge (
    .clk                   (clk),
    .rst_n                 (bridge_reset_n),
    .scan_en               (scan_en),
    .stop_id               (position_id[BRIDGE_POSITION]),
    .west_eb_data_valid    (eb_data_valid[2]),
    .west_eb_data_flit     (eb_data_flit[2]),
    .west_eb_data_dest     (eb_data_dest[2]),
    .west_eb_data_src      (eb_data_src[2]),
    .west_eb_data_eject    (eb_data_eject[2]),
    .west_eb_data_token    (eb_data_token[2]),
    .west_eb_data_starve   (eb_data_starve[2]),
    .west_eb_data_reserve  (eb_data_reserve[2]),
    .west_eb_addr_valid    (eb_addr_valid[2]),
    .west_eb_addr_flit     (eb_addr_flit[2]),
    .west_eb_addr_dest     (eb_addr_dest[2]),
    .west_eb_addr_src      (eb_addr_src[2]),
    .west_eb_addr_eject    (eb_addr_eject[2]),
    .west_eb_addr_token    (eb_addr_token[2]),
    .west_eb_addr_starve   (eb_addr_starve[2]),
    .west_eb_addr_reserve  (eb_addr_reserve[2]),
    .west_wb_data_valid    (wb_data_valid[2]),
    .west_wb_data_flit     (wb_data_flit[2]),
    .west_wb_data_dest     (wb_data_dest[2]),
    .west_wb_data_src      (wb_data_src[2]),
    .west_wb_data_eject    (wb_data_eject[2]),
    .west_wb_data_token    (wb_data_token[2]),
    .west_wb_data_starve   (wb_data_starve[2]),
    .west_wb_data_reserve  (wb_data_reserve[2]),
    .west_wb_addr_valid    (wb_addr_valid[2]),
    .west_wb_addr_flit     (wb_addr_flit[2]),
    .west_wb_addr_dest     (wb_addr_dest[2]),
    .west_wb_addr_src      (wb_addr_src[2]),
    .west_wb_addr_eject    (wb_addr_eject[2]),
    .west_wb_addr_token    (wb_addr_token[2]),
    .west_wb_addr_starve   (wb_addr_starve[2]),
    .west_wb_addr_reserve  (wb_addr_reserve[2]),
    .east_eb_data_valid    (eb_data_valid[3]),
    .east_eb_data_flit     (eb_data_flit[3]),
    .east_eb_data_dest     (eb_data_dest[3]),
    .east_eb_data_src      (eb_data_src[3]),
    .east_eb_data_eject    (eb_data_eject[3]),
    .east_eb_data_token    (eb_data_token[3]),
    .east_eb_data_starve   (eb_data_starve[3]),
    .east_eb_data_reserve  (eb_data_reserve[3]),
    .east_eb_addr_valid    (eb_addr_valid[3]),
    .east_eb_addr_flit     (eb_addr_flit[3]),
    .east_eb_addr_dest     (eb_addr_dest[3]),
    .east_eb_addr_src      (eb_addr_src[3]),
    .east_eb_addr_eject    (eb_addr_eject[3]),
    .east_eb_addr_token    (eb_addr_token[3]),
    .east_eb_addr_starve   (eb_addr_starve[3]),
    .east_eb_addr_reserve  (eb_addr_reserve[3]),
    .east_wb_data_valid    (wb_data_valid[3]),
    .east_wb_data_flit     (wb_data_flit[3]),
    .east_wb_data_dest     (wb_data_dest[3]),
    .east_wb_data_src      (wb_data_src[3]),
    .east_wb_data_eject    (wb_data_eject[3]),
    .east_wb_data_token    (wb_data_token[3]),
    .east_wb_data_starve   (wb_data_starve[3]),
    .east_wb_data_reserve  (wb_data_reserve[3]),
    .east_wb_addr_valid    (wb_addr_valid[3]),
    .east_wb_addr_flit     (wb_addr_flit[3]),
    .east_wb_addr_dest     (wb_addr_dest[3]),
    .east_wb_addr_src      (wb_addr_src[3]),
    .east_wb_addr_eject    (wb_addr_eject[3]),
    .east_wb_addr_token    (wb_addr_token[3]),
    .east_wb_addr_starve   (wb_addr_starve[3]),
    .east_wb_addr_reserve  (wb_addr_reserve[3]),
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
    .data_threshold        (bridge_data_threshold),
    .addr_threshold        (bridge_addr_threshold),
    .link_up_local         (link_up_local),
    .link_up_far           (link_up_far)
  );

  // registers
  register_block u_registers (
    .clk                   (clk),
    .rst_n                 (register_reset_n),
    .rst_next_n            (reset_n_sync),
    .reg_req               (reg_req),
    .reg_write             (reg_write),
    .reg_addr              (reg_addr),
    .reg_wdata             (reg_wdata),
    .reg_ack               (reg_ack),
    .reg_rdata             (reg_rdata),
    .quadrant_id           (quadrant_id),
    .link_up_local         (link_up_local),
    .link_up_far           (link_up_far),
    .bridge_data_threshold (bridge_data_threshold),
    .bridge_addr_threshold (bridge_addr_threshold),
    .stop_reg_req          (stop_reg_req),
    .stop_reg_write        (stop_reg_write),
    .stop_reg_addr         (stop_reg_addr),
    .stop_reg_wdata        (stop_reg_wdata),
    .stop_reg_ack          (stop_reg_ack),
    .stop_reg_rdata        (stop_reg_rdata)
  );

  // scan outputs
  assign scan_out = {stop_scan_out[3], stop_scan_out[0]};

endmodule
