// Output register for both predistorted branches.
module out_stage (
  input  logic        clk,
  input  logic        reset,
  input  logic [15:0] y1_i,
  input  logic [15:0] y1_q,
  input  logic [15:0] y2_i,
  input  logic [15:0] y2_q,
  input  logic        y_valid,
  input  logic        y_frame,
  output logic [15:0] out1_i,
  output logic [15:0] out1_q,
  output logic [15:0] out2_i,
  output logic [15:0] out2_q,
  output logic        out_valid,
  output logic        out_frame
);

  // CONTROL
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_frame <= 1'b0;
    end else begin
      out_valid <= y_valid;
      out_frame <= y_frame;
    end
  end

  // BRANCH OUTPUTS
  // The predistorter memory still rings after the last valid sample, so idle
  // cycles are forced to zero here.
  always_ff @(posedge clk) begin
    if (y_valid) begin
      out1_i <= y1_i;
      out1_q <= y1_q;
      out2_i <= y2_i;
      out2_q <= y2_q;
    end else begin
      out1_i <= 16'd0;
      out1_q <= 16'd0;
      out2_i <= 16'd0;
      out2_q <= 16'd0;
    end
  end

endmodule
