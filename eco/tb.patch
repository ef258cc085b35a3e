--- a/tb/tb_celle_ec.sv
+++ b/tb/tb_celle_ec.sv
@@ -581,7 +581,7 @@
 
     #0.001;
     random_state ^= seed * 32'h9e37_79b9;
-    prefix = $sformatf("tests/cases/%s", case_name);
+    prefix = $sformatf("build/celle_ec_eco1/src/tests/cases/%s", case_name);
     foreach (steps[index])
       steps[index] = 'x;
     foreach (tx_words[index])
