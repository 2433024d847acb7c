diff -ru a/tb/sokcho_dm_tb.sv b/tb/sokcho_dm_tb.sv
--- a/tb/sokcho_dm_tb.sv
+++ b/tb/sokcho_dm_tb.sv
@@ -20,12 +20,16 @@
   localparam [3:0] H_PRST = 4'd5;
   localparam [3:0] H_CRST = 4'd6;
   localparam [3:0] H_IRQ = 4'd7;
+  localparam [3:0] H_STALL_IRQ = 4'd8;
   localparam [3:0] H_END = 4'd15;
 
   localparam [3:0] SEL_ONE = 4'd0;
   localparam [3:0] SEL_EITHER = 4'd1;
   localparam [3:0] SEL_PRST = 4'd2;
   localparam [3:0] SEL_CRST = 4'd3;
+  localparam [3:0] SEL_STATUS = 4'd4;
+
+  localparam [3:0] F_HOLD = 4'd8;
 
   localparam integer QUEUE = 256;
 
@@ -107,14 +111,16 @@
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
@@ -490,6 +496,85 @@
     end
   end
 
+  // stat_irq timing
+  // A pixel clock reset acts within three pclk cycles and stat_irq follows one
+  // pclk cycle and at most three cfg_clk cycles later, so it must be low from
+  // the fifth cfg_clk fall of a long prst_n pulse. After a cfg_rst_n pulse that
+  // has acted, the domain stays in reset for two more edges and the
+  // synchronizer needs two, so stat_irq stays low through edge 3.
+  localparam integer IRQ_PRST_LOW = 5;
+  localparam integer IRQ_CRST_LOW = 4;
+  localparam real CFG_PERIOD_NS = 5.0;
+
+  realtime cfg_rise_time = 0.0;
+  integer irq_checks = 0;
+  integer irq_holds = 0;
+  integer irq_status_high = 0;
+  integer irq_status_low = 0;
+  logic [31:0] last_status = '0;
+
+  always @(posedge cfg_clk) begin
+    cfg_rise_time = $realtime;
+  end
+
+  // A held level may not move until the next transfer is raised, and then only once.
+  localparam [1:0] WATCH_OFF = 2'd0;
+  localparam [1:0] WATCH_HOLD = 2'd1;
+  localparam [1:0] WATCH_ONCE = 2'd2;
+  logic [1:0] irq_watch = WATCH_OFF;
+  integer irq_moves = 0;
+  realtime irq_raise_time = 0.0;
+  integer irq_watch_op = 0;
+
+  // OUTPUT_STALL is set by the cycle in which m_axis_tready is low with
+  // m_axis_tvalid high, or by the next one if the block registers tready, so a
+  // rise that it alone causes comes one to two pclk cycles and two to three
+  // cfg_clk cycles after that cycle's closing edge.
+  logic stall_armed = 1'b0;
+  logic stall_seen = 1'b0;
+  realtime stall_time = 0.0;
+  integer stall_op = 0;
+
+  always @(posedge pclk) begin
+    if (stall_armed && !stall_seen && m_tvalid && !m_tready) begin
+      stall_seen = 1'b1;
+      stall_time = $realtime;
+    end
+  end
+
+  always @(stat_irq) begin
+    if (cfg_checks && stall_armed) begin
+      if (!stall_seen) begin
+        fail($sformatf("stat_irq moved after host op %0d before the output stall that should raise it", stall_op));
+      end else if ($realtime - stall_time < period_ns + 2.0 * CFG_PERIOD_NS) begin
+        fail($sformatf("stat_irq rose %0.3f ns after an output stall, sooner than its synchronizer allows", $realtime - stall_time));
+      end else if ($realtime - stall_time > 2.0 * period_ns + 3.0 * CFG_PERIOD_NS) begin
+        fail($sformatf("stat_irq rose %0.3f ns after an output stall, later than its synchronizer allows", $realtime - stall_time));
+      end
+      stall_armed = 1'b0;
+    end
+  end
+
+  always @(stat_irq) begin
+    if (cfg_checks) begin
+      if ($realtime - cfg_rise_time > 0.01) begin
+        fail($sformatf("stat_irq changed %0.3f ns after a cfg_clk edge", $realtime - cfg_rise_time));
+      end
+      if (irq_watch == WATCH_HOLD) begin
+        fail($sformatf("stat_irq changed after host op %0d with no transfer that could change it", irq_watch_op));
+      end else if (irq_watch == WATCH_ONCE) begin
+        irq_moves = irq_moves + 1;
+        if (irq_moves > 1) begin
+          fail($sformatf("stat_irq pulsed after host op %0d, where one transfer may change it once", irq_watch_op));
+        end
+        if ($realtime - irq_raise_time < period_ns + 2.0 * CFG_PERIOD_NS) begin
+          fail($sformatf("stat_irq followed a request %0.3f ns after it was raised, sooner than the synchronizer allows",
+                         $realtime - irq_raise_time));
+        end
+      end
+    end
+  end
+
   // register port protocol
   integer crst_low_edges = 0;
   integer prst_low_cfg_edges = 0;
@@ -509,6 +594,7 @@
   integer crst_high_edges = 0;
   realtime crst_fall_time = 0.0;
   logic crst_long = 1'b1;
+  logic crst_acted = 1'b0;
 
   always @(negedge cfg_rst_n) begin
     crst_fall_time = $realtime;
@@ -516,6 +602,7 @@
 
   always @(posedge cfg_rst_n) begin
     crst_long = $realtime - crst_fall_time >= 10.0;
+    crst_acted = crst_low_edges > 5;
   end
 
   always @(posedge cfg_clk) begin
@@ -564,6 +651,16 @@
       if (crst_low_edges > 5 && stat_irq) begin
         fail("stat_irq high during a register clock reset");
       end
+      if (stall_armed && stall_seen && $realtime - stall_time > 2.0 * period_ns + 3.0 * CFG_PERIOD_NS) begin
+        fail($sformatf("stat_irq still low %0.3f ns after an output stall", $realtime - stall_time));
+        stall_armed = 1'b0;
+      end
+      if (prst_low_cfg_edges >= IRQ_PRST_LOW && stat_irq) begin
+        fail("stat_irq high during a pixel clock reset");
+      end
+      if (crst_acted && cfg_rst_n && crst_high_edges < IRQ_CRST_LOW && stat_irq) begin
+        fail($sformatf("stat_irq high %0d cycles after cfg_rst_n rose, sooner than its synchronizer allows", crst_high_edges));
+      end
     end
     ack_before = cfg_ack;
   end
@@ -644,6 +741,11 @@
     cfg_wdata = write ? op[159:128] : $urandom;
     req_active = 1'b1;
     request_dropped = 1'b0;
+    if (irq_watch == WATCH_HOLD) begin
+      irq_watch = WATCH_ONCE;
+      irq_moves = 0;
+      irq_raise_time = $realtime;
+    end
     pulses = prst_pulses;
     acks = ack_count;
     if (flags[2]) begin
@@ -695,6 +797,9 @@
 
     if (op[191:188] == H_READ && got_ack) begin
       check_read(op, data, inflight_class, inflight_acked || drop_acked);
+      if (op[171:160] == 12'h001) begin
+        last_status = data;
+      end
     end
 
     // drop the request unless the next transfer follows at once
@@ -718,6 +823,7 @@
     integer argument;
     real delay_ns;
     real low_ns;
+    logic irq_level;
     for (integer slot = 0; slot < 16; slot = slot + 1) begin
       raise_cycle[slot] = 0;
       ack_cycle[slot] = -1;
@@ -754,11 +860,33 @@
           @(posedge cfg_clk);
           pulse_crst(delay_ns, low_ns);
         end
-        H_IRQ: begin
-          repeat (4) @(posedge cfg_clk);
+        H_IRQ, H_STALL_IRQ: begin
+          irq_watch = WATCH_OFF;
+          if (stall_armed) begin
+            fail($sformatf("host op %0d: no output stall raised stat_irq since host op %0d", host_op, stall_op));
+            stall_armed = 1'b0;
+          end
+          repeat (argument != 0 ? argument : 4) @(posedge cfg_clk);
           @(negedge cfg_clk);
-          if (stat_irq !== op[128]) begin
-            fail($sformatf("host op %0d: stat_irq %b, expected %b", host_op, stat_irq, op[128]));
+          irq_level = op[187:184] == SEL_STATUS ? |(last_status[7:0] & op[103:96]) : op[128];
+          if (stat_irq !== irq_level) begin
+            fail($sformatf("host op %0d: stat_irq %b, expected %b%s", host_op, stat_irq, irq_level,
+                           op[187:184] == SEL_STATUS ? $sformatf(" from STATUS %08h read before", last_status) : ""));
+          end
+          if (op[187:184] == SEL_STATUS) begin
+            if (irq_level) irq_status_high = irq_status_high + 1;
+            else irq_status_low = irq_status_low + 1;
+          end
+          irq_checks = irq_checks + 1;
+          if (op[183:180] & F_HOLD) begin
+            irq_watch = WATCH_HOLD;
+            irq_watch_op = host_op;
+            irq_holds = irq_holds + 1;
+          end
+          if (op[191:188] == H_STALL_IRQ) begin
+            stall_armed = 1'b1;
+            stall_seen = 1'b0;
+            stall_op = host_op;
           end
         end
         default: begin
@@ -812,6 +940,16 @@
     if (group_next != 0) begin
       $display("run %s: %0d groups, %0d took the write early, %0d late", test, group_next, outcome_early, outcome_late);
     end
+    if (irq_checks != 0) begin
+      $display("run %s: stat_irq checked %0d times, %0d of them held until the next transfer", test, irq_checks, irq_holds);
+    end
+    if (irq_status_high + irq_status_low != 0) begin
+      $display("run %s: %0d clears raced an event of their bit, %0d left it set and %0d cleared it",
+               test, irq_status_high + irq_status_low, irq_status_high, irq_status_low);
+    end
+    if (irq_status_high + irq_status_low != 0 && (irq_status_high == 0 || irq_status_low == 0)) begin
+      fail($sformatf("the clear sweep did not straddle its event (%0d set, %0d cleared)", irq_status_high, irq_status_low));
+    end
     if (latency_max >= 0) begin
       $display("FIGURE latency_cycles %0d", latency_max);
     end
