// Envelope power p = I^2 + Q^2 of the input sample.
module env_power (
  input  logic               clk,
  input  logic signed [15:0] s_i,
  input  logic signed [15:0] s_q,
  output logic        [31:0] p
);

  localparam int ROWS = 33;

  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = (count / 3) * 2 + count % 3;
    end
    return count;
  endfunction

  function automatic int tree_depth();
    int levels;
    levels = 0;
    while (rows_after(levels) > 4) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = tree_depth();

  // PARTIAL PRODUCT ROWS
  // Bit 15 of each operand weighs -2^15, so its row is complemented and the
  // two +1 terms of the negation ride in the last row.
  logic [31:0] rows [ROWS];

  for (genvar bit_index = 0; bit_index < 15; bit_index++) begin : g_row
    assign rows[bit_index] = s_i[bit_index] ? 32'(s_i) << bit_index : 32'd0;
    assign rows[16 + bit_index] = s_q[bit_index] ? 32'(s_q) << bit_index : 32'd0;
  end

  assign rows[15] = ~(s_i[15] ? 32'(s_i) << 15 : 32'd0);
  assign rows[31] = ~(s_q[15] ? 32'(s_q) << 15 : 32'd0);
  assign rows[32] = 32'd2;

  // CARRY-SAVE TREE
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);
    logic [31:0] row [COUNT];

    if (level == 0) begin : g_input
      for (genvar index = 0; index < COUNT; index++) begin : g_copy
        assign row[index] = rows[index];
      end
    end else begin : g_compress
      localparam int INPUTS = rows_after(level - 1);

      for (genvar group = 0; group < INPUTS / 3; group++) begin : g_group
        logic [31:0] a;
        logic [31:0] b;
        logic [31:0] c;

        assign a = g_level[level - 1].row[3 * group];
        assign b = g_level[level - 1].row[3 * group + 1];
        assign c = g_level[level - 1].row[3 * group + 2];
        assign row[2 * group] = a ^ b ^ c;
        assign row[2 * group + 1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      for (genvar index = 0; index < INPUTS % 3; index++) begin : g_pass
        assign row[2 * (INPUTS / 3) + index] = g_level[level - 1].row[3 * (INPUTS / 3) + index];
      end
    end
  end

  // FOUR ROWS
  logic [31:0] power_rows [4];

  always_ff @(posedge clk) begin
    power_rows <= g_level[LEVELS].row;
  end

  // LOW HALF
  // The last two compressor levels and the low 16 bits of the add share a stage.
  logic [31:0] sum_1;
  logic [31:0] carry_1;
  logic [31:0] sum_2;
  logic [31:0] carry_2;
  logic [16:0] low;
  logic [15:0] high_sum;
  logic [15:0] high_carry;
  logic [16:0] power_low;

  assign sum_1 = power_rows[0] ^ power_rows[1] ^ power_rows[2];
  assign carry_1 = ((power_rows[0] & power_rows[1]) | (power_rows[0] & power_rows[2])
                  | (power_rows[1] & power_rows[2])) << 1;
  assign sum_2 = sum_1 ^ carry_1 ^ power_rows[3];
  assign carry_2 = ((sum_1 & carry_1) | (sum_1 & power_rows[3]) | (carry_1 & power_rows[3])) << 1;
  assign low = 17'(sum_2[15:0]) + 17'(carry_2[15:0]);

  always_ff @(posedge clk) begin
    high_sum <= sum_2[31:16];
    high_carry <= carry_2[31:16];
    power_low <= low;
  end

  // HIGH HALF
  always_ff @(posedge clk) begin
    p <= {high_sum + high_carry + 16'(power_low[16]), power_low[15:0]};
  end

endmodule
