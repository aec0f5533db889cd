--- a/tb/eq_top_tb.sv
+++ b/tb/eq_top_tb.sv
@@ -120,6 +120,7 @@
 
   // Run control
   string       test_name = "";
+  string       cases_folder = "tests/cases";
   int unsigned seed = 1;
   int          error_count = 0;
   int          detail_count = 0;
@@ -969,7 +970,7 @@
     int run_length;
 
     // Read the samples
-    path = {"tests/cases/", name, "/stream.txt"};
+    path = {cases_folder, "/", name, "/stream.txt"};
     file = $fopen(path, "r");
     if (file == 0) begin
       fail($sformatf("cannot open %s", path));
@@ -992,7 +993,7 @@
     $fclose(file);
 
     // Read the register commands
-    path = {"tests/cases/", name, "/ahb.txt"};
+    path = {cases_folder, "/", name, "/ahb.txt"};
     file = $fopen(path, "r");
     if (file == 0) begin
       fail($sformatf("cannot open %s", path));
@@ -1019,7 +1020,7 @@
     $fclose(file);
 
     // Read the expected symbols
-    path = {"tests/cases/", name, "/expect.txt"};
+    path = {cases_folder, "/", name, "/expect.txt"};
     file = $fopen(path, "r");
     if (file == 0) begin
       fail($sformatf("cannot open %s", path));
@@ -2497,6 +2498,7 @@
   initial begin
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("cases=%s", cases_folder));
     random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
     if (random_state == 0)
       random_state = 32'h1;
