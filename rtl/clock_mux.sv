// Static clock multiplexer built from kit cells for test clock selection.
module clock_mux (
  input  logic clk0,     // select low
  input  logic clk1,     // select high
  input  logic select,
  output logic clk
);

  logic select_n;

  INVx2_ASAP7_75t_R u_select_inv (
    .A (select),
    .Y (select_n)
  );

  // Constraints name u_cell/Y as the clock source, so the cell is instantiated rather than inferred.
  AO22x2_ASAP7_75t_R u_cell (
    .A1 (clk1),
    .A2 (select),
    .B1 (clk0),
    .B2 (select_n),
    .Y  (clk)
  );

endmodule
