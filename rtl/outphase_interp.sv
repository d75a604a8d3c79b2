// Linear interpolation h = v + d f between table entries.
module outphase_interp (
  input  logic               clk,
  input  logic        [15:0] v,
  input  logic signed [11:0] d,
  input  logic        [7:0]  f,
  output logic        [15:0] h
);

  localparam int ROWS = 9;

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
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = tree_depth();

  // ROWS
  // v enters shifted by 4, so the sum is 16 v + d f and the shift by 4 comes
  // after the carry-propagate add.
  logic [23:0] rows [ROWS];

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_row
    assign rows[bit_index] = f[bit_index] ? 24'(d) << bit_index : 24'd0;
  end

  assign rows[8] = {4'd0, v, 4'd0};

  // CARRY-SAVE TREE
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);
    logic [23:0] row [COUNT];

    if (level == 0) begin : g_input
      for (genvar index = 0; index < COUNT; index++) begin : g_copy
        assign row[index] = rows[index];
      end
    end else begin : g_compress
      localparam int INPUTS = rows_after(level - 1);

      for (genvar group = 0; group < INPUTS / 3; group++) begin : g_group
        logic [23:0] a;
        logic [23:0] b;
        logic [23:0] c;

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

  logic [23:0] interp_sum;
  logic [23:0] interp_carry;

  always_ff @(posedge clk) begin
    interp_sum <= g_level[LEVELS].row[0];
    interp_carry <= g_level[LEVELS].row[1];
  end

  // SUM AND CLAMP
  logic signed [23:0] total;
  logic signed [19:0] value;

  assign total = interp_sum + interp_carry;
  assign value = 20'(total >>> 4);

  always_ff @(posedge clk) begin
    if (value < 20'sd0) begin
      h <= 16'd0;
    end else if (value > 20'sd65535) begin
      h <= 16'hFFFF;
    end else begin
      h <= value[15:0];
    end
  end

endmodule
