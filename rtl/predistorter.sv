// Memory-polynomial predistorter of orders 1 and 3 for one branch.
module predistorter #(
  parameter int TAPS = 2
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic        [15:0]           p16,
  input  logic                         commit,
  input  logic        [TAPS-1:0][31:0] shadow_c1,
  input  logic        [TAPS-1:0][31:0] shadow_c3,
  input  logic signed [15:0]           x_i,
  input  logic signed [15:0]           x_q,
  output logic signed [15:0]           y_i,
  output logic signed [15:0]           y_q
);

  function automatic logic signed [15:0] sat16(input logic signed [34:0] value);
    if (value > 35'sd32767) begin
      return 16'sh7FFF;
    end else if (value < -35'sd32768) begin
      return 16'sh8000;
    end else begin
      return value[15:0];
    end
  endfunction

  function automatic int rows_after(int rows, int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count = (count / 3) * 2 + count % 3;
    end
    return count;
  endfunction

  function automatic int tree_depth(int rows, int target);
    int levels;
    levels = 0;
    while (rows_after(rows, levels) > target) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int GAIN_ROWS = 17;       // c3 p16 and c1
  localparam int TAP_ROWS = 33;        // two 16 x 16 products and a constant
  localparam int TAP_OUTPUTS = 4;      // rows left per tap part after its own stage
  localparam int SUM_ROWS = TAP_OUTPUTS * TAPS;
  localparam int GAIN_LEVELS = tree_depth(GAIN_ROWS, 2);
  localparam int TAP_LEVELS = tree_depth(TAP_ROWS, TAP_OUTPUTS);
  localparam int SUM_LEVELS = tree_depth(SUM_ROWS, 2);

  // PER TAP
  logic        [34:0] tap_rows [TAPS][2][TAP_OUTPUTS];    // real and imaginary part, Q3.29
  logic signed [15:0] x_i_history [TAPS];    // x(n - tap)
  logic signed [15:0] x_q_history [TAPS];
  logic        [15:0] p16_tap [TAPS];        // p16(n - tap)
  logic        [20:0] output_sum [2];
  logic        [20:0] output_carry [2];
  logic               output_low [2];

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap

    // ACTIVE COEFFICIENTS
    // The set changes on the edge that loads p16 of the committing sample, so
    // that sample is the first to use it on every tap.
    logic [31:0] c1;
    logic [31:0] c3;

    always_ff @(posedge clk) begin
      if (reset) begin
        c1 <= (tap == 0) ? 32'h0000_4000 : 32'd0;
        c3 <= 32'd0;
      end else if (commit) begin
        c1 <= shadow_c1[tap];
        c3 <= shadow_c3[tap];
      end
    end

    // P16 COPY AND SAMPLE HISTORY
    // x waits one cycle here while the gain is saturated.
    if (tap == 0) begin : g_first
      always_ff @(posedge clk) begin
        p16_tap[0] <= p16;
        x_i_history[0] <= x_i;
        x_q_history[0] <= x_q;
      end
    end else begin : g_later
      always_ff @(posedge clk) begin
        p16_tap[tap] <= p16_tap[tap - 1];
        x_i_history[tap] <= x_i_history[tap - 1];
        x_q_history[tap] <= x_q_history[tap - 1];
      end
    end

    logic signed [15:0] x_i_operand;
    logic signed [15:0] x_q_operand;

    assign x_i_operand = x_i_history[tap];
    assign x_q_operand = x_q_history[tap];

    // TAP GAIN ROWS
    // c1 enters the product sum scaled by 2^14, which equals adding it after the shift.
    logic [33:0] gain_sum [2];
    logic [33:0] gain_carry [2];

    for (genvar part = 0; part < 2; part++) begin : g_gain
      logic signed [15:0] c3_part;
      logic signed [15:0] c1_part;
      logic        [33:0] rows [GAIN_ROWS];

      assign c3_part = (part == 0) ? c3[15:0] : c3[31:16];
      assign c1_part = (part == 0) ? c1[15:0] : c1[31:16];

      for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_row
        assign rows[bit_index] = p16_tap[tap][bit_index] ? 34'(c3_part) << bit_index : 34'd0;
      end

      assign rows[16] = 34'(c1_part) << 14;

      for (genvar level = 0; level <= GAIN_LEVELS; level++) begin : g_level
        localparam int COUNT = rows_after(GAIN_ROWS, level);
        logic [33:0] row [COUNT];

        if (level == 0) begin : g_input
          for (genvar index = 0; index < COUNT; index++) begin : g_copy
            assign row[index] = rows[index];
          end
        end else begin : g_compress
          localparam int INPUTS = rows_after(GAIN_ROWS, level - 1);

          for (genvar group = 0; group < INPUTS / 3; group++) begin : g_group
            logic [33:0] a;
            logic [33:0] b;
            logic [33:0] c;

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

      always_ff @(posedge clk) begin
        gain_sum[part] <= g_level[GAIN_LEVELS].row[0];
        gain_carry[part] <= g_level[GAIN_LEVELS].row[1];
      end
    end

    // TAP GAIN
    logic signed [33:0] gain_re;
    logic signed [33:0] gain_im;
    logic signed [15:0] g_re;
    logic signed [15:0] g_im;

    always_ff @(posedge clk) begin
      gain_re <= gain_sum[0] + gain_carry[0];
      gain_im <= gain_sum[1] + gain_carry[1];
    end

    always_ff @(posedge clk) begin
      g_re <= sat16(35'(gain_re) >>> 14);
      g_im <= sat16(35'(gain_im) >>> 14);
    end

    // TAP PRODUCT ROWS
    // Bit 15 of g weighs -2^15. A negated row is complemented and its +1 is
    // collected in the constant row, which also carries the rounding 2^13 on tap 0.
    logic signed [15:0] multiplier [4];
    logic signed [15:0] multiplicand [4];

    assign multiplicand[0] = x_i_operand;    // x_i g_re
    assign multiplier[0] = g_re;
    assign multiplicand[1] = x_q_operand;    // -x_q g_im
    assign multiplier[1] = g_im;
    assign multiplicand[2] = x_i_operand;    // x_i g_im
    assign multiplier[2] = g_im;
    assign multiplicand[3] = x_q_operand;    // x_q g_re
    assign multiplier[3] = g_re;

    for (genvar part = 0; part < 2; part++) begin : g_product
      logic [34:0] rows [TAP_ROWS];

      for (genvar term = 0; term < 2; term++) begin : g_term
        localparam int INDEX = 2 * part + term;
        localparam bit NEGATE = (INDEX == 1);

        for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_row
          localparam bit INVERT = NEGATE ^ (bit_index == 15);
          logic [34:0] row;

          assign row = multiplier[INDEX][bit_index] ? 35'(multiplicand[INDEX]) << bit_index : 35'd0;
          assign rows[16 * term + bit_index] = INVERT ? ~row : row;
        end
      end

      // Tap 0 carries 2^13 for the output rounding. The real part has 16
      // negated rows (15 of -x_q g_im and bit 15 of x_i g_re), the imaginary part two.
      assign rows[32] = ((part == 0) ? 35'd16 : 35'd2) + ((tap == 0) ? 35'd8192 : 35'd0);

      for (genvar level = 0; level <= TAP_LEVELS; level++) begin : g_level
        localparam int COUNT = rows_after(TAP_ROWS, level);
        logic [34:0] row [COUNT];

        if (level == 0) begin : g_input
          for (genvar index = 0; index < COUNT; index++) begin : g_copy
            assign row[index] = rows[index];
          end
        end else begin : g_compress
          localparam int INPUTS = rows_after(TAP_ROWS, level - 1);

          for (genvar group = 0; group < INPUTS / 3; group++) begin : g_group
            logic [34:0] a;
            logic [34:0] b;
            logic [34:0] c;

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

      always_ff @(posedge clk) begin
        tap_rows[tap][part] <= g_level[TAP_LEVELS].row;
      end
    end
  end

  // TAP SUM
  // The last compressor levels of every tap and the tap sum share one tree.
  // Only bits 34 to 14 of its sum reach the output, so the low bits give just their carry.
  for (genvar part = 0; part < 2; part++) begin : g_sum
    logic [34:0] rows [SUM_ROWS];

    for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap_rows
      for (genvar index = 0; index < TAP_OUTPUTS; index++) begin : g_row
        assign rows[TAP_OUTPUTS * tap + index] = tap_rows[tap][part][index];
      end
    end

    for (genvar level = 0; level <= SUM_LEVELS; level++) begin : g_level
      localparam int COUNT = rows_after(SUM_ROWS, level);
      logic [34:0] row [COUNT];

      if (level == 0) begin : g_input
        for (genvar index = 0; index < COUNT; index++) begin : g_copy
          assign row[index] = rows[index];
        end
      end else begin : g_compress
        localparam int INPUTS = rows_after(SUM_ROWS, level - 1);

        for (genvar group = 0; group < INPUTS / 3; group++) begin : g_group
          logic [34:0] a;
          logic [34:0] b;
          logic [34:0] c;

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

    logic [34:0] sum;
    logic [34:0] carry;

    assign sum = g_level[SUM_LEVELS].row[0];
    assign carry = g_level[SUM_LEVELS].row[1];

    // The low bits carry out exactly when sum + carry >= 2^14, that is sum > ~carry.
    always_ff @(posedge clk) begin
      output_sum[part] <= sum[34:14];
      output_carry[part] <= carry[34:14];
      output_low[part] <= (sum[13:0] > ~carry[13:0]);
    end
  end

  // ROUND AND SATURATE
  logic signed [20:0] y_re_wide;
  logic signed [20:0] y_im_wide;

  assign y_re_wide = output_sum[0] + output_carry[0] + 21'(output_low[0]);
  assign y_im_wide = output_sum[1] + output_carry[1] + 21'(output_low[1]);

  always_ff @(posedge clk) begin
    y_i <= sat16(35'(y_re_wide));
    y_q <= sat16(35'(y_im_wide));
  end

endmodule
