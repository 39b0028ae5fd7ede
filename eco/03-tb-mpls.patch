Testbench: the mpls run, and vectors read from the ECO's copy unless +cases= is given

--- a/tb/srv6_gateway_tb.sv
+++ b/tb/srv6_gateway_tb.sv
@@ -200,7 +200,7 @@
     string directory;
     string cases;
     if (!$value$plusargs("cases=%s", cases))
-      cases = "tests/cases";
+      cases = "build/eco1/src/tests/cases";
     directory = {cases, "/", REVISION, "/", test};
     for (int i = 0; i < APB_DEPTH; i++)
       apb_mem[i] = {OP_END, 120'h0};
@@ -960,7 +960,7 @@
   endtask
 
   // Walker and assembler rules: the directed cases on every lane back to back, then random
-  // headers under light back-pressure.
+  // headers under light back-pressure. The mpls run sends its Protocol Type cases the same way.
   task automatic run_walker();
     start();
     apb_group(0);
@@ -1430,7 +1430,7 @@
     $display("run %s, revision %s", test, REVISION);
     case (test)
       "workload": run_workload();
-      "walker": run_walker();
+      "walker", "mpls": run_walker();
       "stalls": run_stalls();
       "interlock": run_interlock();
       "capture": run_capture();
