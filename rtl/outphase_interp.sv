// Linear interpolation h = v + d f between table entries.
module outphase_interp (
  input  logic               clk,
  input  logic        [15:0] v,
  input  logic signed [11:0] d,
  input  logic        [7:0]  f,
  output logic        [15:0] h
);

  // SLOPE PRODUCT
  logic signed [8:0]  f_operand;
  logic signed [19:0] slope_product;    // Q0.19, at most 2047 x 255 in magnitude
  logic        [15:0] v_held;

  assign f_operand = {1'b0, f};

  always_ff @(posedge clk) begin
    slope_product <= 20'(d) * 20'(f_operand);
    v_held <= v;
  end

  // SUM AND CLAMP
  logic signed [17:0] v_operand;
  logic signed [17:0] sum;

  assign v_operand = {2'b00, v_held};
  assign sum = v_operand + 18'(slope_product >>> 4);

  always_ff @(posedge clk) begin
    if (sum < 18'sd0) begin
      h <= 16'd0;
    end else if (sum > 18'sd65535) begin
      h <= 16'hFFFF;
    end else begin
      h <= sum[15:0];
    end
  end

endmodule
