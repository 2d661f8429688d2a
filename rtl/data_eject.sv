// Data ejection buffers of a ring stop and the tile's data output. Each
// direction registers its ejected flit once and writes it into 64 entries
// held in five 64x64 macros side by side. The macro output register serves
// as the read stage, refilled whenever it is free or being moved on, and the
// two read stages drain in turn into a two-entry skid toward the tile.
module data_eject
  import majorca_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // ejected flits, [0] eastbound and [1] westbound
  input  logic [1:0]        eject,
  input  logic [DATA_W-1:0] eject_flit [2],

  // flits that left each buffer
  output logic [1:0]        take,

  // tile
  output logic              tile_valid,
  input  logic              tile_ready,
  output logic [DATA_W-1:0] tile_flit
);

  localparam int DEPTH = DATA_EJECT_DEPTH;
  localparam int POINTER_W = $clog2(DEPTH);
  localparam int MACROS = DATA_W / 64;

  logic [1:0]           staged;
  logic [1:0]           stage_clk;
  logic [DATA_W-1:0]    stage_flit [2];
  logic [1:0][POINTER_W-1:0] write_pointer;
  logic [1:0][POINTER_W-1:0] read_pointer;
  logic [1:0][POINTER_W:0]   count;
  logic [1:0]           read;
  logic [1:0]           held;
  logic [DATA_W-1:0]    read_flit [2];

  logic [1:0]           move_from;
  logic                 move;
  logic                 from_westbound;
  logic                 last_westbound;

  logic [1:0]           skid_count;
  logic                 skid_write;
  logic                 skid_read;
  logic                 tile_take;
  logic [1:0]           skid_clk;
  logic [DATA_W-1:0]    skid_q [2];

  for (genvar d = 0; d < 2; d++) begin : g_direction

    // eject register
    clock_gate u_stage_gate (
      .clk       (clk),
      .enable    (eject[d]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[d])
    );

    logic [DATA_W-1:0] flit;

    always_ff @(posedge stage_clk[d]) begin
      flit <= eject_flit[d];
    end

    assign stage_flit[d] = flit;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        staged[d] <= 1'b0;
      end else begin
        staged[d] <= eject[d];
      end
    end

    // macros
    for (genvar m = 0; m < MACROS; m++) begin : g_macro
      sram_1r1w_64x64 u_sram (
        .clk           (clk),
        .write_enable  (staged[d]),
        .write_address (write_pointer[d]),
        .write_data    (stage_flit[d][64*m +: 64]),
        .read_enable   (read[d]),
        .read_address  (read_pointer[d]),
        .read_data     (read_flit[d][64*m +: 64])
      );
    end

    // A word is read only after the cycle that wrote it, so the macro's
    // same-cycle read of a written word never occurs.
    assign read[d] = (count[d] != '0) && (!held[d] || move_from[d]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer[d] <= '0;
        read_pointer[d] <= '0;
        count[d] <= '0;
        held[d] <= 1'b0;
      end else begin
        write_pointer[d] <= write_pointer[d] + POINTER_W'(staged[d]);
        read_pointer[d] <= read_pointer[d] + POINTER_W'(read[d]);
        count[d] <= read[d] ? count[d] + (POINTER_W + 1)'(staged[d]) - 1'b1 : count[d] + (POINTER_W + 1)'(staged[d]);
        held[d] <= read[d] | (held[d] & ~move_from[d]);
      end
    end

    assign take[d] = read[d];

    // credits keep the buffer from overflowing
    assert property (@(posedge clk) disable iff (!rst_n) !(staged[d] && count[d] == (POINTER_W + 1)'(DEPTH)));
  end

  // round robin between the read stages
  assign from_westbound = (held == 2'b11) ? ~last_westbound : held[1];
  assign move = (held != 2'b00) && (skid_count != 2'd2);
  assign move_from[0] = move & ~from_westbound;
  assign move_from[1] = move & from_westbound;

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

    logic [DATA_W-1:0] flit;

    always_ff @(posedge skid_clk[s]) begin
      flit <= from_westbound ? read_flit[1] : read_flit[0];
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
