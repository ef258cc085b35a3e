--- a/tb/tb_celle_ec.sv
+++ b/tb/tb_celle_ec.sv
@@ -28,6 +28,8 @@
   localparam logic [7:0] OP_MARK = 8'h0e;
   localparam logic [7:0] OP_FIGURES = 8'h0f;
   localparam logic [7:0] OP_FILES = 8'h10;
+  localparam logic [7:0] OP_FIRST_AFTER_WRITE = 8'h11;
+  localparam logic [7:0] OP_WRITE_AFTER_FIRST = 8'h12;
 
   localparam logic [49:0] TX_END = '1;
   localparam logic [36:0] US_END = '1;
@@ -181,6 +183,9 @@
   int tx_total = 0;
 
   int unsigned accept_cycle [US_DEPTH];
+  int unsigned appear_cycle [US_DEPTH];
+  int unsigned tx_accept_cycle = 0;
+  int first_latency = -1;
   int unsigned valid_low [US_DEPTH];
   int unsigned us_valid_low = 0;
   int residual_latency = 0;
@@ -193,10 +198,48 @@
   int mark = 0;
   bit finished = 1'b0;
 
+  // residual mismatches by segment, so that data and flags show apart past the report limit
+  int data_mismatches [int];
+  int flag_mismatches [int];
+  int first_data_mismatch [int];
+  int first_flag_mismatch [int];
+
+  function automatic void count_mismatch(int index, logic [34:0] got, logic [34:0] expected);
+    bit shown;
+    shown = error_count <= REPORT_LIMIT;
+    if (got[31:0] !== expected[31:0]) begin
+      if (!data_mismatches.exists(mark)) begin
+        data_mismatches[mark] = 0;
+        first_data_mismatch[mark] = index;
+        if (!shown)
+          $display("ERROR residual %0d: got %s, expected %s (segment %0d, first data mismatch)", index,
+                   show_residual(got), show_residual(expected), mark);
+        shown = 1'b1;
+      end
+      data_mismatches[mark]++;
+    end
+    if (got[34:33] !== expected[34:33]) begin
+      if (!flag_mismatches.exists(mark)) begin
+        flag_mismatches[mark] = 0;
+        first_flag_mismatch[mark] = index;
+        if (!shown)
+          $display("ERROR residual %0d: got %s, expected %s (segment %0d, first flags mismatch)", index,
+                   show_residual(got), show_residual(expected), mark);
+      end
+      flag_mismatches[mark]++;
+    end
+  endfunction
+
   task automatic finish_run();
     if (finished)
       return;
     finished = 1'b1;
+    foreach (data_mismatches[segment])
+      $display("MISMATCH segment %0d: %0d residuals with other data, the first is residual %0d", segment,
+               data_mismatches[segment], first_data_mismatch[segment]);
+    foreach (flag_mismatches[segment])
+      $display("MISMATCH segment %0d: %0d residuals with other flags, the first is residual %0d", segment,
+               flag_mismatches[segment], first_flag_mismatch[segment]);
     $display("FIGURE cycles %0d", cycle);
     if (error_count == 0) begin
       $display("BENCH PASS");
@@ -286,6 +329,7 @@
       if (tx_ptr >= tx_limit)
         error("transmit transfer of a beat that was not offered");
       tx_ptr++;
+      tx_accept_cycle = cycle;
     end
 
     // residual
@@ -305,10 +349,15 @@
         error("residual without an accepted upstream beat");
       end else if (res_ready) begin
         {exempt, expected} = res_words[res_ptr];
-        if (got !== expected)
+        if (got !== expected) begin
           error($sformatf("residual %0d: got %s, expected %s", res_ptr, show_residual(got),
                           show_residual(expected)));
+          count_mismatch(res_ptr, got, expected);
+        end
         latency = exempt ? 0 : int'(res_appear) - int'(accept_cycle[res_ptr]);
+        appear_cycle[res_ptr] = res_appear;
+        if (expected[32] && !exempt)
+          first_latency = latency;
         if (latency > residual_latency)
           residual_latency = latency;
         if (!stall_res && latency > RESIDUAL_LATENCY_MAX)
@@ -518,6 +567,50 @@
       error("pt_out matches pt_in at no delay");
   endtask
 
+  // control writes placed against the first beat of a symbol. The edge of its first residual is not known
+  // ahead, so the late write takes the distance measured on the last first beat that had its estimate
+  // ready, and the edges are checked once the residual shows.
+
+  task automatic first_after_write(logic [55:0] argument);
+    int first;
+    int unsigned write_edge;
+
+    first = us_ptr;
+    tx_limit = int'(argument[27:0]);
+    wait_core(ON_TX, tx_limit);
+    write_edge = tx_accept_cycle;
+    us_limit = int'(argument[55:28]);
+    wait_core(ON_US, first + 1);
+    if (accept_cycle[first] != write_edge + 1)
+      error($sformatf("write accepted at edge n - %0d of upstream beat %0d, not n - 1",
+                      int'(accept_cycle[first]) - int'(write_edge), first));
+    $display("early write at edge n - %0d of upstream beat %0d", int'(accept_cycle[first]) - int'(write_edge),
+             first);
+  endtask
+
+  task automatic write_after_first(logic [55:0] argument);
+    int first;
+    int release_edge;
+
+    first = us_ptr;
+    if (first_latency < 3)
+      abort($sformatf("no first-beat latency of 3 or more to place a write at q - 2 (%0d)", first_latency));
+    us_limit = int'(argument[55:28]);
+    wait_core(ON_US, first + 1);
+    release_edge = int'(accept_cycle[first]) + first_latency - 2;
+    while (int'(cycle) + 1 < release_edge)
+      @(negedge core_clk);
+    tx_limit = int'(argument[27:0]);
+    wait_core(ON_TX, tx_limit);
+    wait_core(ON_RES, first + 1);
+    if (int'(tx_accept_cycle) != int'(appear_cycle[first]) - 2)
+      error($sformatf("write accepted at edge q - %0d of upstream beat %0d, not q - 2",
+                      int'(appear_cycle[first]) - int'(tx_accept_cycle), first));
+    $display("late write at edge n + %0d of upstream beat %0d, q = n + %0d",
+             int'(tx_accept_cycle) - int'(accept_cycle[first]), first,
+             int'(appear_cycle[first]) - int'(accept_cycle[first]));
+  endtask
+
   task automatic run_steps();
     logic [7:0] op;
     logic [55:0] argument;
@@ -567,6 +660,8 @@
         end
         OP_MARK: mark = int'(argument);
         OP_FIGURES: print_figures(int'(argument));
+        OP_FIRST_AFTER_WRITE: first_after_write(argument);
+        OP_WRITE_AFTER_FIRST: write_after_first(argument);
         default: abort($sformatf("unknown step %0h", op));
       endcase
     end
@@ -577,11 +672,15 @@
 
   initial begin : main
     string prefix;
+    string cases;
     int fd;
 
     #0.001;
     random_state ^= seed * 32'h9e37_79b9;
-    prefix = $sformatf("tests/cases/%s", case_name);
+    // the ECO's cases stand in its patched copy, and a check that writes its own case gives its folder
+    if (!$value$plusargs("cases=%s", cases))
+      cases = "build/celle_ec_eco2/src/tests/cases";
+    prefix = $sformatf("%s/%s", cases, case_name);
     foreach (steps[index])
       steps[index] = 'x;
     foreach (tx_words[index])
