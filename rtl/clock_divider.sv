// Divide-by-two register clock with a test bypass to core_clk.
module clock_divider (
  input  logic core_clk,
  input  logic test_mode,
  output logic aclk
);

  logic divided;

  // No reset is needed because every aclk phase works. The if form lets a four-state simulation leave X after one edge.
  always_ff @(posedge core_clk) begin
    if (divided)
      divided <= 1'b0;
    else
      divided <= 1'b1;
  end

  clock_mux u_bypass_mux (
    .clk0   (divided),
    .clk1   (core_clk),
    .select (test_mode),
    .clk    (aclk)
  );

endmodule
