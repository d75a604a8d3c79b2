// Port register for the sample stream from the CFR block.
module sample_in (
  input  logic        clk,
  input  logic        reset,
  input  logic        run,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic        in_valid,
  input  logic        in_frame,
  output logic [15:0] s_i,
  output logic [15:0] s_q,
  output logic        s_valid,
  output logic        s_frame
);

  logic accept;

  assign accept = in_valid & run & ~reset;

  // CONTROL
  always_ff @(posedge clk) begin
    if (reset) begin
      s_valid <= 1'b0;
      s_frame <= 1'b0;
    end else begin
      s_valid <= accept;
      s_frame <= accept & in_frame;
    end
  end

  // SAMPLE
  // An idle cycle enters as zero, so p is zero for it all the way down the pipeline.
  always_ff @(posedge clk) begin
    if (accept) begin
      s_i <= in_i;
      s_q <= in_q;
    end else begin
      s_i <= 16'd0;
      s_q <= 16'd0;
    end
  end

endmodule
