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

  // PER TAP
  logic signed [32:0] tap_re [TAPS];    // Q3.29
  logic signed [32:0] tap_im [TAPS];
  logic signed [15:0] x_i_history [1:TAPS-1];    // x(n - tap)
  logic signed [15:0] x_q_history [1:TAPS-1];
  logic        [15:0] p16_tap [TAPS];             // p16(n - tap)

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
    logic signed [15:0] x_i_operand;
    logic signed [15:0] x_q_operand;

    if (tap == 0) begin : g_first
      always_ff @(posedge clk) begin
        p16_tap[0] <= p16;
      end

      assign x_i_operand = x_i;
      assign x_q_operand = x_q;
    end else begin : g_later
      always_ff @(posedge clk) begin
        p16_tap[tap] <= p16_tap[tap - 1];
      end

      if (tap == 1) begin : g_second
        always_ff @(posedge clk) begin
          x_i_history[1] <= x_i;
          x_q_history[1] <= x_q;
        end
      end else begin : g_older
        always_ff @(posedge clk) begin
          x_i_history[tap] <= x_i_history[tap - 1];
          x_q_history[tap] <= x_q_history[tap - 1];
        end
      end

      assign x_i_operand = x_i_history[tap];
      assign x_q_operand = x_q_history[tap];
    end

    // C3 P16 PARTIAL PRODUCTS
    logic signed [15:0] c3_re;
    logic signed [15:0] c3_im;
    logic signed [8:0]  p16_low;
    logic signed [8:0]  p16_high;
    logic signed [24:0] c3p_re_low;
    logic signed [24:0] c3p_re_high;
    logic signed [24:0] c3p_im_low;
    logic signed [24:0] c3p_im_high;
    logic signed [15:0] c1_re;
    logic signed [15:0] c1_im;

    assign c3_re = c3[15:0];
    assign c3_im = c3[31:16];
    assign p16_low = {1'b0, p16_tap[tap][7:0]};
    assign p16_high = {1'b0, p16_tap[tap][15:8]};

    always_ff @(posedge clk) begin
      c3p_re_low <= 25'(c3_re) * 25'(p16_low);
      c3p_re_high <= 25'(c3_re) * 25'(p16_high);
      c3p_im_low <= 25'(c3_im) * 25'(p16_low);
      c3p_im_high <= 25'(c3_im) * 25'(p16_high);
      c1_re <= c1[15:0];
      c1_im <= c1[31:16];
    end

    // TAP GAIN
    // c1 enters the product sum scaled by 2^14, which equals adding it after the shift.
    logic signed [15:0] g_re;
    logic signed [15:0] g_im;

    always_ff @(posedge clk) begin
      g_re <= sat16(((35'(c3p_re_high) <<< 8) + 35'(c3p_re_low) + (35'(c1_re) <<< 14)) >>> 14);
      g_im <= sat16(((35'(c3p_im_high) <<< 8) + 35'(c3p_im_low) + (35'(c1_im) <<< 14)) >>> 14);
    end

    // TAP PARTIAL PRODUCTS
    // Each real product x g is split on the bytes of g. The low byte is unsigned.
    logic signed [8:0]  g_re_low;
    logic signed [8:0]  g_im_low;
    logic signed [7:0]  g_re_high;
    logic signed [7:0]  g_im_high;
    logic signed [24:0] rr_low;
    logic signed [24:0] rr_high;
    logic signed [24:0] ii_low;
    logic signed [24:0] ii_high;
    logic signed [24:0] ri_low;
    logic signed [24:0] ri_high;
    logic signed [24:0] ir_low;
    logic signed [24:0] ir_high;

    assign g_re_low = {1'b0, g_re[7:0]};
    assign g_im_low = {1'b0, g_im[7:0]};
    assign g_re_high = g_re[15:8];
    assign g_im_high = g_im[15:8];

    always_ff @(posedge clk) begin
      rr_low <= 25'(x_i_operand) * 25'(g_re_low);
      rr_high <= 25'(x_i_operand) * 25'(g_re_high);
      ii_low <= 25'(x_q_operand) * 25'(g_im_low);
      ii_high <= 25'(x_q_operand) * 25'(g_im_high);
      ri_low <= 25'(x_i_operand) * 25'(g_im_low);
      ri_high <= 25'(x_i_operand) * 25'(g_im_high);
      ir_low <= 25'(x_q_operand) * 25'(g_re_low);
      ir_high <= 25'(x_q_operand) * 25'(g_re_high);
    end

    // TAP PRODUCT
    always_ff @(posedge clk) begin
      tap_re[tap] <= (33'(rr_high) <<< 8) + 33'(rr_low) - (33'(ii_high) <<< 8) - 33'(ii_low);
      tap_im[tap] <= (33'(ri_high) <<< 8) + 33'(ri_low) + (33'(ir_high) <<< 8) + 33'(ir_low);
    end
  end

  // TAP SUM
  // The rounding constant 2^13 rides in the sum to keep the adder off the next stage.
  logic signed [34:0] sum_re;
  logic signed [34:0] sum_im;
  logic signed [34:0] sum_re_next;
  logic signed [34:0] sum_im_next;

  always_comb begin
    sum_re_next = 35'sd8192;
    sum_im_next = 35'sd8192;
    for (int tap = 0; tap < TAPS; tap++) begin
      sum_re_next = sum_re_next + 35'(tap_re[tap]);
      sum_im_next = sum_im_next + 35'(tap_im[tap]);
    end
  end

  always_ff @(posedge clk) begin
    sum_re <= sum_re_next;
    sum_im <= sum_im_next;
  end

  // ROUND AND SATURATE
  always_ff @(posedge clk) begin
    y_i <= sat16(sum_re >>> 14);
    y_q <= sat16(sum_im >>> 14);
  end

endmodule
