// Envelope power p = I^2 + Q^2 of the input sample.
module env_power (
  input  logic               clk,
  input  logic signed [15:0] s_i,
  input  logic signed [15:0] s_q,
  output logic        [31:0] p
);

  // OPERAND BYTES
  logic signed [8:0] i_low;    // unsigned low byte, kept positive
  logic signed [8:0] q_low;
  logic signed [7:0] i_high;
  logic signed [7:0] q_high;

  assign i_low = {1'b0, s_i[7:0]};
  assign q_low = {1'b0, s_q[7:0]};
  assign i_high = s_i[15:8];
  assign q_high = s_q[15:8];

  // PARTIAL PRODUCTS
  logic signed [24:0] i_low_product;
  logic signed [24:0] q_low_product;
  logic signed [23:0] i_high_product;
  logic signed [23:0] q_high_product;

  always_ff @(posedge clk) begin
    i_low_product <= 25'(s_i) * 25'(i_low);
    q_low_product <= 25'(s_q) * 25'(q_low);
    i_high_product <= 24'(s_i) * 24'(i_high);
    q_high_product <= 24'(s_q) * 24'(q_high);
  end

  // SQUARES
  logic signed [31:0] i_square;
  logic signed [31:0] q_square;

  always_ff @(posedge clk) begin
    i_square <= (32'(i_high_product) <<< 8) + 32'(i_low_product);
    q_square <= (32'(q_high_product) <<< 8) + 32'(q_low_product);
  end

  // SUM
  always_ff @(posedge clk) begin
    p <= i_square + q_square;
  end

endmodule
