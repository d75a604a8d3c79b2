// Three-stage signed multiplier for the correlation engine.
module corr_mult #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16
) (
  input  logic                              clk,
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic signed [B_WIDTH-1:0]         b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int PRODUCT_WIDTH = A_WIDTH + B_WIDTH;
  localparam int LOW_WIDTH = PRODUCT_WIDTH / 2;
  localparam int HIGH_WIDTH = PRODUCT_WIDTH - LOW_WIDTH;
  localparam int ROWS = B_WIDTH + 1;       // one row per bit of b and the sign constant

  // Every group of three rows becomes two, so rows - rows / 3 remain after a level.
  function automatic int rows_after(input int level);
    int rows;
    rows = ROWS;
    for (int step = 0; step < level; step++) begin
      rows = rows - rows / 3;
    end
    return rows;
  endfunction

  function automatic int tree_levels();
    int level;
    level = 0;
    while (rows_after(level) > 2) begin
      level++;
    end
    return level;
  endfunction

  localparam int LEVELS = tree_levels();

  /* verilator lint_off UNUSEDSIGNAL */
  logic [PRODUCT_WIDTH-1:0] tree [LEVELS+1][ROWS];
  /* verilator lint_on UNUSEDSIGNAL */
  logic [PRODUCT_WIDTH-1:0] sum_row;
  logic [PRODUCT_WIDTH-1:0] carry_row;
  logic [LOW_WIDTH-1:0]     low_sum;
  logic                     low_carry;
  logic [HIGH_WIDTH-1:0]    high_sum_row;
  logic [HIGH_WIDTH-1:0]    high_carry_row;

  // PARTIAL PRODUCTS AND CARRY-SAVE TREE
  // The rows follow Baugh-Wooley: the products with one sign bit are inverted
  // and the constant row 2^(P-1) + 2^(A-1) + 2^(B-1) restores the value modulo 2^P.
  always_comb begin
    for (int level = 0; level <= LEVELS; level++) begin
      for (int row = 0; row < ROWS; row++) begin
        tree[level][row] = '0;
      end
    end

    for (int j = 0; j < B_WIDTH - 1; j++) begin
      for (int i = 0; i < A_WIDTH - 1; i++) begin
        tree[0][j][i+j] = a[i] & b[j];
      end
      tree[0][j][A_WIDTH-1+j] = ~(a[A_WIDTH-1] & b[j]);
    end
    for (int i = 0; i < A_WIDTH - 1; i++) begin
      tree[0][B_WIDTH-1][i+B_WIDTH-1] = ~(a[i] & b[B_WIDTH-1]);
    end
    tree[0][B_WIDTH-1][PRODUCT_WIDTH-2] = a[A_WIDTH-1] & b[B_WIDTH-1];
    tree[0][B_WIDTH] = (PRODUCT_WIDTH'(1) << (PRODUCT_WIDTH - 1))
                     + (PRODUCT_WIDTH'(1) << (A_WIDTH - 1))
                     + (PRODUCT_WIDTH'(1) << (B_WIDTH - 1));

    for (int level = 0; level < LEVELS; level++) begin
      for (int group = 0; group < rows_after(level) / 3; group++) begin
        tree[level+1][2*group] = tree[level][3*group] ^ tree[level][3*group+1] ^ tree[level][3*group+2];
        tree[level+1][2*group+1] = ((tree[level][3*group] & tree[level][3*group+1])
                                  | (tree[level][3*group] & tree[level][3*group+2])
                                  | (tree[level][3*group+1] & tree[level][3*group+2])) << 1;
      end

      // rows left over from the groups of three pass to the next level
      for (int row = 3 * (rows_after(level) / 3); row < rows_after(level); row++) begin
        tree[level+1][row - rows_after(level) / 3] = tree[level][row];
      end
    end
  end

  always_ff @(posedge clk) begin
    sum_row <= tree[LEVELS][0];
    carry_row <= tree[LEVELS][1];
  end

  // LOW HALF
  always_ff @(posedge clk) begin
    {low_carry, low_sum} <= {1'b0, sum_row[LOW_WIDTH-1:0]} + {1'b0, carry_row[LOW_WIDTH-1:0]};
    high_sum_row <= sum_row[PRODUCT_WIDTH-1:LOW_WIDTH];
    high_carry_row <= carry_row[PRODUCT_WIDTH-1:LOW_WIDTH];
  end

  // HIGH HALF
  always_ff @(posedge clk) begin
    product <= {high_sum_row + high_carry_row + HIGH_WIDTH'(low_carry), low_sum};
  end

endmodule
