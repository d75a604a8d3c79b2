--- a/tb/dessiatine_tb.sv
+++ b/tb/dessiatine_tb.sv
@@ -33,7 +33,7 @@
   localparam logic [15:0] WIN_FEEDBACK = 16'h2000;
   localparam logic [15:0] WIN_CAPTURE  = 16'h4000;
 
-  localparam logic [31:0] ID_VALUE = 32'h4450_0001 | (32'(TAPS) << 8);
+  localparam logic [31:0] ID_VALUE = 32'h4450_0002 | (32'(TAPS) << 8);
 
   // STATUS BITS
   localparam int CAP_DONE    = 0;
@@ -45,6 +45,8 @@
   localparam int FB_TIMEOUT  = 6;
   localparam int CORR_ERR    = 7;
   localparam int RATE_DONE   = 8;
+  localparam int CLIP1       = 9;
+  localparam int CLIP2       = 10;
   localparam int CAP_BUSY    = 16;
   localparam int CORR_BUSY   = 17;
   localparam int LOAD_BUSY   = 18;
@@ -53,6 +55,16 @@
   localparam int RATE_B      = 21;
   localparam int RUN_SET     = 22;
   localparam int TABLE_FREE  = 23;
+  localparam logic [31:0] CLIP_BITS = 32'h600;
+
+  // CLIP TIMING
+  // In core edges: a clipped sample taken by the output registers at edge n is in STATUS from edge n + CLIP_SET_DELAY
+  // and in irq_level from n + CLIP_IRQ_DELAY. A STATUS read with its AR handshake at edge a shows the bits as they stood
+  // after edge a + CLIP_READ_DELAY, and a W1C write with AW and W taken by edge w clears at edge w + CLIP_CLEAR_DELAY.
+  localparam int CLIP_SET_DELAY   = 2;
+  localparam int CLIP_IRQ_DELAY   = 3;
+  localparam int CLIP_READ_DELAY  = 3;
+  localparam int CLIP_CLEAR_DELAY = 4;
 
   localparam logic [1:0] OKAY   = 2'd0;
   localparam logic [1:0] SLVERR = 2'd2;
@@ -167,6 +179,19 @@
   typedef class Bench;
   Bench bench;
 
+  // CLIP REFERENCE
+  // Clip flags of the port registers, the event registers and STATUS[10:9] after each core edge, branch 1 in bit 0.
+  logic [1:0]  port_clip [LOG_SIZE];
+  logic [1:0]  clip_event [LOG_SIZE];
+  logic [1:0]  clip_sticky [LOG_SIZE];
+  logic [1:0]  clip_clear [LOG_SIZE];
+  bit          rst_edge [LOG_SIZE];
+  bit          irq_edge [LOG_SIZE];
+  logic [64:0] port_seen [LOG_SIZE];     // out_valid and the four outputs
+  logic [3:0]  case_clip [MAX_LINES];
+  int          clip_reads;
+  longint      step;
+
   // RESULT BOOKKEEPING
   int    errors;
   bit    error_limit_raised;
@@ -353,6 +378,7 @@
     answer_t answer;
     bit address_sent;
     int cycles;
+    longint address_step;
     wait (protocol_armed);
     forever begin
       bench.bus_cycle();
@@ -372,12 +398,15 @@
               break;
             if (ar_fired) begin
               address_sent = 1;
+              address_step = last_ar_step;
               s_axi_arvalid = 1'b0;
             end
             if (r_fired && address_sent) begin
               answer.data = rdata_sampled;
               answer.response = r_sampled;
               answer.done = 1;
+              if (request.address[15:2] == REG_STATUS[15:2] && r_sampled == OKAY)
+                bench.check_clip_read(rdata_sampled, address_step, rvalid_rise_step, "STATUS read");
             end
             cycles++;
           end
@@ -424,9 +453,20 @@
   logic [31:0] held_rdata;
   int     reset_low_edges;
   int     handshakes_in_reset;
+  longint aclk_rise_step;
+  longint last_ar_step;
+  longint last_aw_step;
+  longint last_w_step;
+  longint rvalid_rise_step;
+  bit     rvalid_before;
+  longint aw_steps [$];
+  bit     aw_status [$];
+  longint w_steps [$];
+  logic [1:0] w_clip_clear [$];
 
   always @(posedge aclk_out) begin
     aclk_cycles++;
+    aclk_rise_step = step + 1;
     aw_fired = s_axi_awvalid && s_axi_awready;
     w_fired = s_axi_wvalid && s_axi_wready;
     b_fired = s_axi_bvalid && s_axi_bready;
@@ -445,6 +485,11 @@
       held_bvalid = 0;
       held_rvalid = 0;
       pair_taken = 0;
+      rvalid_before = 0;
+      aw_steps.delete();
+      aw_status.delete();
+      w_steps.delete();
+      w_clip_clear.delete();
       // Every READY and VALID output is low at each aclk edge while rst_n is low.
       if (reset_low_edges >= 1) begin
         if (s_axi_awready || s_axi_wready || s_axi_bvalid || s_axi_arready || s_axi_rvalid)
@@ -471,6 +516,33 @@
       if (ar_fired) begin
         ar_count++;
         last_ar_fire = $realtime;
+        last_ar_step = step + 1;
+      end
+      if (s_axi_rvalid && !rvalid_before)
+        rvalid_rise_step = step + 1;
+      rvalid_before = s_axi_rvalid;
+
+      // The bridge passes a write on at the aclk edge after both slices hold it, and the bank executes it two core edges
+      // later.
+      if (aw_fired) begin
+        last_aw_step = step + 1;
+        aw_steps.push_back(step + 1);
+        aw_status.push_back(s_axi_awaddr[15:2] == REG_STATUS[15:2]);
+      end
+      if (w_fired) begin
+        last_w_step = step + 1;
+        w_steps.push_back(step + 1);
+        w_clip_clear.push_back(s_axi_wstrb[1] ? s_axi_wdata[CLIP2:CLIP1] : 2'b00);
+      end
+      while (aw_steps.size() > 0 && w_steps.size() > 0) begin
+        longint taken;
+        logic [1:0] mask;
+        taken = (aw_steps[0] > w_steps[0]) ? aw_steps[0] : w_steps[0];
+        mask = w_clip_clear.pop_front();
+        if (aw_status.pop_front())
+          clip_clear[int'((taken + CLIP_CLEAR_DELAY) % LOG_SIZE)] |= mask;
+        void'(aw_steps.pop_front());
+        void'(w_steps.pop_front());
       end
       if (b_fired) begin
         if (b_count >= aw_count || b_count >= w_count)
@@ -497,8 +569,8 @@
 
   // CORE EDGES
   // aclk is core_clk divided by two, so every edge of aclk_out marks one core_clk rising edge.
-  longint  step;
   realtime last_edge;
+  bit      rst_at_last_edge;
   realtime stop_start;
   int      stops_seen;
   bit      stop_allowed;
@@ -531,6 +603,7 @@
       end
     end
     last_edge = now;
+    rst_at_last_edge = rst_n;
     reset_since_edge = !rst_n;
     #(0.1);
     bench.engine_step();
@@ -674,6 +747,7 @@
   endtask
 
   task automatic finish_run();
+    note($sformatf("%0d STATUS reads checked against the clip reference", clip_reads));
     note($sformatf("run %s ends with %0d failures", test_name, errors));
     if (errors == 0)
       $display("BENCH PASS");
@@ -699,6 +773,10 @@
     return value;
   endfunction
 
+  function automatic bit full_scale(input logic [15:0] value);
+    return value == 16'h7FFF || value == 16'h8000;
+  endfunction
+
   function automatic logic [63:0] pack_pair(input longint x1_i, input longint x1_q, input longint x2_i, input longint x2_q);
     return {x2_q[15:0], x2_i[15:0], x1_q[15:0], x1_i[15:0]};
   endfunction
@@ -750,6 +828,11 @@
     $readmemh({folder, "stim.hex"}, case_stim);
     $readmemh({folder, "expect.hex"}, case_expect);
     $readmemh({folder, "sep.hex"}, case_sep);
+    if (!file_exists({"tests/cases_eco1/", name, "/clip.hex"}))
+      fail({"missing vector file tests/cases_eco1/", name, "/clip.hex"});
+    foreach (case_clip[index])
+      case_clip[index] = 4'hF;
+    $readmemh({"tests/cases_eco1/", name, "/clip.hex"}, case_clip);
     case_r0 = case_params[0];
     case_sets1 = case_params[1][7:0];
     case_sets2 = case_params[2][7:0];
@@ -1169,6 +1252,7 @@
     int index;
     step++;
     seen = {out2_q, out2_i, out1_q, out1_i};
+    clip_reference_step();
 
     // OUTPUT CHECK
     if (check_armed && step >= LATENCY) begin
@@ -1211,6 +1295,9 @@
             fail($sformatf("expect line %0d: frame %b %s, expected frame %b %s", expect_pointer, out_frame, pair_text(seen),
                            case_expect[expect_pointer][64], pair_text(case_expect[expect_pointer][63:0])));
           end
+          if ({2'b00, port_clip[int'(step % LOG_SIZE)]} != case_clip[expect_pointer])
+            fail($sformatf("expect line %0d: clip flags %b at the ports, the model gives %b", expect_pointer,
+                           port_clip[int'(step % LOG_SIZE)], case_clip[expect_pointer]));
           log_output_count[expect_pointer % LOG_SIZE] = output_count;
           log_dclk[expect_pointer % LOG_SIZE] = mode_dclk_count();
           expect_pointer++;
@@ -1252,6 +1339,57 @@
     -> stepped;
   endtask
 
+  // CLIP REFERENCE
+  // The core reset acts at edge e when rst_n was low at edge e - 2. An event register takes the port registers of the
+  // edge before, and the sticky bit takes the event register, so a clipped sample taken at edge n is in STATUS from
+  // edge n + 2. A W1C write that lands at the same edge as an event leaves the bit set.
+  task automatic clip_reference_step();
+    int index;
+    int previous;
+    index = int'(step % LOG_SIZE);
+    previous = int'((step - 1) % LOG_SIZE);
+    rst_edge[index] = rst_at_last_edge;
+    if (step < 3 || !rst_edge[int'((step - 2) % LOG_SIZE)]) begin
+      clip_sticky[index] = 2'b00;
+      clip_event[index] = 2'b00;
+    end else begin
+      clip_sticky[index] = (clip_sticky[previous] & ~clip_clear[index]) | clip_event[previous];
+      clip_event[index] = port_clip[previous];
+    end
+    clip_clear[index] = 2'b00;
+    port_clip[index] = {out_valid && (full_scale(out2_i) || full_scale(out2_q)),
+                        out_valid && (full_scale(out1_i) || full_scale(out1_q))};
+    irq_edge[index] = irq;
+    port_seen[index] = {out_valid, out2_q, out2_i, out1_q, out1_i};
+  endtask
+
+  function automatic logic [1:0] sticky_after(input longint target);
+    return clip_sticky[int'(target % LOG_SIZE)];
+  endfunction
+
+  // The bridge passes a read on at the aclk edge after its AR handshake, and the bank takes STATUS into its response
+  // two core edges later. A read that waits behind a write is passed on later. The bench first sees RVALID at an aclk
+  // edge r, so the bank answered by edge r - 2 with the bits as they stood after edge r - 3 at the latest.
+  task automatic check_clip_read(input logic [31:0] data, input longint address_step, input longint rise_step, input string what);
+    longint first;
+    longint last;
+    bit matched;
+    first = address_step + CLIP_READ_DELAY;
+    last = rise_step - 3;
+    if (last < first || step - first > LOG_SIZE / 2) begin
+      fail($sformatf("%s: read with AR at edge %0d and RVALID at edge %0d has no sampling edge", what, address_step, rise_step));
+      return;
+    end
+    clip_reads++;
+    matched = 0;
+    for (longint target = first; target <= last; target++)
+      if (sticky_after(target) == data[CLIP2:CLIP1])
+        matched = 1;
+    if (!matched)
+      fail($sformatf("%s: STATUS[10:9] reads %b, the reference gives %b after edge %0d (AR at edge %0d, read window to edge %0d)",
+                     what, data[CLIP2:CLIP1], sticky_after(first), first, address_step, last));
+  endtask
+
   task automatic wait_steps(input int count);
     repeat (count) @(stepped);
   endtask
@@ -1333,6 +1471,7 @@
       bus_cycle();
     if (r_sampled != OKAY || rdata_sampled != ID_VALUE)
       fail($sformatf("%s: first read after reset gave 0x%08h response %0d", what, rdata_sampled, r_sampled));
+    check(!irq, $sformatf("%s: irq high after the core reset", what));
   endtask
 
   // COMMON SEQUENCES
@@ -1586,7 +1725,7 @@
     note($sformatf("%s: N %0d d %0d, %0d results compared", what, count, delay, PASSES));
   endtask
 
-  `include "tb/dessiatine_runs.svh"
+  `include "dessiatine_runs.svh"
 
   endclass
 
@@ -1710,6 +1849,23 @@
       fb_time[index] = 0;
       step_time[index] = 0;
     end
+    aclk_rise_step = 0;
+    last_ar_step = 0;
+    last_aw_step = 0;
+    last_w_step = 0;
+    rvalid_rise_step = 0;
+    rvalid_before = 0;
+    rst_at_last_edge = 0;
+    clip_reads = 0;
+    for (int index = 0; index < LOG_SIZE; index++) begin
+      port_clip[index] = '0;
+      clip_event[index] = '0;
+      clip_sticky[index] = '0;
+      clip_clear[index] = '0;
+      rst_edge[index] = 0;
+      irq_edge[index] = 0;
+      port_seen[index] = '0;
+    end
     foreach (bench_table[index])
       bench_table[index] = '0;
     for (int n = 0; n < CAPTURE_WORDS; n++) begin
@@ -1748,6 +1904,7 @@
       "resets":         bench.run_resets();
       "zero_and_edges": bench.run_zero_and_edges();
       "test_mode":      bench.run_test_mode();
+      "clip":           bench.run_clip();
       default:          bench.fail({"unknown run ", test_name});
     endcase
     bench.finish_run();
