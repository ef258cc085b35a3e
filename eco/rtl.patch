--- a/rtl/ec_cancel.sv
+++ b/rtl/ec_cancel.sv
@@ -358,6 +358,13 @@
   logic [31:0] b_y;
   logic [1:0][34:0] b_biased;
 
+  // the step of the subcarrier's group; from release 1.2 a step of 15 holds the group's coefficients
+  logic [3:0]  a_step;
+  logic        a_hold;
+
+  assign a_step = lms_step[4*a_k[11:6] +: 4];
+  assign a_hold = (a_step == 4'hf);
+
   always_ff @(posedge clk) begin
     if (rst) begin
       b_valid <= 1'b0;
@@ -366,7 +373,7 @@
       b_cancel <= 1'b0;
     end else begin
       b_valid <= a_go;
-      b_lms <= a_go & go_cancel & go_sounding & lms_en;
+      b_lms <= a_go & go_cancel & go_sounding & lms_en & ~a_hold;
       if (a_go) begin
         b_first <= a_first;
         b_cancel <= go_cancel;
@@ -379,7 +386,7 @@
     if (a_go) begin
       b_k <= a_k;
       b_position <= a_position;
-      b_shift <= lms_step[4*a_k[11:6] +: 4];
+      b_shift <= a_step;
       b_slot <= go_slot;
       b_y <= a_y;
       for (int c = 0; c < 2; c++) begin
