--- a/rtl/reg_bank.sv
+++ b/rtl/reg_bank.sv
@@ -55,6 +55,8 @@
   input  logic        ev_fb_reset,
   input  logic        ev_fb_timeout,
   input  logic        ev_corr_err,
+  input  logic        ev_clip1,
+  input  logic        ev_clip2,
 
   output logic        cap_mem_req,
   output logic [1:0]  cap_mem_sel,
@@ -68,7 +70,7 @@
   localparam logic [1:0] SLVERR = 2'd2;
   localparam logic [1:0] DECERR = 2'd3;
 
-  localparam logic [31:0] ID_VALUE = 32'h4450_0001 | (32'(TAPS) << 8);
+  localparam logic [31:0] ID_VALUE = 32'h4450_0002 | (32'(TAPS) << 8);
 
   typedef enum logic [1:0] {
     S_IDLE,
@@ -92,13 +94,13 @@
   logic        window_feedback;
   logic        window_capture;
 
-  logic [8:0]  sticky;
-  logic [8:0]  irq_enable;
+  logic [10:0] sticky;
+  logic [10:0] irq_enable;
   logic [31:0] scratch;
   logic        rate_running_last;
   logic        rate_done;
-  logic [8:0]  events;
-  logic [8:0]  sticky_clear;
+  logic [10:0] events;
+  logic [10:0] sticky_clear;
   logic [7:0]  live;
   logic        start_blocked;
   logic        waiting_datapath;
@@ -249,7 +251,7 @@
       if (write_enable_ctrl && access_wstrb[0])
         run <= access_wdata[0];
       if (write_enable_irq)
-        irq_enable <= (irq_enable & ~byte_mask[8:0]) | (access_wdata[8:0] & byte_mask[8:0]);
+        irq_enable <= (irq_enable & ~byte_mask[10:0]) | (access_wdata[10:0] & byte_mask[10:0]);
       if (write_enable_coef && access_wstrb[0]) begin
         coef_set1 <= access_wdata[3:0];
         coef_set2 <= access_wdata[7:4];
@@ -284,8 +286,8 @@
   // STATUS AND INTERRUPT
 
   assign rate_done    = rate_running ^ rate_running_last;
-  assign events       = {rate_done, ev_corr_err, ev_fb_timeout, ev_fb_reset, ev_fb_gap, ev_cap_gap, coef_commit, ev_corr_done, ev_cap_done};
-  assign sticky_clear = write_enable_status ? (access_wdata[8:0] & byte_mask[8:0]) : 9'd0;
+  assign events       = {ev_clip2, ev_clip1, rate_done, ev_corr_err, ev_fb_timeout, ev_fb_reset, ev_fb_gap, ev_cap_gap, coef_commit, ev_corr_done, ev_cap_done};
+  assign sticky_clear = write_enable_status ? (access_wdata[10:0] & byte_mask[10:0]) : 11'd0;
 
   always_ff @(posedge clk) begin
     rate_running_last <= rate_running;
@@ -309,8 +311,8 @@
       6'h00: register_rdata = ID_VALUE;
       6'h01: register_rdata = {31'd0, run};
       6'h02: register_rdata = {31'd0, rate_running};
-      6'h03: register_rdata = {8'd0, live, 7'd0, sticky};
-      6'h04: register_rdata = {23'd0, irq_enable};
+      6'h03: register_rdata = {8'd0, live, 5'd0, sticky};
+      6'h04: register_rdata = {21'd0, irq_enable};
       6'h05: register_rdata = {8'd0, active_set2, active_set1, 8'd0, coef_set2, coef_set1};
       6'h07: register_rdata = {16'd0, fb_delay};
       6'h08: register_rdata = {20'd0, corr_n};
