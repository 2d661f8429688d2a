// Egress queue of the bridge for one layer and direction
//
// Flits ejected from the ring wait here for the link. The data layer keeps
// 128 flits in five 128x64 macros behind an eject register, and the macro
// outputs serve as the head, read ahead whenever the head is empty or
// leaving. The address layer keeps 8 flits in flops and writes them straight
// from the ring input. The head also carries the direction in which the
// mirror bridge will inject the flit, which selects the credit the link needs.
module bridge_egress
  import majorca_pkg::*;
#(
  parameter bit DATA_LAYER = 1'b1,
  parameter int WIDTH = DATA_LAYER ? DATA_W : ADDR_W,
  parameter int DEPTH = DATA_LAYER ? BRIDGE_DATA_DEPTH : BRIDGE_ADDR_DEPTH,
  localparam int COUNT_W = $clog2(DEPTH + 1)
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [STOP_W-1:0] self_stop,

  // ejected flit from the ring
  input  logic              arrive,
  input  logic              arrive_hint,
  input  logic [WIDTH-1:0]  arrive_flit,
  input  logic [NODE_W-1:0] arrive_dest,

  // head toward the link
  output logic              head_valid,
  output logic [WIDTH-1:0]  head_flit,
  output logic [NODE_W-1:0] head_dest,
  output logic              head_westbound,
  input  logic              take,

  // flits held, for the tracker check
  output logic [COUNT_W-1:0] level
);

  localparam int POINTER_W = $clog2(DEPTH);

  // eastbound distance from this stop decides the mirror's direction
  function automatic logic westbound_from(input logic [STOP_W-1:0] self, input logic [STOP_W-1:0] target);
    logic [STOP_W:0] distance;
    distance = (target >= self) ? {1'b0, target} - {1'b0, self} : {1'b0, target} + (STOP_W + 1)'(RING_STOPS) - {1'b0, self};
    return (distance == '0) || (distance > (STOP_W + 1)'(RING_STOPS / 2));
  endfunction

  if (DATA_LAYER) begin : g_macro

    logic                    eject_valid;
    logic [WIDTH-1:0]        eject_flit;
    logic [NODE_W-1:0]       eject_dest;
    logic                    eject_clock;
    logic [POINTER_W-1:0]    write_pointer;
    logic [POINTER_W-1:0]    read_pointer;
    logic [POINTER_W:0]      stored;
    logic                    read;
    logic [NODE_W:0]         side [DEPTH];

    // eject register
    clock_gate u_eject_gate (
      .clk        (clk),
      .enable     (arrive_hint),
      .scan_en    (scan_en),
      .gated_clk  (eject_clock)
    );

    always_ff @(posedge eject_clock) begin
      eject_flit <= arrive_flit;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        eject_valid <= 1'b0;
      end else begin
        eject_valid <= arrive;
      end
      eject_dest <= arrive_dest;
    end

    // destination and direction beside the macros
    // The direction is stored rather than derived at the head, which would
    // put the arithmetic behind the 128-way select.
    always_ff @(posedge clk) begin
      if (eject_valid) begin
        side[write_pointer] <= {westbound_from(self_stop, eject_dest[STOP_W-1:0]), eject_dest};
      end
    end

    // macro read ahead
    assign read = (stored != '0) && (!head_valid || take);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer <= '0;
        stored <= '0;
        head_valid <= 1'b0;
      end else begin
        if (eject_valid) begin
          write_pointer <= write_pointer + 1'b1;
        end
        if (read) begin
          read_pointer <= read_pointer + 1'b1;
        end
        stored <= stored + (POINTER_W + 1)'(eject_valid) - (POINTER_W + 1)'(read);
        head_valid <= read || (head_valid && !take);
      end
    end

    always_ff @(posedge clk) begin
      if (read) begin
        {head_westbound, head_dest} <= side[read_pointer];
      end
    end

    assign level = COUNT_W'(stored) + COUNT_W'(eject_valid) + COUNT_W'(head_valid);

    // five macros side by side
    for (genvar m = 0; m < WIDTH / 64; m++) begin : g_bank
      sram_1r1w_128x64 u_bank (
        .clk           (clk),
        .write_enable  (eject_valid),
        .write_address (write_pointer),
        .write_data    (eject_flit[64*m +: 64]),
        .read_enable   (read),
        .read_address  (read_pointer),
        .read_data     (head_flit[64*m +: 64])
      );
    end

  end else begin : g_flops

    logic [DEPTH-1:0]        write_select;
    logic [DEPTH-1:0]        read_select;
    logic [POINTER_W:0]      count;
    logic                    full;
    logic [WIDTH-1:0]        entry_flit [DEPTH];
    logic [NODE_W:0]         entry_side [DEPTH];
    logic [DEPTH-1:0]        entry_clock;
    logic [DEPTH-1:0]        following_select;
    logic                    following_westbound;
    logic                    arrive_westbound;
    logic                    westbound;
    logic                    stored_westbound;

    assign full = (count == (POINTER_W + 1)'(DEPTH));

    // entries
    // The free entry at the write pointer takes every candidate flit, so the
    // late eject bit steers only the pointer and not the payload.
    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      clock_gate u_gate (
        .clk        (clk),
        .enable     (arrive_hint && !full && write_select[e]),
        .scan_en    (scan_en),
        .gated_clk  (entry_clock[e])
      );

      logic [WIDTH-1:0] flit;
      logic [NODE_W:0]  side;

      always_ff @(posedge entry_clock[e]) begin
        flit <= arrive_flit;
        side <= {westbound_from(self_stop, arrive_dest[STOP_W-1:0]), arrive_dest};
      end

      assign entry_flit[e] = flit;
      assign entry_side[e] = side;
    end

    // one-hot pointers
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_select <= DEPTH'(1);
        read_select <= DEPTH'(1);
        count <= '0;
      end else begin
        if (arrive) begin
          write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
        end
        if (take) begin
          read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
        end
        count <= count + (POINTER_W + 1)'(arrive) - (POINTER_W + 1)'(take);
      end
    end

    assign head_valid = (count != '0);
    assign level = COUNT_W'(count);

    // head select
    always_comb begin
      head_flit = '0;
      {stored_westbound, head_dest} = '0;
      following_westbound = 1'b0;
      for (int e = 0; e < DEPTH; e++) begin
        head_flit = head_flit | ({WIDTH{read_select[e]}} & entry_flit[e]);
        {stored_westbound, head_dest} = {stored_westbound, head_dest} | ({(NODE_W + 1){read_select[e]}} & entry_side[e]);
        following_westbound = following_westbound | (following_select[e] & entry_side[e][NODE_W]);
      end
    end

    // head direction
    // The link's credit choice starts from this bit, so it is kept in a
    // register, loaded with the next head's direction ahead of time.
    assign following_select = {read_select[DEPTH-2:0], read_select[DEPTH-1]};
    assign arrive_westbound = westbound_from(self_stop, arrive_dest[STOP_W-1:0]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        westbound <= 1'b0;
      end else if (take) begin
        westbound <= (count > (POINTER_W + 1)'(1)) ? following_westbound : arrive_westbound;
      end else if (count == '0) begin
        westbound <= arrive_westbound;
      end
    end

    assign head_westbound = westbound;

    // the credit tracker keeps the queue from overflowing
    assert property (@(posedge clk) disable iff (!rst_n) !(arrive && full));

    // the registered direction belongs to the head
    assert property (@(posedge clk) disable iff (!rst_n) !head_valid || westbound == stored_westbound);

  end

endmodule
