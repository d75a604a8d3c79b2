// Synchronous active-high reset derived from an asynchronous rst_n.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  logic reset_n_sync;

  sync_2ff #(.WIDTH(1)) u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (reset_n_sync)
  );

  assign reset = ~reset_n_sync;

endmodule
