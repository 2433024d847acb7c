diff -ru a/tb/sokcho_dm_tb.sv b/tb/sokcho_dm_tb.sv
--- a/tb/sokcho_dm_tb.sv
+++ b/tb/sokcho_dm_tb.sv
@@ -107,14 +107,16 @@
   logic [95:0] alternatives [0:131071];
   logic [55:0] groups [0:255];
   string test = "workload";
+  string cases = "tests/cases";
 
   initial begin
     void'($value$plusargs("test=%s", test));
-    $readmemh({"tests/cases/", test, "_pixels.hex"}, pixel_ops);
-    $readmemh({"tests/cases/", test, "_host.hex"}, host_ops);
-    $readmemh({"tests/cases/", test, "_expect.hex"}, expected);
-    $readmemh({"tests/cases/", test, "_alt.hex"}, alternatives);
-    $readmemh({"tests/cases/", test, "_groups.hex"}, groups);
+    void'($value$plusargs("cases=%s", cases));
+    $readmemh({cases, "/", test, "_pixels.hex"}, pixel_ops);
+    $readmemh({cases, "/", test, "_host.hex"}, host_ops);
+    $readmemh({cases, "/", test, "_expect.hex"}, expected);
+    $readmemh({cases, "/", test, "_alt.hex"}, alternatives);
+    $readmemh({cases, "/", test, "_groups.hex"}, groups);
   end
 
   // failures
