// Injection queue of one requester and direction. Each entry keeps what the
// head needs on the hop path already decoded: the one-hot target, the eject
// bit for the first hop and the distance to the target. Entries are written
// in place and the head is read through the read pointer, so a pop moves no
// payload. Pop comes late from the hop path, so it is only registered in its
// cycle and applied to the read pointer and count in the next one.
module inject_queue
  import majorca_pkg::*;
#(
  parameter int WIDTH = DATA_W,
  localparam int DISTANCE_W = $clog2(TOKEN_REACH + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // from the tile input register
  input  logic                  push,
  input  logic [WIDTH-1:0]      push_flit,
  input  logic [NODE_W-1:0]     push_dest,
  input  logic [RING_STOPS-1:0] push_target,
  input  logic                  push_eject,
  input  logic [DISTANCE_W-1:0] push_distance,
  output logic                  room,

  // head toward the ring
  output logic                  head_valid,
  output logic [WIDTH-1:0]      head_flit,
  output logic [NODE_W-1:0]     head_dest,
  output logic [RING_STOPS-1:0] head_target,
  output logic                  head_eject,
  output logic [DISTANCE_W-1:0] head_distance,
  input  logic                  pop
);

  localparam int POINTER_W = $clog2(INJECT_DEPTH);
  localparam int COUNT_W = $clog2(INJECT_DEPTH + 1);

  logic [POINTER_W-1:0]  write_pointer;
  logic [POINTER_W-1:0]  read_pointer_q;
  logic [COUNT_W-1:0]    count_q;
  logic                  popped_q;
  logic                  room_q;
  logic [POINTER_W-1:0]  read_pointer;
  logic [COUNT_W-1:0]    count;
  logic [INJECT_DEPTH-1:0] entry_clk;

  logic [WIDTH-1:0]      entry_flit [INJECT_DEPTH];
  logic [NODE_W-1:0]     entry_dest [INJECT_DEPTH];
  logic [RING_STOPS-1:0] entry_target [INJECT_DEPTH];
  logic                  entry_eject [INJECT_DEPTH];
  logic [DISTANCE_W-1:0] entry_distance [INJECT_DEPTH];

  function automatic logic [POINTER_W-1:0] advance(input logic [POINTER_W-1:0] pointer);
    return (pointer == POINTER_W'(INJECT_DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // pointers and count, with the last cycle's pop
  assign read_pointer = popped_q ? advance(read_pointer_q) : read_pointer_q;
  assign count = count_q - COUNT_W'(popped_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
      popped_q <= 1'b0;
      room_q <= 1'b1;
    end else begin
      if (push) begin
        write_pointer <= advance(write_pointer);
      end
      read_pointer_q <= read_pointer;
      count_q <= count + COUNT_W'(push);
      popped_q <= pop;
      room_q <= pop || count + COUNT_W'(push) != COUNT_W'(INJECT_DEPTH);
    end
  end

  // entries
  for (genvar e = 0; e < INJECT_DEPTH; e++) begin : g_entry
    clock_gate u_gate (
      .clk       (clk),
      .enable    (push && write_pointer == POINTER_W'(e)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[e])
    );

    logic [WIDTH-1:0]      flit;
    logic [NODE_W-1:0]     dest;
    logic [RING_STOPS-1:0] target;
    logic                  eject;
    logic [DISTANCE_W-1:0] distance;

    always_ff @(posedge entry_clk[e]) begin
      flit <= push_flit;
      dest <= push_dest;
      target <= push_target;
      eject <= push_eject;
      distance <= push_distance;
    end

    assign entry_flit[e] = flit;
    assign entry_dest[e] = dest;
    assign entry_target[e] = target;
    assign entry_eject[e] = eject;
    assign entry_distance[e] = distance;
  end

  // room feeds the tile's ready outputs, so it has its own register
  assign room = room_q;
  assign head_valid = count != '0;
  assign head_flit = entry_flit[read_pointer];
  assign head_dest = entry_dest[read_pointer];
  assign head_target = entry_target[read_pointer];
  assign head_eject = entry_eject[read_pointer];
  assign head_distance = entry_distance[read_pointer];

  assert property (@(posedge clk) disable iff (!rst_n) !push || room);
  assert property (@(posedge clk) disable iff (!rst_n) !pop || head_valid);

endmodule
