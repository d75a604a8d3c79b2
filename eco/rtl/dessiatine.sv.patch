--- a/rtl/dessiatine.sv
+++ b/rtl/dessiatine.sv
@@ -194,6 +194,8 @@
   logic        ev_fb_reset;
   logic        ev_fb_timeout;
   logic        ev_corr_err;
+  logic        ev_clip1;
+  logic        ev_clip2;
   logic        cap_mem_req;
   logic [1:0]  cap_mem_sel;
   logic [11:0] cap_mem_index;
@@ -250,6 +252,8 @@
     .ev_fb_reset      (ev_fb_reset),
     .ev_fb_timeout    (ev_fb_timeout),
     .ev_corr_err      (ev_corr_err),
+    .ev_clip1         (ev_clip1),
+    .ev_clip2         (ev_clip2),
     .cap_mem_req      (cap_mem_req),
     .cap_mem_sel      (cap_mem_sel),
     .cap_mem_index    (cap_mem_index),
@@ -277,6 +281,8 @@
     .out2_q      (out2_q),
     .out_valid   (out_valid),
     .out_frame   (out_frame),
+    .clip1_event (ev_clip1),
+    .clip2_event (ev_clip2),
     .run         (run),
     .r0          (r0),
     .coef_set1   (coef_set1),
