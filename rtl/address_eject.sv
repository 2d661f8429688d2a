// Address ejection buffers of a ring stop, eight flits per direction in flops,
// and the tile's address output. An ejected flit is written straight from
// the ring input into the entry at the write pointer. The two buffers drain
// in turn, round robin among the non-empty ones, through a two-entry skid,
// and each flit that leaves a buffer is reported to that lane's tracker.
module address_eject
  import majorca_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // ejected flits, [0] eastbound and [1] westbound
  input  logic [1:0]        eject,
  input  logic [ADDR_W-1:0] eject_flit [2],

  // flits that left each buffer
  output logic [1:0]        take,

  // tile
  output logic              tile_valid,
  input  logic              tile_ready,
  output logic [ADDR_W-1:0] tile_flit
);

  localparam int DEPTH = ADDR_EJECT_DEPTH;
  localparam int POINTER_W = $clog2(DEPTH);

  logic [1:0][POINTER_W-1:0] write_pointer;
  logic [1:0][POINTER_W-1:0] read_pointer;
  logic [1:0][POINTER_W:0]   count;
  logic [1:0]           filled;
  logic [ADDR_W-1:0]    head_flit [2];
  logic                 last_westbound;
  logic                 from_westbound;
  logic                 move;

  logic [1:0]           skid_count;
  logic                 skid_write;
  logic                 skid_read;
  logic                 tile_take;
  logic [1:0]           skid_clk;
  logic [ADDR_W-1:0]    skid_q [2];

  // buffers
  for (genvar d = 0; d < 2; d++) begin : g_direction
    logic [DEPTH-1:0]  entry_clk;
    logic [ADDR_W-1:0] entry_q [DEPTH];

    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      clock_gate u_gate (
        .clk       (clk),
        .enable    (eject[d] && write_pointer[d] == POINTER_W'(e)),
        .scan_en   (scan_en),
        .gated_clk (entry_clk[e])
      );

      logic [ADDR_W-1:0] flit;

      always_ff @(posedge entry_clk[e]) begin
        flit <= eject_flit[d];
      end

      assign entry_q[e] = flit;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer[d] <= '0;
        read_pointer[d] <= '0;
        count[d] <= '0;
      end else begin
        write_pointer[d] <= write_pointer[d] + POINTER_W'(eject[d]);
        read_pointer[d] <= read_pointer[d] + POINTER_W'(take[d]);
        count[d] <= take[d] ? count[d] + (POINTER_W + 1)'(eject[d]) - 1'b1 : count[d] + (POINTER_W + 1)'(eject[d]);
      end
    end

    assign filled[d] = count[d] != '0;
    assign head_flit[d] = entry_q[read_pointer[d]];

    // credits keep the buffer from overflowing
    assert property (@(posedge clk) disable iff (!rst_n) count[d] <= (POINTER_W + 1)'(DEPTH));
    assert property (@(posedge clk) disable iff (!rst_n) !(eject[d] && count[d] == (POINTER_W + 1)'(DEPTH)) || take[d]);
  end

  // round robin between the directions
  assign from_westbound = (filled == 2'b11) ? ~last_westbound : filled[1];
  assign move = (filled != 2'b00) && (skid_count != 2'd2);
  assign take[0] = move & ~from_westbound;
  assign take[1] = move & from_westbound;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_westbound <= 1'b1;
    end else if (move) begin
      last_westbound <= from_westbound;
    end
  end

  // skid toward the tile
  assign tile_take = tile_valid & tile_ready;

  for (genvar s = 0; s < 2; s++) begin : g_skid
    clock_gate u_gate (
      .clk       (clk),
      .enable    (move && skid_write == 1'(s)),
      .scan_en   (scan_en),
      .gated_clk (skid_clk[s])
    );

    logic [ADDR_W-1:0] flit;

    always_ff @(posedge skid_clk[s]) begin
      flit <= from_westbound ? head_flit[1] : head_flit[0];
    end

    assign skid_q[s] = flit;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_write <= 1'b0;
      skid_read <= 1'b0;
      skid_count <= '0;
    end else begin
      skid_write <= skid_write ^ move;
      skid_read <= skid_read ^ tile_take;
      skid_count <= skid_count + 2'(move) - 2'(tile_take);
    end
  end

  assign tile_valid = skid_count != '0;
  assign tile_flit = skid_q[skid_read];

endmodule
