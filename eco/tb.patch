--- a/tb/soria_mdr_tb.sv
+++ b/tb/soria_mdr_tb.sv
@@ -7,6 +7,7 @@
   localparam int STIMULUS_SIZE = 131072;
   localparam int PROGRAM_SIZE = 32768;
   localparam int RESULT_SIZE = 65536;
+  localparam string CASES = "tests/cases/release_1_1/";
 
   // Stimulus flags
   localparam int FLAG_VALID = 0;
@@ -531,10 +532,17 @@
       $display("BENCH FAIL");
       $finish;
     end
-    $readmemh({"tests/cases/", test_name, "/stimulus.hex"}, stimulus);
-    $readmemh({"tests/cases/", test_name, "/program.hex"}, program_memory);
-    $readmemh({"tests/cases/", test_name, "/results.hex"}, results);
-    if (program_memory[0][111:104] == OP_TIMEOUT) watchdog_ns = real'(program_memory[0][95:64]) * 1000.0;
+    $readmemh({CASES, test_name, "/stimulus.hex"}, stimulus);
+    $readmemh({CASES, test_name, "/program.hex"}, program_memory);
+    $readmemh({CASES, test_name, "/results.hex"}, results);
+
+    // A missing case leaves an empty program that would pass, so fail the run instead
+    if (program_memory[0][111:104] != OP_TIMEOUT) begin
+      fail({"no program in ", CASES, test_name});
+      $display("BENCH FAIL");
+      $finish;
+    end
+    watchdog_ns = real'(program_memory[0][95:64]) * 1000.0;
     $display("test %s, clk period %0.3f ns, watchdog %0.0f ns", test_name, period_ns, watchdog_ns);
 
     // Reset both domains
