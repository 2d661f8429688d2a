// Round robin between the write-request and read-response queues of one
// data-layer direction. The selection is a register, so the head seen by the
// lane is known at the start of the cycle. It holds while the selected head
// waits, moves to the other queue after an injection when that queue has a
// flit, and moves off an empty queue to a non-empty one.
module inject_arbiter (
  input  logic clk,
  input  logic rst_n,

  // queue state, with this cycle's pushes
  input  logic request_valid,
  input  logic request_push,
  input  logic response_valid,
  input  logic response_push,

  // the selected head was injected
  input  logic inject,

  output logic select_response,
  output logic pop_request,
  output logic pop_response
);

  logic selected_valid;
  logic other_pending;
  logic after_inject;
  logic after_wait;

  assign selected_valid = select_response ? response_valid : request_valid;
  assign other_pending = select_response ? (request_valid | request_push) : (response_valid | response_push);

  // inject is late, so it only picks one of two prepared selections
  assign after_inject = select_response ^ other_pending;
  assign after_wait = select_response ^ (other_pending & ~selected_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_response <= 1'b0;
    end else begin
      select_response <= inject ? after_inject : after_wait;
    end
  end

  assign pop_request = inject & ~select_response;
  assign pop_response = inject & select_response;

endmodule
