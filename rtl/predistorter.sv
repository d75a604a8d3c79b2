// Memory-polynomial predistorter of orders 1 and 3 for one branch.
module predistorter #(
  parameter int TAPS = 2
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic        [15:0]         p16,
  input  logic                       commit,
  input  logic        [TAPS-1:0][31:0] shadow_c1,
  input  logic        [TAPS-1:0][31:0] shadow_c3,
  input  logic signed [15:0]         x_i,
  input  logic signed [15:0]         x_q,
  output logic signed [15:0]         y_i,
  output logic signed [15:0]         y_q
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

  // ACTIVE COEFFICIENTS
  // The set changes on the edge that loads p16 of the committing sample, so
  // that sample is the first to use it on every tap.
  logic [TAPS-1:0][31:0] c1;
  logic [TAPS-1:0][31:0] c3;

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        c1[tap] <= (tap == 0) ? 32'h0000_4000 : 32'd0;
        c3[tap] <= 32'd0;
      end
    end else if (commit) begin
      c1 <= shadow_c1;
      c3 <= shadow_c3;
    end
  end

  // P16 COPIES
  logic [15:0] p16_tap [TAPS];    // p16(n - tap)

  always_ff @(posedge clk) begin
    p16_tap[0] <= p16;
    for (int tap = 1; tap < TAPS; tap++) begin
      p16_tap[tap] <= p16_tap[tap - 1];
    end
  end

  // C3 P16 PARTIAL PRODUCTS
  logic signed [24:0] c3p_re_low [TAPS];
  logic signed [24:0] c3p_re_high [TAPS];
  logic signed [24:0] c3p_im_low [TAPS];
  logic signed [24:0] c3p_im_high [TAPS];
  logic signed [15:0] c1_re [TAPS];
  logic signed [15:0] c1_im [TAPS];

  always_ff @(posedge clk) begin
    for (int tap = 0; tap < TAPS; tap++) begin
      c3p_re_low[tap] <= 25'(signed'(c3[tap][15:0])) * 25'(signed'({1'b0, p16_tap[tap][7:0]}));
      c3p_re_high[tap] <= 25'(signed'(c3[tap][15:0])) * 25'(signed'({1'b0, p16_tap[tap][15:8]}));
      c3p_im_low[tap] <= 25'(signed'(c3[tap][31:16])) * 25'(signed'({1'b0, p16_tap[tap][7:0]}));
      c3p_im_high[tap] <= 25'(signed'(c3[tap][31:16])) * 25'(signed'({1'b0, p16_tap[tap][15:8]}));
      c1_re[tap] <= c1[tap][15:0];
      c1_im[tap] <= c1[tap][31:16];
    end
  end

  // TAP GAINS
  // c1 enters the product sum scaled by 2^14, which equals adding it after the shift.
  logic signed [15:0] g_re [TAPS];
  logic signed [15:0] g_im [TAPS];

  always_ff @(posedge clk) begin
    for (int tap = 0; tap < TAPS; tap++) begin
      g_re[tap] <= sat16(((35'(c3p_re_high[tap]) <<< 8) + 35'(c3p_re_low[tap]) + (35'(c1_re[tap]) <<< 14)) >>> 14);
      g_im[tap] <= sat16(((35'(c3p_im_high[tap]) <<< 8) + 35'(c3p_im_low[tap]) + (35'(c1_im[tap]) <<< 14)) >>> 14);
    end
  end

  // BRANCH SAMPLE HISTORY
  logic signed [15:0] x_i_tap [TAPS];    // x(n - tap)
  logic signed [15:0] x_q_tap [TAPS];
  logic signed [15:0] x_i_history [1:TAPS-1];
  logic signed [15:0] x_q_history [1:TAPS-1];

  always_ff @(posedge clk) begin
    for (int tap = 1; tap < TAPS; tap++) begin
      x_i_history[tap] <= x_i_tap[tap - 1];
      x_q_history[tap] <= x_q_tap[tap - 1];
    end
  end

  always_comb begin
    x_i_tap[0] = x_i;
    x_q_tap[0] = x_q;
    for (int tap = 1; tap < TAPS; tap++) begin
      x_i_tap[tap] = x_i_history[tap];
      x_q_tap[tap] = x_q_history[tap];
    end
  end

  // TAP PARTIAL PRODUCTS
  // Each real product x g is split on the bytes of g. The low byte is unsigned.
  logic signed [24:0] rr_low [TAPS];
  logic signed [24:0] rr_high [TAPS];
  logic signed [24:0] ii_low [TAPS];
  logic signed [24:0] ii_high [TAPS];
  logic signed [24:0] ri_low [TAPS];
  logic signed [24:0] ri_high [TAPS];
  logic signed [24:0] ir_low [TAPS];
  logic signed [24:0] ir_high [TAPS];

  always_ff @(posedge clk) begin
    for (int tap = 0; tap < TAPS; tap++) begin
      rr_low[tap] <= 25'(x_i_tap[tap]) * 25'(signed'({1'b0, g_re[tap][7:0]}));
      rr_high[tap] <= 25'(x_i_tap[tap]) * 25'(signed'(g_re[tap][15:8]));
      ii_low[tap] <= 25'(x_q_tap[tap]) * 25'(signed'({1'b0, g_im[tap][7:0]}));
      ii_high[tap] <= 25'(x_q_tap[tap]) * 25'(signed'(g_im[tap][15:8]));
      ri_low[tap] <= 25'(x_i_tap[tap]) * 25'(signed'({1'b0, g_im[tap][7:0]}));
      ri_high[tap] <= 25'(x_i_tap[tap]) * 25'(signed'(g_im[tap][15:8]));
      ir_low[tap] <= 25'(x_q_tap[tap]) * 25'(signed'({1'b0, g_re[tap][7:0]}));
      ir_high[tap] <= 25'(x_q_tap[tap]) * 25'(signed'(g_re[tap][15:8]));
    end
  end

  // TAP PRODUCTS
  logic signed [32:0] tap_re [TAPS];    // Q3.29
  logic signed [32:0] tap_im [TAPS];

  always_ff @(posedge clk) begin
    for (int tap = 0; tap < TAPS; tap++) begin
      tap_re[tap] <= (33'(rr_high[tap]) <<< 8) + 33'(rr_low[tap]) - (33'(ii_high[tap]) <<< 8) - 33'(ii_low[tap]);
      tap_im[tap] <= (33'(ri_high[tap]) <<< 8) + 33'(ri_low[tap]) + (33'(ir_high[tap]) <<< 8) + 33'(ir_low[tap]);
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
