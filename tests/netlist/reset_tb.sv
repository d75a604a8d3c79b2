`timescale 1ps/1fs

module reset_tb;

  localparam real PERIOD_A       = 814.0;
  localparam real PERIOD_B       = 1017.25;
  localparam real RESET_LENGTH   = 55000.0;
  localparam real FB_RESET_LENGTH = 16000.0;
  localparam int  SETTLE_EDGES   = 6;
  localparam int  RUN_EDGES      = 1000;

  // PORTS
  logic        dclk_a;
  logic        dclk_b;
  logic        fb_clk;
  logic        rst_n;
  logic        fb_rst_n;
  wire  [15:0] out1_i;
  wire  [15:0] out1_q;
  wire  [15:0] out2_i;
  wire  [15:0] out2_q;
  wire         out_valid;
  wire         out_frame;
  wire         aclk_out;
  wire         s_axi_awready;
  wire         s_axi_wready;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_bvalid;
  wire         s_axi_arready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         s_axi_rvalid;
  wire         irq;
  wire  [7:0]  scan_out;

  dessiatine dut (
    .dclk_a        (dclk_a),
    .dclk_b        (dclk_b),
    .rst_n         (rst_n),
    .in_i          (16'd0),
    .in_q          (16'd0),
    .in_valid      (1'b0),
    .in_frame      (1'b0),
    .out1_i        (out1_i),
    .out1_q        (out1_q),
    .out2_i        (out2_i),
    .out2_q        (out2_q),
    .out_valid     (out_valid),
    .out_frame     (out_frame),
    .fb_clk        (fb_clk),
    .fb_rst_n      (fb_rst_n),
    .fb_i0         (16'd0),
    .fb_q0         (16'd0),
    .fb_i1         (16'd0),
    .fb_q1         (16'd0),
    .fb_valid      (1'b0),
    .aclk_out      (aclk_out),
    .s_axi_awaddr  (16'd0),
    .s_axi_awprot  (3'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_araddr  (16'd0),
    .s_axi_arprot  (3'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .irq           (irq),
    .scan_clk      (1'b0),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

`ifdef RTL
  wire core_clk = dut.u_clock_switch.u_combine_inv.Y;
  wire activity_toggle = dut.u_capture.u_fb_frontend.activity_toggle;
`else
  wire core_clk = dut.\u_clock_switch.u_combine_inv .Y;
  // Gate-level logic loses the if forms that settle these registers in the RTL, so they are deposited.
  `include "deposits.svh"
`endif

  // CONTROL OUTPUTS
  // scan_out is tied low in the RTL, and after scan insertion it is the last register of a chain,
  // which is defined only in shift.
`ifdef RTL
  wire [16:0] control = {scan_out, irq, s_axi_rvalid, s_axi_arready, s_axi_bvalid, s_axi_wready,
                         s_axi_awready, aclk_out, out_frame, out_valid};
  localparam string NAMES = "scan_out[7:0] irq rvalid arready bvalid wready awready aclk_out out_frame out_valid";
`else
  wire [8:0] control = {irq, s_axi_rvalid, s_axi_arready, s_axi_bvalid, s_axi_wready,
                        s_axi_awready, aclk_out, out_frame, out_valid};
  localparam string NAMES = "irq rvalid arready bvalid wready awready aclk_out out_frame out_valid";
`endif
  wire [63:0] branches = {out2_q, out2_i, out1_q, out1_i};

  int errors;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("FAIL %0.3f ns: %s", $realtime / 1000.0, message);
  endtask

  // CLOCKS
  initial begin
    dclk_a = 1'b0;
    forever #(PERIOD_A / 2.0) dclk_a = ~dclk_a;
  end

  initial begin
    dclk_b = 1'b0;
    #131.0;
    forever #(PERIOD_B / 2.0) dclk_b = ~dclk_b;
  end

  initial begin
    fb_clk = 1'b0;
    #293.0;
    forever #(PERIOD_A) fb_clk = ~fb_clk;
  end

  // CHECKS
  // From the sixth core_clk edge on, every control output must be 0 or 1 and the branch outputs zero.
  int      edges;
  int      aclk_edges;
  bit      armed;
  realtime known_since;
  int      known_edges;

  initial begin
    edges = 0;
    aclk_edges = 0;
    armed = 0;
    known_since = -1.0;
    known_edges = 0;
  end

  // Only a rise from a known low counts, because core_clk pulses between 0 and X until a leg opens.
  logic    core_last;
  realtime clean_since;

  initial begin
    core_last = 1'b0;
    clean_since = -1.0;
  end

  always @(core_clk) begin
    if (core_last === 1'b0 && core_clk === 1'b1) begin
      edges++;
      if (edges == 1)
        clean_since = $realtime;
      // The registers that this rise clocks update in its own time step, so the check starts 1 fs later.
      if (edges == SETTLE_EDGES)
        armed <= #0.001 1'b1;
    end
    core_last = core_clk;
  end

  always @(control) begin
    if ($isunknown(control)) begin
      known_since = -1.0;
    end else if (known_since < 0.0) begin
      known_since = $realtime;
      known_edges = edges;
    end
  end

  always @(posedge aclk_out)
    aclk_edges++;

  always @(control or armed) begin
    if (armed && $isunknown(control))
      fail($sformatf("control outputs %b (%s) at core_clk edge %0d", control, NAMES, edges));
  end

  always @(branches or armed) begin
    if (armed && branches !== 64'd0)
      fail($sformatf("branch outputs %h while out_valid is low", branches));
  end

  initial begin
    realtime release_time;
    int      release_edges;
    errors = 0;
    rst_n = 1'b0;
    fb_rst_n = 1'b0;
    #(FB_RESET_LENGTH) fb_rst_n = 1'b1;
    #(RESET_LENGTH - FB_RESET_LENGTH) rst_n = 1'b1;
    release_time = $realtime;
    release_edges = edges;

    if (edges < SETTLE_EDGES)
      fail($sformatf("only %0d core_clk edges during the %0.0f ns of rst_n", edges, RESET_LENGTH / 1000.0));
    $display("RESET first clean core_clk rise at %0.3f ns, %0d rises in reset, control outputs known since %0.3f ns (%0d rises)",
             clean_since / 1000.0, edges, known_since / 1000.0, known_edges);

    fork
      begin
        while (edges < release_edges + RUN_EDGES)
          @(core_clk);
      end
      begin
        #(4.0 * RUN_EDGES * PERIOD_B);
        fail($sformatf("core_clk gave %0d edges in %0.0f ns after rst_n", edges - release_edges,
                       4.0 * RUN_EDGES * PERIOD_B / 1000.0));
      end
    join_any
    disable fork;

    if (aclk_edges < RUN_EDGES / 2)
      fail($sformatf("aclk_out rose %0d times", aclk_edges));
`ifdef RTL
    $display("RESET fb_clk activity toggle is %b at the end (no value deposited)", activity_toggle);
`endif
    $display("RESET %0d core_clk edges after rst_n, %0d aclk_out rises, outputs %b (%s)",
             edges - release_edges, aclk_edges, control, NAMES);
    if (errors == 0) begin
      $display("RESET PASS");
      $finish;
    end else begin
      $display("RESET FAIL: %0d errors", errors);
      $fatal(1, "four-state reset simulation failed");
    end
  end

endmodule
