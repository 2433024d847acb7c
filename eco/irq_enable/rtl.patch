diff -ru a/rtl/register_file.v b/rtl/register_file.v
--- a/rtl/register_file.v
+++ b/rtl/register_file.v
@@ -2,8 +2,10 @@
 // registers, and a commit flag carried with a start-of-frame beat loads the
 // active copies at stage 8 (geometry) and stage 9 (target range and gains).
 // Frame end latches the curve of the frame and then its statistics into the
-// readback registers, but only while STAT_READY is clear. Reads take two
-// cycles: one for the curve and register selection and one for the merge.
+// readback registers, but only while STAT_READY is clear. The enabled status
+// bits are ORed into one flop, the interrupt request to the register clock
+// domain. Reads take two cycles: one for the curve and register selection and
+// one for the merge.
 module register_file (
     input  wire             clk,
     input  wire             rst,
@@ -45,13 +47,14 @@
     input  wire [11:0]      stat_min,
     input  wire [11:0]      stat_max,
     input  wire [36:0]      stat_sum,
-    output wire             stat_ready
+    output wire             irq_request
 );
 
     localparam [11:0] ADDR_ID        = 12'h000;
     localparam [11:0] ADDR_STATUS    = 12'h001;
     localparam [11:0] ADDR_COMMIT    = 12'h002;
     localparam [11:0] ADDR_MISSED    = 12'h003;
+    localparam [11:0] ADDR_IRQ_ENABLE = 12'h004;
     localparam [11:0] ADDR_GEOMETRY  = 12'h010;
     localparam [11:0] ADDR_TARGET    = 12'h011;
     localparam [11:0] ADDR_DETAIL    = 12'h012;
@@ -59,7 +62,7 @@
     localparam [11:0] ADDR_STAT_MAX  = 12'h041;
     localparam [11:0] ADDR_STAT_LO   = 12'h042;
     localparam [11:0] ADDR_STAT_HI   = 12'h043;
-    localparam [31:0] ID_VALUE       = 32'h5344_4D01;
+    localparam [31:0] ID_VALUE       = 32'h5344_4D02;
 
     reg pending_q;
 
@@ -233,6 +236,24 @@
         end
     end
 
+    // interrupt enable and request
+    reg [7:0] irq_enable_q;
+    reg       irq_q;
+
+    always @(posedge clk) begin
+        if (rst)
+            irq_enable_q <= 8'h01;
+        else if (write && access_addr == ADDR_IRQ_ENABLE)
+            irq_enable_q <= access_wdata[7:0];
+    end
+
+    always @(posedge clk) begin
+        if (rst)
+            irq_q <= 1'b0;
+        else
+            irq_q <= |({status_q, stat_ready_q} & irq_enable_q);
+    end
+
     // missed frames
     reg [15:0] missed_q;
 
@@ -257,6 +278,7 @@
             ADDR_STATUS:   register_word = {23'd0, commit_busy, status_q, stat_ready_q};
             ADDR_COMMIT:   register_word = {31'd0, pending_q};
             ADDR_MISSED:   register_word = {16'd0, missed_q};
+            ADDR_IRQ_ENABLE: register_word = {24'd0, irq_enable_q};
             ADDR_GEOMETRY: register_word = {6'd0, height_shadow_q, 8'd0, width_shadow_q};
             ADDR_TARGET:   register_word = {4'd0, high_shadow_q, 4'd0, low_shadow_q};
             ADDR_DETAIL:   register_word = {24'd0, detail_shadow_q};
@@ -289,6 +311,6 @@
     assign target_high = high_q;
     assign detail_gain = detail_q;
     assign sat_gain = sat_q;
-    assign stat_ready = stat_ready_q;
+    assign irq_request = irq_q;
 
 endmodule
diff -ru a/rtl/register_port.v b/rtl/register_port.v
--- a/rtl/register_port.v
+++ b/rtl/register_port.v
@@ -17,7 +17,7 @@
     output wire [11:0] access_addr,
     output wire [31:0] access_wdata,
     input  wire [31:0] read_data,
-    input  wire        stat_ready,
+    input  wire        irq_request,
 
     input  wire        cfg_clk,
     input  wire        cfg_rst,
@@ -157,7 +157,7 @@
     wire ack_toggle_sync;
     wire pclk_hold_sync;
     wire pclk_confirm_sync;
-    wire stat_ready_sync;
+    wire irq_request_sync;
 
     sync_2ff u_sync_ack (
         .clk (cfg_clk),
@@ -177,10 +177,11 @@
         .q   (pclk_confirm_sync)
     );
 
+    // The instance keeps its release 1.0 name, so that its flops keep theirs.
     sync_2ff u_sync_stat_ready (
         .clk (cfg_clk),
-        .d   (stat_ready),
-        .q   (stat_ready_sync)
+        .d   (irq_request),
+        .q   (irq_request_sync)
     );
 
     reg [2:0] cfg_count_q;
@@ -273,7 +274,7 @@
         if (cfg_rst)
             stat_irq_q <= 1'b0;
         else
-            stat_irq_q <= stat_ready_sync;
+            stat_irq_q <= irq_request_sync;
     end
 
     assign cfg_ack = cfg_ack_q;
diff -ru a/rtl/sokcho_dm.v b/rtl/sokcho_dm.v
--- a/rtl/sokcho_dm.v
+++ b/rtl/sokcho_dm.v
@@ -243,7 +243,7 @@
     wire [11:0] access_addr;
     wire [31:0] access_wdata;
     wire [31:0] read_data;
-    wire        stat_ready;
+    wire        irq_request;
 
     register_file u_registers (
         .clk              (pclk),
@@ -276,7 +276,7 @@
         .stat_min         (stat_min),
         .stat_max         (stat_max),
         .stat_sum         (stat_sum),
-        .stat_ready       (stat_ready)
+        .irq_request      (irq_request)
     );
 
     register_port u_port (
@@ -287,7 +287,7 @@
         .access_addr  (access_addr),
         .access_wdata (access_wdata),
         .read_data    (read_data),
-        .stat_ready   (stat_ready),
+        .irq_request  (irq_request),
         .cfg_clk      (cfg_clk),
         .cfg_rst      (cfg_rst[0]),
         .cfg_rst_coming (cfg_rst_coming),
