// Chireix branch generation x1 = s/2 + j s g and x2 = s - x1.
module branch_gen (
  input  logic               clk,
  input  logic               reset,
  input  logic        [15:0] r0,
  input  logic signed [15:0] s_i,
  input  logic signed [15:0] s_q,
  input  logic        [15:0] h,
  input  logic        [4:0]  k,
  input  logic               s_valid,
  input  logic               s_frame,
  output logic signed [15:0] x1_i,
  output logic signed [15:0] x1_q,
  output logic signed [15:0] x2_i,
  output logic signed [15:0] x2_q,
  output logic               x_valid,
  output logic               x_frame
);

  function automatic logic signed [15:0] sat16(input logic signed [33:0] value);
    if (value > 34'sd32767) begin
      return 16'sh7FFF;
    end else if (value < -34'sd32768) begin
      return 16'sh8000;
    end else begin
      return value[15:0];
    end
  endfunction

  // CONTROL
  logic valid_product;
  logic frame_product;
  logic valid_shift;
  logic frame_shift;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_product <= 1'b0;
      frame_product <= 1'b0;
      valid_shift <= 1'b0;
      frame_shift <= 1'b0;
      x_valid <= 1'b0;
      x_frame <= 1'b0;
    end else begin
      valid_product <= s_valid;
      frame_product <= s_frame;
      valid_shift <= valid_product;
      frame_shift <= frame_product;
      x_valid <= valid_shift;
      x_frame <= frame_shift;
    end
  end

  // PARTIAL PRODUCTS OF S H
  logic signed [8:0]  h_low;
  logic signed [8:0]  h_high;
  logic signed [24:0] i_low_product;
  logic signed [24:0] i_high_product;
  logic signed [24:0] q_low_product;
  logic signed [24:0] q_high_product;
  logic signed [15:0] s_i_product;
  logic signed [15:0] s_q_product;
  logic        [4:0]  k_product;

  assign h_low = {1'b0, h[7:0]};
  assign h_high = {1'b0, h[15:8]};

  always_ff @(posedge clk) begin
    i_low_product <= 25'(s_i) * 25'(h_low);
    i_high_product <= 25'(s_i) * 25'(h_high);
    q_low_product <= 25'(s_q) * 25'(h_low);
    q_high_product <= 25'(s_q) * 25'(h_high);
    s_i_product <= s_i;
    s_q_product <= s_q;
    k_product <= k;
  end

  // PRODUCT SUM AND SHIFT BY K
  // a and b are clamped to 32 bits after the shift. Any value beyond that
  // saturates both branches, so the clamp changes no result.
  logic signed [32:0] a_sum;
  logic signed [32:0] b_sum;
  logic signed [48:0] a_wide;
  logic signed [48:0] b_wide;
  logic signed [31:0] a;
  logic signed [31:0] b;
  logic signed [15:0] s_i_shift;
  logic signed [15:0] s_q_shift;
  logic               p_zero;
  logic        [15:0] r0_shift;
  logic        [15:0] r0_negated;

  assign a_sum = (33'(i_high_product) <<< 8) + 33'(i_low_product);
  assign b_sum = (33'(q_high_product) <<< 8) + 33'(q_low_product);
  assign a_wide = 49'(a_sum) <<< k_product;
  assign b_wide = 49'(b_sum) <<< k_product;

  always_ff @(posedge clk) begin
    if (a_wide[48:31] == {18{a_wide[48]}}) begin
      a <= a_wide[31:0];
    end else begin
      a <= a_wide[48] ? 32'sh8000_0000 : 32'sh7FFF_FFFF;
    end

    if (b_wide[48:31] == {18{b_wide[48]}}) begin
      b <= b_wide[31:0];
    end else begin
      b <= b_wide[48] ? 32'sh8000_0000 : 32'sh7FFF_FFFF;
    end

    s_i_shift <= s_i_product;
    s_q_shift <= s_q_product;
    p_zero <= k_product[4];
    r0_shift <= r0;
    r0_negated <= sat16(-34'(signed'(r0)));
  end

  // BRANCHES
  // qa and qb are rounded and added in one carry chain per output:
  // x1_i = f_i - qb, x2_i = e_i + qb, x1_q = f_q + qa and x2_q = e_q - qa,
  // with f = floor(s/2) and e = s - f, and -qb = floor((2^14 - 1 - b) / 2^15).
  // x2 is then s - x1 unless x1 saturated.
  logic signed [15:0] f_i;
  logic signed [15:0] f_q;
  logic signed [15:0] e_i;
  logic signed [15:0] e_q;
  logic signed [33:0] x1_i_wide;
  logic signed [33:0] x1_q_wide;
  logic signed [33:0] x2_i_wide;
  logic signed [33:0] x2_q_wide;
  logic signed [15:0] x1_i_next;
  logic signed [15:0] x1_q_next;
  logic signed [15:0] x2_i_next;
  logic signed [15:0] x2_q_next;

  assign f_i = s_i_shift >>> 1;
  assign f_q = s_q_shift >>> 1;
  assign e_i = s_i_shift - f_i;
  assign e_q = s_q_shift - f_q;

  assign x1_i_wide = ((34'(f_i) <<< 15) + 34'sd16383 - 34'(b)) >>> 15;
  assign x2_i_wide = ((34'(e_i) <<< 15) + 34'sd16384 + 34'(b)) >>> 15;
  assign x1_q_wide = ((34'(f_q) <<< 15) + 34'sd16384 + 34'(a)) >>> 15;
  assign x2_q_wide = ((34'(e_q) <<< 15) + 34'sd16383 - 34'(a)) >>> 15;

  always_comb begin
    x1_i_next = sat16(x1_i_wide);
    x1_q_next = sat16(x1_q_wide);

    if (x1_i_wide > 34'sd32767) begin
      x2_i_next = sat16(34'(s_i_shift) - 34'sd32767);
    end else if (x1_i_wide < -34'sd32768) begin
      x2_i_next = sat16(34'(s_i_shift) + 34'sd32768);
    end else begin
      x2_i_next = sat16(x2_i_wide);
    end

    if (x1_q_wide > 34'sd32767) begin
      x2_q_next = sat16(34'(s_q_shift) - 34'sd32767);
    end else if (x1_q_wide < -34'sd32768) begin
      x2_q_next = sat16(34'(s_q_shift) + 34'sd32768);
    end else begin
      x2_q_next = sat16(x2_q_wide);
    end
  end

  // OUTPUT REGISTER
  // A valid sample with p = 0 has no direction and takes x1 = (0, r0).
  always_ff @(posedge clk) begin
    if (!valid_shift) begin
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
