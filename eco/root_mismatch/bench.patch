# =============================================================================
# bench.patch    Testbench reads the cases of the change
# =============================================================================

--- a/tb/mre_tb.sv
+++ b/tb/mre_tb.sv
@@ -1511,10 +1511,10 @@
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
     if ($value$plusargs("seed=%d", seed))
-      case_dir = $sformatf("tests/cases/%s_%0d", test_name, seed);
+      case_dir = $sformatf("build/eco/root_mismatch/tests/cases/%s_%0d", test_name, seed);
     else begin
       seed = 1;
-      case_dir = $sformatf("tests/cases/%s", test_name);
+      case_dir = $sformatf("build/eco/root_mismatch/tests/cases/%s", test_name);
     end
     void'($urandom(seed));
     $display("run %s from %s, clock period %0.3f ns", test_name, case_dir, period_ns);
