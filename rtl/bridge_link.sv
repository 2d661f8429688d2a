// Link side of the bridge: link registers, link-up, credits and egress arbiter
//
// Every link signal is registered on the way out and on the way in. After
// reset the local link-up stays low for the settle time, and nothing that
// arrives before it rises, or while the far side is down, is kept. Each layer
// sends at most one flit a cycle, alternating between the two directions'
// egress heads, and only against a credit for the mirror's ingress queue that
// the flit will enter.
module bridge_link
  import majorca_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic [2**STOP_W-1:0]         westbound_to,

  // link port
  output logic                         bridge_data_out_valid,
  output logic [DATA_W-1:0]            bridge_data_out_flit,
  output logic [NODE_W-1:0]            bridge_data_out_dest,
  output logic                         bridge_addr_out_valid,
  output logic [ADDR_W-1:0]            bridge_addr_out_flit,
  output logic [NODE_W-1:0]            bridge_addr_out_dest,
  output logic [3:0]                   bridge_credit_out,
  output logic                         bridge_link_up_out,
  input  logic                         bridge_data_in_valid,
  input  logic [DATA_W-1:0]            bridge_data_in_flit,
  input  logic [NODE_W-1:0]            bridge_data_in_dest,
  input  logic                         bridge_addr_in_valid,
  input  logic [ADDR_W-1:0]            bridge_addr_in_flit,
  input  logic [NODE_W-1:0]            bridge_addr_in_dest,
  input  logic [3:0]                   bridge_credit_in,
  input  logic                         bridge_link_up_in,

  // egress heads, index 0 eastbound and 1 westbound
  input  logic [1:0]                   data_head_valid,
  input  logic [1:0][DATA_W-1:0]       data_head_flit,
  input  logic [1:0][NODE_W-1:0]       data_head_dest,
  input  logic [1:0]                   data_head_westbound,
  output logic [1:0]                   data_take,
  input  logic [1:0]                   addr_head_valid,
  input  logic [1:0][ADDR_W-1:0]       addr_head_flit,
  input  logic [1:0][NODE_W-1:0]       addr_head_dest,
  input  logic [1:0]                   addr_head_westbound,
  output logic [1:0]                   addr_take,

  // ingress queues
  output logic                         link_open,
  output logic [3:0]                   ingress_arrive,
  output logic [DATA_W-1:0]            ingress_data_flit,
  output logic [NODE_W-1:0]            ingress_data_dest,
  output logic [ADDR_W-1:0]            ingress_addr_flit,
  output logic [NODE_W-1:0]            ingress_addr_dest,
  input  logic [3:0]                   ingress_grant,

  // status
  output logic                         link_up_local,
  output logic                         link_up_far
);

  logic                           running;
  logic [$clog2(LINK_SETTLE)-1:0] settle;
  logic                           data_in_valid;
  logic                           addr_in_valid;
  logic [3:0]                     credit_in;
  logic                           data_in_clock;
  logic                           addr_in_clock;
  logic [3:0][3:0]                credits;
  logic [3:0]                     credit_used;
  logic                           data_priority;
  logic                           addr_priority;
  logic [1:0]                     data_ready;
  logic [1:0]                     addr_ready;
  logic                           data_send;
  logic                           addr_send;
  logic                           data_pick;
  logic                           addr_pick;
  logic                           data_out_clock;
  logic                           addr_out_clock;

  // local reset
  // Kept apart from the equal registers of the other bridge units, which
  // synthesis would otherwise merge into one flop with one large tree.
  (* keep *) always_ff @(posedge clk) begin
    running <= rst_n;
  end

  // settle time
  always_ff @(posedge clk) begin
    if (!running) begin
      settle <= '0;
      link_up_local <= 1'b0;
    end else begin
      if (!link_up_local) begin
        settle <= settle + 1'b1;
      end
      if (settle == ($clog2(LINK_SETTLE))'(LINK_SETTLE - 1)) begin
        link_up_local <= 1'b1;
      end
    end
  end

  assign bridge_link_up_out = link_up_local;

  // input registers
  clock_gate u_data_in_gate (
    .clk        (clk),
    .enable     (bridge_data_in_valid),
    .scan_en    (scan_en),
    .gated_clk  (data_in_clock)
  );

  clock_gate u_addr_in_gate (
    .clk        (clk),
    .enable     (bridge_addr_in_valid),
    .scan_en    (scan_en),
    .gated_clk  (addr_in_clock)
  );

  always_ff @(posedge data_in_clock) begin
    ingress_data_flit <= bridge_data_in_flit;
    ingress_data_dest <= bridge_data_in_dest;
  end

  always_ff @(posedge addr_in_clock) begin
    ingress_addr_flit <= bridge_addr_in_flit;
    ingress_addr_dest <= bridge_addr_in_dest;
  end

  always_ff @(posedge clk) begin
    if (!running) begin
      data_in_valid <= 1'b0;
      addr_in_valid <= 1'b0;
      credit_in <= '0;
      link_up_far <= 1'b0;
    end else begin
      data_in_valid <= bridge_data_in_valid;
      addr_in_valid <= bridge_addr_in_valid;
      credit_in <= bridge_credit_in;
      link_up_far <= bridge_link_up_in;
    end
  end

  // flits and credits count only while both sides are up
  assign link_open = link_up_local && link_up_far;

  // The direction comes from a static table, so an arriving flit picks its
  // queue with a lookup rather than the distance arithmetic, because the
  // arrive strobes fan out over the whole queue.
  assign ingress_arrive[0] = link_open && data_in_valid && !westbound_to[ingress_data_dest[STOP_W-1:0]];
  assign ingress_arrive[1] = link_open && data_in_valid && westbound_to[ingress_data_dest[STOP_W-1:0]];
  assign ingress_arrive[2] = link_open && addr_in_valid && !westbound_to[ingress_addr_dest[STOP_W-1:0]];
  assign ingress_arrive[3] = link_open && addr_in_valid && westbound_to[ingress_addr_dest[STOP_W-1:0]];

  always_ff @(posedge clk) begin
    if (!running) begin
      bridge_credit_out <= '0;
    end else begin
      bridge_credit_out <= ingress_grant;
    end
  end

  // egress arbiter
  for (genvar d = 0; d < 2; d++) begin : g_ready
    assign data_ready[d] = data_head_valid[d] && (credits[data_head_westbound[d] ? 1 : 0] != '0);
    assign addr_ready[d] = addr_head_valid[d] && (credits[addr_head_westbound[d] ? 3 : 2] != '0);
  end

  assign data_pick = data_ready[1] && (data_priority || !data_ready[0]);
  assign addr_pick = addr_ready[1] && (addr_priority || !addr_ready[0]);
  assign data_send = link_open && (data_ready != '0);
  assign addr_send = link_open && (addr_ready != '0);

  assign data_take[0] = data_send && !data_pick;
  assign data_take[1] = data_send && data_pick;
  assign addr_take[0] = addr_send && !addr_pick;
  assign addr_take[1] = addr_send && addr_pick;

  always_ff @(posedge clk) begin
    if (!running) begin
      data_priority <= 1'b0;
      addr_priority <= 1'b0;
    end else begin
      if (data_send) begin
        data_priority <= !data_pick;
      end
      if (addr_send) begin
        addr_priority <= !addr_pick;
      end
    end
  end

  // credits held for the mirror's ingress queues, numbered as on the ports
  assign credit_used[0] = data_send && !data_head_westbound[data_pick];
  assign credit_used[1] = data_send && data_head_westbound[data_pick];
  assign credit_used[2] = addr_send && !addr_head_westbound[addr_pick];
  assign credit_used[3] = addr_send && addr_head_westbound[addr_pick];

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      if (!running || !link_open) begin
        credits[q] <= '0;
      end else begin
        credits[q] <= credits[q] + 4'(credit_in[q]) - 4'(credit_used[q]);
      end
    end
  end

  // output registers
  // The gates also open in reset so that the destinations start at zero.
  clock_gate u_data_out_gate (
    .clk        (clk),
    .enable     (data_send || !running),
    .scan_en    (scan_en),
    .gated_clk  (data_out_clock)
  );

  clock_gate u_addr_out_gate (
    .clk        (clk),
    .enable     (addr_send || !running),
    .scan_en    (scan_en),
    .gated_clk  (addr_out_clock)
  );

  always_ff @(posedge data_out_clock) begin
    bridge_data_out_flit <= data_head_flit[data_pick];
  end

  always_ff @(posedge addr_out_clock) begin
    bridge_addr_out_flit <= addr_head_flit[addr_pick];
  end

  always_ff @(posedge data_out_clock) begin
    if (!running) begin
      bridge_data_out_dest <= '0;
    end else begin
      bridge_data_out_dest <= data_head_dest[data_pick];
    end
  end

  always_ff @(posedge addr_out_clock) begin
    if (!running) begin
      bridge_addr_out_dest <= '0;
    end else begin
      bridge_addr_out_dest <= addr_head_dest[addr_pick];
    end
  end

  always_ff @(posedge clk) begin
    if (!running) begin
      bridge_data_out_valid <= 1'b0;
      bridge_addr_out_valid <= 1'b0;
    end else begin
      bridge_data_out_valid <= data_send;
      bridge_addr_out_valid <= addr_send;
    end
  end

  // the mirror grants at most one credit per entry
  for (genvar q = 0; q < 4; q++) begin : g_credit_check
    assert property (@(posedge clk) disable iff (!running) credits[q] <= 4'(INGRESS_DEPTH));
  end

endmodule
