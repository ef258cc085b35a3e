--- a/rtl/ec_cancel.sv
+++ b/rtl/ec_cancel.sv
@@ -369,6 +369,20 @@
   assign a_step = step_field[4*a_k[11:6] +: 4];
   assign a_hold = (a_step == 4'hf);
 
+  // LMS_EN for the whole symbol, taken with subcarrier 0. The register follows LMS_EN while the first
+  // beat waits in stage a, so it holds the value that subcarrier 0 took when that beat leaves. It has no
+  // reset because every symbol loads it before a later subcarrier reads it.
+  logic lms_en_symbol;
+  logic lms_en_beat;
+
+  always_ff @(posedge clk) begin
+    if (a_valid & a_first) begin
+      lms_en_symbol <= lms_en;
+    end
+  end
+
+  assign lms_en_beat = a_first ? lms_en : lms_en_symbol;
+
   always_ff @(posedge clk) begin
     if (rst) begin
       b_valid <= 1'b0;
@@ -377,7 +391,7 @@
       b_cancel <= 1'b0;
     end else begin
       b_valid <= a_go;
-      b_lms <= a_go & go_cancel & go_sounding & lms_en & ~a_hold;
+      b_lms <= a_go & go_cancel & go_sounding & lms_en_beat & ~a_hold;
       if (a_go) begin
         b_first <= a_first;
         b_cancel <= go_cancel;
