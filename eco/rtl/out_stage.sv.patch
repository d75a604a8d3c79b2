--- a/rtl/out_stage.sv
+++ b/rtl/out_stage.sv
@@ -13,7 +13,9 @@
   output logic [15:0] out2_i,
   output logic [15:0] out2_q,
   output logic        out_valid,
-  output logic        out_frame
+  output logic        out_frame,
+  output logic        clip1_event,
+  output logic        clip2_event
 );
 
   // CONTROL
@@ -27,6 +29,25 @@
     end
   end
 
+  // CLIP EVENTS
+  // A valid sample of a branch is clipped when either component is at full
+  // scale, 0x7FFF or 0x8000, that is when bits 14:0 all differ from the sign.
+  // The events tap the output registers, one cycle after the sample reaches
+  // the ports, and are reset by the core reset.
+  function automatic logic full_scale(input logic [15:0] x);
+    return x[14:0] == {15{~x[15]}};
+  endfunction
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      clip1_event <= 1'b0;
+      clip2_event <= 1'b0;
+    end else begin
+      clip1_event <= out_valid & (full_scale(out1_i) | full_scale(out1_q));
+      clip2_event <= out_valid & (full_scale(out2_i) | full_scale(out2_q));
+    end
+  end
+
   // BRANCH OUTPUTS
   // The predistorter memory still rings after the last valid sample, so idle
   // cycles are forced to zero here.
