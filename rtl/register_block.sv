// Register port of the quadrant, its own registers and the bus to the stops
//
// A request on the port is captured once, decoded by reg_addr[9:7] and then
// either served from the quadrant slice or forwarded on the registered bus
// to one ring-stop slice, whose acknowledge and read data come back through
// a register to reg_ack and reg_rdata. Slices 5 to 7 and unused offsets
// read zero and ignore writes. The port's two output registers take the
// reset one stage ahead of the block, so they are clear from the edge at
// which the block enters reset.
module register_block
  import majorca_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 rst_next_n,

  // quadrant register port
  input  logic                                 reg_req,
  input  logic                                 reg_write,
  input  logic [REG_ADDR_W-1:0]                reg_addr,
  input  logic [REG_DATA_W-1:0]                reg_wdata,
  output logic                                 reg_ack,
  output logic [REG_DATA_W-1:0]                reg_rdata,

  // quadrant slice fields
  input  logic [NODE_W-1:0]                    quadrant_id,
  input  logic                                 link_up_local,
  input  logic                                 link_up_far,
  output logic [THRESHOLD_W-1:0]               bridge_data_threshold,
  output logic [THRESHOLD_W-1:0]               bridge_addr_threshold,

  // bus to the stop slices
  output logic [3:0]                           stop_reg_req,
  output logic                                 stop_reg_write,
  output logic [REG_OFFSET_W-1:0]              stop_reg_addr,
  output logic [REG_DATA_W-1:0]                stop_reg_wdata,
  input  logic [3:0]                           stop_reg_ack,
  input  logic [3:0][REG_DATA_W-1:0]           stop_reg_rdata
);

  localparam logic [REG_OFFSET_W-1:0] QUAD_ID = 7'h00;
  localparam logic [REG_OFFSET_W-1:0] BRIDGE_STATUS = 7'h01;
  localparam logic [REG_OFFSET_W-1:0] BRIDGE_DATA_THRESHOLD = 7'h02;
  localparam logic [REG_OFFSET_W-1:0] BRIDGE_ADDR_THRESHOLD = 7'h03;

  localparam logic [THRESHOLD_W-1:0] FLOOR = THRESHOLD_W'(THRESHOLD_FLOOR);
  localparam logic [THRESHOLD_W-1:0] RESET_VALUE = THRESHOLD_W'(THRESHOLD_RESET);

  logic                    busy;
  logic                    local_pending;
  logic [2:0]              slice;
  logic                    write;
  logic [REG_OFFSET_W-1:0] offset;
  logic [REG_DATA_W-1:0]   wdata;
  logic [2:0]              request_slice;
  logic                    accept;
  logic                    stop_done;
  logic [REG_DATA_W-1:0]   stop_rdata;
  logic [REG_DATA_W-1:0]   local_rdata;
  logic [THRESHOLD_W-1:0]  threshold_write;

  // accept a new request
  // The requester still holds reg_req in the acknowledge cycle, so a request
  // is taken only when we are idle and not acknowledging.
  assign accept = reg_req & ~busy & ~reg_ack;
  assign request_slice = reg_addr[REG_ADDR_W-1:REG_OFFSET_W];

  always_ff @(posedge clk) begin
    if (accept) begin
      slice <= request_slice;
      write <= reg_write;
      offset <= reg_addr[REG_OFFSET_W-1:0];
      wdata <= reg_wdata;
    end
  end

  // request state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      local_pending <= 1'b0;
      stop_reg_req <= '0;
    end else begin
      if (accept) begin
        busy <= 1'b1;
      end else if (local_pending | stop_done) begin
        busy <= 1'b0;
      end

      local_pending <= accept & ((request_slice == 3'd0) | (request_slice > 3'd4));

      for (int i = 0; i < 4; i++) begin
        if (accept && request_slice == 3'(i + 1)) begin
          stop_reg_req[i] <= 1'b1;
        end else if (stop_reg_ack[i]) begin
          stop_reg_req[i] <= 1'b0;
        end
      end
    end
  end

  assign stop_reg_write = write;
  assign stop_reg_addr = offset;
  assign stop_reg_wdata = wdata;

  // stop slice answer
  // Only the stop's field bits are read. The partition ties its read data
  // above them to zero, so its timing view has no arc from those outputs,
  // and a top that read them would take in outputs that sign-off can only
  // treat as asynchronous (quadrant sign-off on qt-8, crossings: 96 unlisted
  // crossings from u_stop*.reg_rdata[31:8]).
  always_comb begin
    stop_done = 1'b0;
    stop_rdata = '0;
    for (int i = 0; i < 4; i++) begin
      if (stop_reg_req[i] && stop_reg_ack[i]) begin
        stop_done = 1'b1;
        stop_rdata[STOP_FIELD_W-1:0] = stop_reg_rdata[i][STOP_FIELD_W-1:0];
      end
    end
  end

  // quadrant slice read
  always_comb begin
    local_rdata = '0;
    if (slice == 3'd0) begin
      case (offset)
        QUAD_ID: local_rdata[NODE_W-1:0] = quadrant_id;
        BRIDGE_STATUS: local_rdata[1:0] = {link_up_far, link_up_local};
        BRIDGE_DATA_THRESHOLD: local_rdata[THRESHOLD_W-1:0] = bridge_data_threshold;
        BRIDGE_ADDR_THRESHOLD: local_rdata[THRESHOLD_W-1:0] = bridge_addr_threshold;
        default: local_rdata = '0;
      endcase
    end
  end

  // thresholds
  assign threshold_write = (wdata[THRESHOLD_W-1:0] < FLOOR) ? FLOOR : wdata[THRESHOLD_W-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bridge_data_threshold <= RESET_VALUE;
      bridge_addr_threshold <= RESET_VALUE;
    end else if (local_pending && write && slice == 3'd0) begin
      if (offset == BRIDGE_DATA_THRESHOLD) begin
        bridge_data_threshold <= threshold_write;
      end
      if (offset == BRIDGE_ADDR_THRESHOLD) begin
        bridge_addr_threshold <= threshold_write;
      end
    end
  end

  // acknowledge and read data
  // Read data is zero for a write. Both registers are cleared by the stage
  // that feeds the block's reset register, because a request in flight
  // would otherwise load its read data at that edge and show it without
  // its acknowledge.
  always_ff @(posedge clk) begin
    if (!rst_next_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= local_pending | stop_done;
      if (local_pending) begin
        reg_rdata <= write ? '0 : local_rdata;
      end else if (stop_done) begin
        reg_rdata <= write ? '0 : stop_rdata;
      end else begin
        reg_rdata <= '0;
      end
    end
  end

  // the stops' read data above their fields
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  always_comb begin
    unused = 1'b0;
    for (int i = 0; i < 4; i++) begin
      unused = unused ^ (^stop_reg_rdata[i][REG_DATA_W-1:STOP_FIELD_W]);
    end
  end
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
