// Two-flop reset synchronizer
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_n_sync
);

  logic meta_n;

  // ASAP7 scan flops have no asynchronous reset, so rst_n is sampled like
  // any other input and must be held low for at least 3 clock cycles.
  always_ff @(posedge clk) begin
    meta_n <= rst_n;
    rst_n_sync <= meta_n;
  end

endmodule
