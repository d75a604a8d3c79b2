// Dessiatine-DPD top with the compensated outphasing table and the power record.
module dessiatine_comp #(
  parameter int TAPS = 2
) (
  input  logic        dclk_a,
  input  logic        dclk_b,
  input  logic        rst_n,

  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic        in_valid,
  input  logic        in_frame,
  output logic [15:0] out1_i,
  output logic [15:0] out1_q,
  output logic [15:0] out2_i,
  output logic [15:0] out2_q,
  output logic        out_valid,
  output logic        out_frame,

  input  logic        fb_clk,
  input  logic        fb_rst_n,
  input  logic [15:0] fb_i0,
  input  logic [15:0] fb_q0,
  input  logic [15:0] fb_i1,
  input  logic [15:0] fb_q1,
  input  logic        fb_valid,

  output logic        aclk_out,
  input  logic [15:0] s_axi_awaddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  s_axi_awprot,       // ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  s_axi_arprot,       // ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        irq,

  input  logic        scan_clk,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,            // used once scan is inserted
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // CLOCKS AND RESETS

  logic core_clk;
  logic aclk;
  logic fb_clock;
  logic reset;
  logic rate_write;
  logic rate_select;
  logic rate_running;

  clock_switch u_clock_switch (
    .dclk_a       (dclk_a),
    .dclk_b       (dclk_b),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .rst_n        (rst_n),
    .core_clk     (core_clk),
    .reset        (reset),
    .rate_write   (rate_write),
    .rate_select  (rate_select),
    .rate_running (rate_running)
  );

  clock_divider u_clock_divider (
    .core_clk  (core_clk),
    .test_mode (test_mode),
    .aclk      (aclk)
  );

  reset_sync u_reset_sync_core (
    .clk   (core_clk),
    .rst_n (rst_n),
    .reset (reset)
  );

  clock_mux u_fb_clock_mux (
    .clk0   (fb_clk),
    .clk1   (scan_clk),
    .select (test_mode),
    .clk    (fb_clock)
  );

  BUFx4_ASAP7_75t_R u_aclk_out_buffer (
    .A (aclk),
    .Y (aclk_out)
  );

  assign scan_out = 8'd0;

  // REGISTER BRIDGE AND BANK

  logic        req_toggle;
  logic        req_write;
  logic [15:2] req_address;
  logic [31:0] req_wdata;
  logic [3:0]  req_wstrb;
  logic        resp_toggle;
  logic [1:0]  resp_code;
  logic [31:0] resp_rdata;
  logic        resp_rate_change;
  logic        irq_level;

  axi_bridge u_axi_bridge (
    .clk              (aclk),
    .reset            (reset),
    .rst_n            (rst_n),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .irq              (irq),
    .req_toggle       (req_toggle),
    .req_write        (req_write),
    .req_address      (req_address),
    .req_wdata        (req_wdata),
    .req_wstrb        (req_wstrb),
    .resp_toggle      (resp_toggle),
    .resp_code        (resp_code),
    .resp_rdata       (resp_rdata),
    .resp_rate_change (resp_rate_change),
    .irq_level        (irq_level),
    .rate_write       (rate_write),
    .rate_select      (rate_select),
    .rate_running     (rate_running)
  );

  logic        run;
  logic [15:0] r0;
  logic        inphase_enable;
  logic [3:0]  coef_set1;
  logic [3:0]  coef_set2;
  logic        coef_load;
  logic        coef_busy;
  logic        coef_ready;
  logic [3:0]  active_set1;
  logic [3:0]  active_set2;
  logic        coef_commit;
  logic        table_free;
  logic        dp_mem_req;
  logic        dp_mem_write;
  logic [1:0]  dp_mem_sel;
  logic [7:0]  dp_mem_index;
  logic [31:0] dp_mem_wdata;
  logic        dp_mem_done;
  logic        dp_mem_error;
  logic [31:0] dp_mem_rdata;

  logic        cap_start;
  logic [15:0] fb_delay;
  logic [11:0] corr_n;
  logic [11:0] corr_d;
  logic        corr_start;
  logic        cap_busy;
  logic        corr_busy;
  logic        fb_owned;
  logic [7:0]  corr_pass;
  logic        ev_cap_done;
  logic        ev_corr_done;
  logic        ev_cap_gap;
  logic        ev_fb_gap;
  logic        ev_fb_reset;
  logic        ev_fb_timeout;
  logic        ev_corr_err;
  logic        cap_mem_req;
  logic [1:0]  cap_mem_sel;
  logic [11:0] cap_mem_index;
  logic        cap_mem_done;
  logic        cap_mem_error;
  logic [31:0] cap_mem_rdata;

  reg_bank #(.TAPS(TAPS)) u_reg_bank (
    .clk              (core_clk),
    .reset            (reset),
    .req_toggle       (req_toggle),
    .req_write        (req_write),
    .req_address      (req_address),
    .req_wdata        (req_wdata),
    .req_wstrb        (req_wstrb),
    .resp_toggle      (resp_toggle),
    .resp_code        (resp_code),
    .resp_rdata       (resp_rdata),
    .resp_rate_change (resp_rate_change),
    .irq_level        (irq_level),
    .rate_running     (rate_running),
    .run              (run),
    .r0               (r0),
    .inphase_enable   (inphase_enable),
    .coef_set1        (coef_set1),
    .coef_set2        (coef_set2),
    .coef_load        (coef_load),
    .coef_busy        (coef_busy),
    .coef_ready       (coef_ready),
    .active_set1      (active_set1),
    .active_set2      (active_set2),
    .coef_commit      (coef_commit),
    .table_free       (table_free),
    .dp_mem_req       (dp_mem_req),
    .dp_mem_write     (dp_mem_write),
    .dp_mem_sel       (dp_mem_sel),
    .dp_mem_index     (dp_mem_index),
    .dp_mem_wdata     (dp_mem_wdata),
    .dp_mem_done      (dp_mem_done),
    .dp_mem_error     (dp_mem_error),
    .dp_mem_rdata     (dp_mem_rdata),
    .cap_start        (cap_start),
    .fb_delay         (fb_delay),
    .corr_n           (corr_n),
    .corr_d           (corr_d),
    .corr_start       (corr_start),
    .cap_busy         (cap_busy),
    .corr_busy        (corr_busy),
    .fb_owned         (fb_owned),
    .corr_pass        (corr_pass),
    .ev_cap_done      (ev_cap_done),
    .ev_corr_done     (ev_corr_done),
    .ev_cap_gap       (ev_cap_gap),
    .ev_fb_gap        (ev_fb_gap),
    .ev_fb_reset      (ev_fb_reset),
    .ev_fb_timeout    (ev_fb_timeout),
    .ev_corr_err      (ev_corr_err),
    .cap_mem_req      (cap_mem_req),
    .cap_mem_sel      (cap_mem_sel),
    .cap_mem_index    (cap_mem_index),
    .cap_mem_done     (cap_mem_done),
    .cap_mem_error    (cap_mem_error),
    .cap_mem_rdata    (cap_mem_rdata)
  );

  // DATAPATH

  logic [63:0] sep_word;
  logic        sep_valid;
  logic        sep_frame;
  logic [15:0] sep_power;

  datapath #(.TAPS(TAPS)) u_datapath (
    .clk            (core_clk),
    .reset          (reset),
    .in_i           (in_i),
    .in_q           (in_q),
    .in_valid       (in_valid),
    .in_frame       (in_frame),
    .out1_i         (out1_i),
    .out1_q         (out1_q),
    .out2_i         (out2_i),
    .out2_q         (out2_q),
    .out_valid      (out_valid),
    .out_frame      (out_frame),
    .run            (run),
    .r0             (r0),
    .inphase_enable (inphase_enable),
    .coef_set1      (coef_set1),
    .coef_set2      (coef_set2),
    .coef_load      (coef_load),
    .coef_busy      (coef_busy),
    .coef_ready     (coef_ready),
    .active_set1    (active_set1),
    .active_set2    (active_set2),
    .coef_commit    (coef_commit),
    .table_free     (table_free),
    .mem_req        (dp_mem_req),
    .mem_write      (dp_mem_write),
    .mem_sel        (dp_mem_sel),
    .mem_index      (dp_mem_index),
    .mem_wdata      (dp_mem_wdata),
    .mem_done       (dp_mem_done),
    .mem_error      (dp_mem_error),
    .mem_rdata      (dp_mem_rdata),
    .sep_word       (sep_word),
    .sep_valid      (sep_valid),
    .sep_frame      (sep_frame),
    .sep_power      (sep_power)
  );

  // CAPTURE, FEEDBACK AND CORRELATION

  // Every capture window is read-only, so the register bank refuses writes itself and never forwards them.
  capture_unit #(.TAPS(TAPS)) u_capture (
    .clk           (core_clk),
    .reset         (reset),
    .fb_clk        (fb_clock),
    .fb_rst_n      (fb_rst_n),
    .test_mode     (test_mode),
    .fb_i0         (fb_i0),
    .fb_q0         (fb_q0),
    .fb_i1         (fb_i1),
    .fb_q1         (fb_q1),
    .fb_valid      (fb_valid),
    .sep_word      (sep_word),
    .sep_valid     (sep_valid),
    .sep_frame     (sep_frame),
    .sep_power     (sep_power),
    .cap_start     (cap_start),
    .fb_delay      (fb_delay),
    .corr_n        (corr_n),
    .corr_d        (corr_d),
    .corr_start    (corr_start),
    .cap_busy      (cap_busy),
    .corr_busy     (corr_busy),
    .fb_owned      (fb_owned),
    .corr_pass     (corr_pass),
    .ev_cap_done   (ev_cap_done),
    .ev_corr_done  (ev_corr_done),
    .ev_cap_gap    (ev_cap_gap),
    .ev_fb_gap     (ev_fb_gap),
    .ev_fb_reset   (ev_fb_reset),
    .ev_fb_timeout (ev_fb_timeout),
    .ev_corr_err   (ev_corr_err),
    .mem_req       (cap_mem_req),
    .mem_write     (1'b0),
    .mem_sel       (cap_mem_sel),
    .mem_index     (cap_mem_index),
    .mem_wdata     (32'd0),
    .mem_done      (cap_mem_done),
    .mem_error     (cap_mem_error),
    .mem_rdata     (cap_mem_rdata)
  );

endmodule
