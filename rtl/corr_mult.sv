// Two-stage signed multiplier for the correlation engine.
module corr_mult #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16
) (
  input  logic                              clk,
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic signed [B_WIDTH-1:0]         b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int LOW_WIDTH = 8;
  localparam int HIGH_WIDTH = B_WIDTH - LOW_WIDTH;
  localparam int PRODUCT_WIDTH = A_WIDTH + B_WIDTH;

  logic signed [LOW_WIDTH:0]               low_operand;    // low byte of b, zero-extended
  logic signed [HIGH_WIDTH-1:0]            high_operand;
  logic signed [A_WIDTH+LOW_WIDTH:0]       low_product;
  logic signed [A_WIDTH+HIGH_WIDTH-1:0]    high_product;
  logic signed [PRODUCT_WIDTH-1:0]         low_extended;
  logic signed [PRODUCT_WIDTH-1:0]         high_extended;

  // PARTIAL PRODUCTS
  assign low_operand = signed'({1'b0, b[LOW_WIDTH-1:0]});
  assign high_operand = b[B_WIDTH-1:LOW_WIDTH];

  always_ff @(posedge clk) begin
    low_product <= a * low_operand;
    high_product <= a * high_operand;
  end

  // FINAL SUM
  assign low_extended = {{(PRODUCT_WIDTH-A_WIDTH-LOW_WIDTH-1){low_product[A_WIDTH+LOW_WIDTH]}}, low_product};
  assign high_extended = {{LOW_WIDTH{high_product[A_WIDTH+HIGH_WIDTH-1]}}, high_product};

  always_ff @(posedge clk) begin
    product <= (high_extended <<< LOW_WIDTH) + low_extended;
  end

endmodule
