--- a/rtl/datapath.sv
+++ b/rtl/datapath.sv
@@ -15,6 +15,8 @@
   output logic [15:0] out2_q,
   output logic        out_valid,
   output logic        out_frame,
+  output logic        clip1_event,
+  output logic        clip2_event,
 
   input  logic        run,
   input  logic [15:0] r0,
@@ -297,8 +299,10 @@
     .out1_q    (out1_q),
     .out2_i    (out2_i),
     .out2_q    (out2_q),
-    .out_valid (out_valid),
-    .out_frame (out_frame)
+    .out_valid   (out_valid),
+    .out_frame   (out_frame),
+    .clip1_event (clip1_event),
+    .clip2_event (clip2_event)
   );
 
 endmodule
