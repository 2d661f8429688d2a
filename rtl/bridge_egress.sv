// Egress queue of the bridge for one layer and direction
//
// Flits ejected from the ring wait here for the link. The data layer keeps
// 128 flits in five 128x64 macros behind an eject register, and the macro
// outputs serve as the head, read ahead whenever the head is empty or
// leaving. The address layer keeps 8 flits in flops and writes them straight
// from the ring input. The head also carries the direction in which the
// mirror bridge will inject the flit, which selects the credit the link needs.
// Wide selects run from registers that are copied until none drives more than
// about 40 loads.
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
  input  logic [2**STOP_W-1:0] westbound_to,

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
  localparam int SLICE = 40;
  localparam int SLICES = (WIDTH + SLICE - 1) / SLICE;

  logic running;

  // local reset
  // Kept apart from the equal registers of the other bridge units, which
  // synthesis would otherwise merge into one flop with one large tree.
  (* keep *) always_ff @(posedge clk) begin
    running <= rst_n;
  end

  if (DATA_LAYER) begin : g_macro

    logic                    eject_valid;
    logic [WIDTH-1:0]        eject_flit;
    logic [NODE_W-1:0]       eject_dest;
    logic                    eject_westbound;
    logic                    eject_clock;
    logic [POINTER_W-1:0]    write_pointer;
    logic [POINTER_W-1:0]    read_pointer;
    logic [POINTER_W:0]      stored;
    logic [POINTER_W:0]      stored_next;
    logic                    waiting;
    logic                    read;
    logic [NODE_W:0]         side [DEPTH];
    logic [DEPTH-1:0]        side_select;
    logic                    side_clock;
    logic [NODE_W:0]         side_head;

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
      if (!running) begin
        eject_valid <= 1'b0;
      end else begin
        eject_valid <= arrive;
      end
      eject_dest <= arrive_dest;
      eject_westbound <= westbound_to[arrive_dest[STOP_W-1:0]];
    end

    // destination and direction beside the macros
    // The direction is stored rather than derived at the head, which would
    // put the arithmetic behind the 128-way select. It is worked out in the
    // eject register, so the write into 128 entries starts at a flop.
    always_ff @(posedge clk) begin
      if (eject_valid) begin
        side[write_pointer] <= {eject_westbound, eject_dest};
      end
    end

    // macro read ahead
    // The read starts from a flag register rather than a decode of the count.
    assign read = waiting && (!head_valid || take);
    assign stored_next = stored + (POINTER_W + 1)'(eject_valid) - (POINTER_W + 1)'(read);

    always_ff @(posedge clk) begin
      if (!running) begin
        write_pointer <= '0;
        read_pointer <= '0;
        stored <= '0;
        waiting <= 1'b0;
        head_valid <= 1'b0;
      end else begin
        if (eject_valid) begin
          write_pointer <= write_pointer + 1'b1;
        end
        if (read) begin
          read_pointer <= read_pointer + 1'b1;
        end
        stored <= stored_next;
        waiting <= stored_next != '0;
        head_valid <= read || (head_valid && !take);
      end
    end

    // side read
    // A one-hot copy of the read pointer selects the side entry, because a
    // 128-way mux on the binary pointer was far too slow.
    clock_gate u_side_gate (
      .clk        (clk),
      .enable     (read || !running),
      .scan_en    (scan_en),
      .gated_clk  (side_clock)
    );

    always_ff @(posedge side_clock) begin
      if (!running) begin
        side_select <= DEPTH'(1);
      end else begin
        side_select <= {side_select[DEPTH-2:0], side_select[DEPTH-1]};
      end
    end

    always_comb begin
      side_head = '0;
      for (int e = 0; e < DEPTH; e++) begin
        side_head = side_head | ({(NODE_W + 1){side_select[e]}} & side[e]);
      end
    end

    always_ff @(posedge clk) begin
      if (read) begin
        {head_westbound, head_dest} <= side_head;
      end
    end

    // the one-hot copy follows the pointer
    assert property (@(posedge clk) disable iff (!running) side_select == DEPTH'(1) << read_pointer);
    assert property (@(posedge clk) disable iff (!running) waiting == (stored != '0));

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
    logic [SLICES:0][DEPTH-1:0] read_select;
    logic [POINTER_W:0]      count;
    logic [POINTER_W:0]      count_next;
    logic                    select_clock;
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
        side <= {westbound_to[arrive_dest[STOP_W-1:0]], arrive_dest};
      end

      assign entry_flit[e] = flit;
      assign entry_side[e] = side;
    end

    // one-hot pointers
    // The read select has a copy for every 40 bits of the head and one for
    // the side fields. Each copy rotates from its own state, so synthesis
    // keeps them apart, and the link's take reaches them through one clock
    // gate. The head's valid is a register of its own for the arbiter.
    assign count_next = count + (POINTER_W + 1)'(arrive) - (POINTER_W + 1)'(take);

    always_ff @(posedge clk) begin
      if (!running) begin
        write_select <= DEPTH'(1);
        count <= '0;
        head_valid <= 1'b0;
      end else begin
        if (arrive) begin
          write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
        end
        count <= count_next;
        head_valid <= count_next != '0;
      end
    end

    clock_gate u_select_gate (
      .clk        (clk),
      .enable     (take || !running),
      .scan_en    (scan_en),
      .gated_clk  (select_clock)
    );

    for (genvar c = 0; c <= SLICES; c++) begin : g_copy
      always_ff @(posedge select_clock) begin
        if (!running) begin
          read_select[c] <= DEPTH'(1);
        end else begin
          read_select[c] <= {read_select[c][DEPTH-2:0], read_select[c][DEPTH-1]};
        end
      end
    end

    assign level = COUNT_W'(count);

    // head select
    for (genvar s = 0; s < SLICES; s++) begin : g_slice
      localparam int LOW = s * SLICE;
      localparam int BITS = (WIDTH - LOW < SLICE) ? WIDTH - LOW : SLICE;

      logic [BITS-1:0] part;

      always_comb begin
        part = '0;
        for (int e = 0; e < DEPTH; e++) begin
          part = part | ({BITS{read_select[s][e]}} & entry_flit[e][LOW +: BITS]);
        end
      end

      assign head_flit[LOW +: BITS] = part;
    end

    always_comb begin
      {stored_westbound, head_dest} = '0;
      following_westbound = 1'b0;
      for (int e = 0; e < DEPTH; e++) begin
        {stored_westbound, head_dest} = {stored_westbound, head_dest} | ({(NODE_W + 1){read_select[SLICES][e]}} & entry_side[e]);
        following_westbound = following_westbound | (following_select[e] & entry_side[e][NODE_W]);
      end
    end

    // head direction
    // The link's credit choice starts from this bit, so it is kept in a
    // register, loaded with the next head's direction ahead of time.
    assign following_select = {read_select[SLICES][DEPTH-2:0], read_select[SLICES][DEPTH-1]};
    assign arrive_westbound = westbound_to[arrive_dest[STOP_W-1:0]];

    always_ff @(posedge clk) begin
      if (!running) begin
        westbound <= 1'b0;
      end else if (take) begin
        westbound <= (count > (POINTER_W + 1)'(1)) ? following_westbound : arrive_westbound;
      end else if (count == '0) begin
        westbound <= arrive_westbound;
      end
    end

    assign head_westbound = westbound;

    // the credit tracker keeps the queue from overflowing
    assert property (@(posedge clk) disable iff (!running) !(arrive && full));

    // the registered direction belongs to the head
    assert property (@(posedge clk) disable iff (!running) !head_valid || westbound == stored_westbound);

    // the select copies agree, and the valid register follows the count
    assert property (@(posedge clk) disable iff (!running) read_select == {(SLICES + 1){read_select[0]}});
    assert property (@(posedge clk) disable iff (!running) head_valid == (count != '0));

  end

endmodule
