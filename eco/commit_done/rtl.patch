diff -ru a/rtl/register_file.v b/rtl/register_file.v
--- a/rtl/register_file.v
+++ b/rtl/register_file.v
@@ -4,8 +4,9 @@
 // Frame end latches the curve of the frame and then its statistics into the
 // readback registers, but only while STAT_READY is clear. The enabled status
 // bits are ORed into one flop, the interrupt request to the register clock
-// domain. Reads take two cycles: one for the curve and register selection and
-// one for the merge.
+// domain. COMMIT_DONE is set when the last active register of a taken commit
+// has loaded, and has an enable of its own. Reads take two cycles: one for the
+// curve and register selection and one for the merge.
 module register_file (
     input  wire             clk,
     input  wire             rst,
@@ -62,7 +63,7 @@
     localparam [11:0] ADDR_STAT_MAX  = 12'h041;
     localparam [11:0] ADDR_STAT_LO   = 12'h042;
     localparam [11:0] ADDR_STAT_HI   = 12'h043;
-    localparam [31:0] ID_VALUE       = 32'h5344_4D12;
+    localparam [31:0] ID_VALUE       = 32'h5344_4D13;
 
     reg pending_q;
 
@@ -236,8 +237,22 @@
         end
     end
 
+    // commit done: set as the last active registers of a taken commit load
+    // (stage 9), which is when COMMIT_BUSY falls unless a further commit is
+    // already pending; an event wins over a clear in the same cycle
+    reg  commit_done_q;
+    wire commit_done_clear = write && access_addr == ADDR_STATUS && access_wdata[9];
+
+    always @(posedge clk) begin
+        if (rst)
+            commit_done_q <= 1'b0;
+        else
+            commit_done_q <= commit_s08 | (commit_done_q & ~commit_done_clear);
+    end
+
     // interrupt enable and request
     reg [7:0] irq_enable_q;
+    reg       irq_enable_done_q;
     reg       irq_q;
 
     always @(posedge clk) begin
@@ -249,9 +264,16 @@
 
     always @(posedge clk) begin
         if (rst)
+            irq_enable_done_q <= 1'b0;
+        else if (write && access_addr == ADDR_IRQ_ENABLE)
+            irq_enable_done_q <= access_wdata[9];
+    end
+
+    always @(posedge clk) begin
+        if (rst)
             irq_q <= 1'b0;
         else
-            irq_q <= |({status_q, stat_ready_q} & irq_enable_q);
+            irq_q <= |({status_q, stat_ready_q} & irq_enable_q) | (commit_done_q & irq_enable_done_q);
     end
 
     // missed frames
@@ -275,10 +297,10 @@
     always @(*) begin
         case (access_addr)
             ADDR_ID:       register_word = ID_VALUE;
-            ADDR_STATUS:   register_word = {23'd0, commit_busy, status_q, stat_ready_q};
+            ADDR_STATUS:   register_word = {22'd0, commit_done_q, commit_busy, status_q, stat_ready_q};
             ADDR_COMMIT:   register_word = {31'd0, pending_q};
             ADDR_MISSED:   register_word = {16'd0, missed_q};
-            ADDR_IRQ_ENABLE: register_word = {24'd0, irq_enable_q};
+            ADDR_IRQ_ENABLE: register_word = {22'd0, irq_enable_done_q, 1'b0, irq_enable_q};
             ADDR_GEOMETRY: register_word = {6'd0, height_shadow_q, 8'd0, width_shadow_q};
             ADDR_TARGET:   register_word = {4'd0, high_shadow_q, 4'd0, low_shadow_q};
             ADDR_DETAIL:   register_word = {24'd0, detail_shadow_q};
