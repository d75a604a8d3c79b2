// Chireix branch generation x1 = s/2 + j s g and x2 = s - x1.
module branch_gen (
  input  logic               clk,
  input  logic               reset,
  input  logic        [15:0] r0,
  input  logic signed [15:0] s_i,        // one stage ahead of h
  input  logic signed [15:0] s_q,
  input  logic        [4:0]  k,
  input  logic               s_valid,
  input  logic               s_frame,
  input  logic        [15:0] h,
  output logic signed [15:0] x1_i,
  output logic signed [15:0] x1_q,
  output logic signed [15:0] x2_i,
  output logic signed [15:0] x2_q,
  output logic               x_valid,
  output logic               x_frame
);

  localparam int ROWS = 16;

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

  function automatic logic signed [15:0] sat16(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'sh7FFF;
    end else if (value < -19'sd32768) begin
      return 16'sh8000;
    end else begin
      return value[15:0];
    end
  endfunction

  // CONTROL
  logic valid_norm;
  logic frame_norm;
  logic valid_product;
  logic frame_product;
  logic valid_round;
  logic frame_round;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_norm <= 1'b0;
      frame_norm <= 1'b0;
      valid_product <= 1'b0;
      frame_product <= 1'b0;
      valid_round <= 1'b0;
      frame_round <= 1'b0;
      x_valid <= 1'b0;
      x_frame <= 1'b0;
    end else begin
      valid_norm <= s_valid;
      frame_norm <= s_frame;
      valid_product <= valid_norm;
      frame_product <= frame_norm;
      valid_round <= valid_product;
      frame_round <= frame_product;
      x_valid <= valid_round;
      x_frame <= frame_round;
    end
  end

  // NORMALISATION
  // (s h) << k is formed as (s << k) h. Because s^2 < 2^(32 - 2k), s << k
  // always fits 17 bits, and a and b fit 33 bits, which also makes the
  // 32-bit clamp of a and b unnecessary (past it both branches saturate).
  logic signed [16:0] s_i_norm;
  logic signed [16:0] s_q_norm;
  logic signed [15:0] s_i_held;
  logic signed [15:0] s_q_held;
  logic               p_zero_norm;

  always_ff @(posedge clk) begin
    s_i_norm <= 17'(s_i) <<< k;
    s_q_norm <= 17'(s_q) <<< k;
    s_i_held <= s_i;
    s_q_held <= s_q;
    p_zero_norm <= k[4];
  end

  // PRODUCTS A AND B IN CARRY-SAVE FORM
  // Component 0 is a = (s_i << k) h, component 1 is b = (s_q << k) h.
  logic [33:0] product_sum [2];
  logic [33:0] product_carry [2];

  for (genvar component = 0; component < 2; component++) begin : g_product
    logic signed [16:0] multiplicand;
    logic        [33:0] rows [ROWS];

    assign multiplicand = (component == 0) ? s_i_norm : s_q_norm;

    for (genvar bit_index = 0; bit_index < ROWS; bit_index++) begin : g_row
      assign rows[bit_index] = h[bit_index] ? 34'(multiplicand) << bit_index : 34'd0;
    end

    for (genvar level = 0; level <= LEVELS; level++) begin : g_level
      localparam int COUNT = rows_after(level);
      logic [33:0] row [COUNT];

      if (level == 0) begin : g_input
        for (genvar index = 0; index < COUNT; index++) begin : g_copy
          assign row[index] = rows[index];
        end
      end else begin : g_compress
        localparam int INPUTS = rows_after(level - 1);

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
      product_sum[component] <= g_level[LEVELS].row[0];
      product_carry[component] <= g_level[LEVELS].row[1];
    end
  end

  logic signed [15:0] s_i_product;
  logic signed [15:0] s_q_product;
  logic signed [15:0] e_i_product;
  logic signed [15:0] e_q_product;
  logic               p_zero_product;

  always_ff @(posedge clk) begin
    s_i_product <= s_i_held;
    s_q_product <= s_q_held;
    e_i_product <= s_i_held - (s_i_held >>> 1);
    e_q_product <= s_q_held - (s_q_held >>> 1);
    p_zero_product <= p_zero_norm;
  end

  // ROUNDING TERMS
  // Each output is (base + 2^14 - 1 - a) >>> 15 or (base + 2^14 + a) >>> 15,
  // with base = f << 15 (f = floor(s/2)) or e << 15 (e = s - f). With a held
  // as sum and carry, -a = ~sum + ~carry + 2, and the constant joins the
  // empty low bits of the base. Outputs 0 to 3 are x1_i, x2_i, x1_q, x2_q.
  // Only the carry out of the low 15 bits is kept for the last stage, and it
  // is set exactly when sum > ~carry in those bits.
  logic [33:0] base [4];
  logic [33:0] operand_sum [4];
  logic [33:0] operand_carry [4];
  logic [18:0] round_sum [4];
  logic [18:0] round_carry [4];
  logic        round_low [4];

  assign base[0] = (34'(s_i_product >>> 1) << 15) | 34'd16385;
  assign base[1] = (34'(e_i_product) << 15) | 34'd16384;
  assign base[2] = (34'(s_q_product >>> 1) << 15) | 34'd16384;
  assign base[3] = (34'(e_q_product) << 15) | 34'd16385;

  assign operand_sum[0] = ~product_sum[1];
  assign operand_carry[0] = ~product_carry[1];
  assign operand_sum[1] = product_sum[1];
  assign operand_carry[1] = product_carry[1];
  assign operand_sum[2] = product_sum[0];
  assign operand_carry[2] = product_carry[0];
  assign operand_sum[3] = ~product_sum[0];
  assign operand_carry[3] = ~product_carry[0];

  for (genvar output_index = 0; output_index < 4; output_index++) begin : g_round
    logic [33:0] a;
    logic [33:0] b;
    logic [33:0] c;
    logic [33:0] sum;
    logic [33:0] carry;

    assign a = base[output_index];
    assign b = operand_sum[output_index];
    assign c = operand_carry[output_index];
    assign sum = a ^ b ^ c;
    assign carry = ((a & b) | (a & c) | (b & c)) << 1;

    always_ff @(posedge clk) begin
      round_sum[output_index] <= sum[33:15];
      round_carry[output_index] <= carry[33:15];
      round_low[output_index] <= (sum[14:0] > ~carry[14:0]);
    end
  end

  // The x2 values used when x1 saturates are ready a stage early.
  logic signed [15:0] x2_i_high;
  logic signed [15:0] x2_i_low;
  logic signed [15:0] x2_q_high;
  logic signed [15:0] x2_q_low;
  logic               p_zero;
  logic        [15:0] r0_shift;
  logic        [15:0] r0_negated;

  always_ff @(posedge clk) begin
    x2_i_high <= sat16(19'(s_i_product) - 19'sd32767);
    x2_i_low <= sat16(19'(s_i_product) + 19'sd32768);
    x2_q_high <= sat16(19'(s_q_product) - 19'sd32767);
    x2_q_low <= sat16(19'(s_q_product) + 19'sd32768);
    p_zero <= p_zero_product;
    r0_shift <= r0;
    r0_negated <= sat16(-19'(signed'(r0)));
  end

  // BRANCHES
  logic signed [18:0] x1_i_wide;
  logic signed [18:0] x2_i_wide;
  logic signed [18:0] x1_q_wide;
  logic signed [18:0] x2_q_wide;
  logic signed [15:0] x1_i_next;
  logic signed [15:0] x1_q_next;
  logic signed [15:0] x2_i_next;
  logic signed [15:0] x2_q_next;

  assign x1_i_wide = round_sum[0] + round_carry[0] + 19'(round_low[0]);
  assign x2_i_wide = round_sum[1] + round_carry[1] + 19'(round_low[1]);
  assign x1_q_wide = round_sum[2] + round_carry[2] + 19'(round_low[2]);
  assign x2_q_wide = round_sum[3] + round_carry[3] + 19'(round_low[3]);

  always_comb begin
    x1_i_next = sat16(x1_i_wide);
    x1_q_next = sat16(x1_q_wide);

    if (x1_i_wide > 19'sd32767) begin
      x2_i_next = x2_i_high;
    end else if (x1_i_wide < -19'sd32768) begin
      x2_i_next = x2_i_low;
    end else begin
      x2_i_next = sat16(x2_i_wide);
    end

    if (x1_q_wide > 19'sd32767) begin
      x2_q_next = x2_q_high;
    end else if (x1_q_wide < -19'sd32768) begin
      x2_q_next = x2_q_low;
    end else begin
      x2_q_next = sat16(x2_q_wide);
    end
  end

  // OUTPUT REGISTER
  // A valid sample with p = 0 has no direction and takes x1 = (0, r0).
  always_ff @(posedge clk) begin
    if (!valid_round) begin
      x1_i <= 16'sd0;
      x1_q <= 16'sd0;
      x2_i <= 16'sd0;
      x2_q <= 16'sd0;
    end else if (p_zero) begin
      x1_i <= 16'sd0;
      x1_q <= r0_shift;
      x2_i <= 16'sd0;
      x2_q <= r0_negated;
    end else begin
      x1_i <= x1_i_next;
      x1_q <= x1_q_next;
      x2_i <= x2_i_next;
      x2_q <= x2_q_next;
    end
  end

endmodule
