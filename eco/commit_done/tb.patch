diff -ru a/tb/sokcho_dm_x2_tb.sv b/tb/sokcho_dm_x2_tb.sv
--- a/tb/sokcho_dm_x2_tb.sv
+++ b/tb/sokcho_dm_x2_tb.sv
@@ -28,6 +28,10 @@
   localparam [3:0] SEL_PRST = 4'd2;
   localparam [3:0] SEL_CRST = 4'd3;
   localparam [3:0] SEL_STATUS = 4'd4;
+  localparam [3:0] SEL_ALIKE = 4'd5;
+  localparam [3:0] SEL_SINGLE = 4'd6;
+  localparam [3:0] SEL_UNLESS = 4'd7;
+  localparam [3:0] SEL_STAGE = 4'd8;
 
   localparam [3:0] F_HOLD = 4'd8;
 
@@ -299,8 +303,37 @@
   integer epoch = 0;
   integer flush_limit = 0;
 
+  // A pixel clock reset marked SEL_STAGE must meet the commit of the next tuser
+  // beat while it loads, at a stage from d1's low byte to its next one. The
+  // stage counts the edges from the one that takes the beat to the one at
+  // which s_axis_tready shows the reset, so stage 9 would be the load itself.
+  logic stage_armed = 1'b0;
+  integer stage_take = -1;
+  integer stage_low = 0;
+  integer stage_high = 0;
+  integer stage_op = 0;
+  string stages_met = "";
+
+  task automatic check_stage;
+    integer stage;
+    stage_armed = 1'b0;
+    if (stage_take < 0) begin
+      fail($sformatf("host op %0d: the pixel clock reset acted before a tuser beat took the commit", stage_op));
+    end else begin
+      stage = cycle - stage_take;
+      stages_met = {stages_met, $sformatf(" %0d", stage)};
+      if (stage < stage_low || stage > stage_high) begin
+        fail($sformatf("host op %0d: the pixel clock reset met the commit at stage %0d, expected stage %0d to %0d",
+                       stage_op, stage, stage_low, stage_high));
+      end
+    end
+  endtask
+
   always @(posedge pclk) begin
     if (s_tvalid && s_tready) begin
+      if (stage_armed && stage_take < 0 && s_tuser) begin
+        stage_take = cycle + 1;
+      end
       queue_index[tail % QUEUE] = beats_issued;
       queue_cycle[tail % QUEUE] = cycle + 1;
       queue_epoch[tail % QUEUE] = epoch;
@@ -339,6 +372,9 @@
         end
         epoch = epoch + 1;
         flush_limit = cycle + 4;
+        if (stage_armed) begin
+          check_stage();
+        end
       end
       // beats accepted before the reset never come out once it has acted
       if (s_tready && !ready_before) begin
@@ -713,6 +749,53 @@
     cfg_wdata = $urandom;
   endtask
 
+  // Reads whose bits d1 are left to timing, swept across the event that sets
+  // them: the bits must all agree (SEL_ALIKE) or exactly one must be set
+  // (SEL_SINGLE). The outcomes are counted by the sweep number in the slot
+  // field, and every sweep must see both. A write marked SEL_UNLESS is made
+  // only when the last STATUS read had none of its bits d1 set.
+  logic split_single [0:15];
+  integer split_first [0:15];
+  integer split_second [0:15];
+  integer repeats_made [0:15];
+  integer repeats_skipped [0:15];
+
+  initial begin
+    for (integer sweep = 0; sweep < 16; sweep = sweep + 1) begin
+      split_single[sweep] = 1'b0;
+      split_first[sweep] = 0;
+      split_second[sweep] = 0;
+      repeats_made[sweep] = 0;
+      repeats_skipped[sweep] = 0;
+    end
+  end
+
+  task automatic check_split(input logic [191:0] op, input logic [31:0] data);
+    logic [31:0] bits;
+    logic [31:0] seen;
+    logic [3:0] sweep;
+    bits = op[127:96];
+    seen = data & bits;
+    sweep = op[179:176];
+    split_single[sweep] = op[187:184] == SEL_SINGLE;
+    if (op[187:184] == SEL_ALIKE) begin
+      if (seen !== '0 && seen !== bits) begin
+        fail($sformatf("host op %0d: read of %03h returned %08h, with bits %08h not alike", host_op, op[171:160], data, bits));
+      end else if (seen === '0) begin
+        split_first[sweep] = split_first[sweep] + 1;
+      end else begin
+        split_second[sweep] = split_second[sweep] + 1;
+      end
+    end else if ($countones(seen) != 1) begin
+      fail($sformatf("host op %0d: read of %03h returned %08h, with not exactly one of bits %08h set", host_op, op[171:160],
+                     data, bits));
+    end else if ((seen & (bits & -bits)) != 0) begin
+      split_first[sweep] = split_first[sweep] + 1;
+    end else begin
+      split_second[sweep] = split_second[sweep] + 1;
+    end
+  endtask
+
   task automatic check_read(input logic [191:0] op, input logic [31:0] data, input logic [1:0] early, input logic acked);
     logic [31:0] mask;
     logic [31:0] got;
@@ -724,7 +807,7 @@
     first = op[159:128] & mask;
     second = op[127:96] & mask;
     case (op[187:184])
-      SEL_ONE: ok = got === first;
+      SEL_ONE, SEL_ALIKE, SEL_SINGLE: ok = got === first;
       SEL_EITHER: ok = got === first || got === second;
       SEL_PRST: ok = early == ACK_EARLY ? got === first : early == ACK_LATE ? got === second : (got === first || got === second);
       SEL_CRST: ok = acked ? got === second : (got === first || got === second);
@@ -737,6 +820,9 @@
                      $sformatf(" or %08h", second) : "",
                      mask));
     end
+    if (op[187:184] == SEL_ALIKE || op[187:184] == SEL_SINGLE) begin
+      check_split(op, data);
+    end
   endtask
 
   task automatic transfer(input logic [191:0] op, input logic [191:0] next);
@@ -827,7 +913,7 @@
     end
 
     // drop the request unless the next transfer follows at once
-    if (!request_dropped && (flags != 0 || !is_transfer(next) || next[183:180] != 0)) begin
+    if (!request_dropped && (flags != 0 || !is_transfer(next) || next[183:180] != 0 || next[187:184] == SEL_UNLESS)) begin
       @(posedge cfg_clk);
       #1;
       idle_port();
@@ -865,7 +951,14 @@
       end
       case (op[191:188])
         H_WRITE, H_READ: begin
-          transfer(op, next);
+          if (op[191:188] == H_WRITE && op[187:184] == SEL_UNLESS && (last_status & op[127:96]) != 0) begin
+            repeats_skipped[op[179:176]] = repeats_skipped[op[179:176]] + 1;
+          end else begin
+            if (op[191:188] == H_WRITE && op[187:184] == SEL_UNLESS) begin
+              repeats_made[op[179:176]] = repeats_made[op[179:176]] + 1;
+            end
+            transfer(op, next);
+          end
         end
         H_WAIT_PIX: begin
           while (position < argument) @(posedge cfg_clk);
@@ -877,6 +970,13 @@
           repeat (argument) @(posedge cfg_clk);
         end
         H_PRST: begin
+          if (op[187:184] == SEL_STAGE) begin
+            stage_armed = 1'b1;
+            stage_take = -1;
+            stage_low = op[103:96];
+            stage_high = op[111:104];
+            stage_op = host_op;
+          end
           @(posedge cfg_clk);
           pulse_prst(delay_ns, low_ns);
         end
@@ -892,7 +992,7 @@
           end
           repeat (argument != 0 ? argument : 4) @(posedge cfg_clk);
           @(negedge cfg_clk);
-          irq_level = op[187:184] == SEL_STATUS ? |(last_status[7:0] & op[103:96]) : op[128];
+          irq_level = op[187:184] == SEL_STATUS ? |(last_status & op[127:96]) : op[128];
           if (stat_irq !== irq_level) begin
             fail($sformatf("host op %0d: stat_irq %b, expected %b%s", host_op, stat_irq, irq_level,
                            op[187:184] == SEL_STATUS ? $sformatf(" from STATUS %08h read before", last_status) : ""));
@@ -974,6 +1074,35 @@
     if (irq_status_high + irq_status_low != 0 && (irq_status_high == 0 || irq_status_low == 0)) begin
       fail($sformatf("the clear sweep did not straddle its event (%0d set, %0d cleared)", irq_status_high, irq_status_low));
     end
+    for (integer sweep = 0; sweep < 16; sweep = sweep + 1) begin
+      if (split_first[sweep] + split_second[sweep] != 0) begin
+        if (split_single[sweep]) begin
+          $display("run %s: sweep %0d read its lower bit set %0d times and its upper bit set %0d times", test, sweep,
+                   split_first[sweep], split_second[sweep]);
+        end else begin
+          $display("run %s: sweep %0d read its bits clear %0d times and set %0d times", test, sweep,
+                   split_first[sweep], split_second[sweep]);
+        end
+        if (split_first[sweep] == 0 || split_second[sweep] == 0) begin
+          fail($sformatf("sweep %0d did not straddle its event (%0d and %0d reads of each outcome)", sweep,
+                         split_first[sweep], split_second[sweep]));
+        end
+      end
+      if (repeats_made[sweep] + repeats_skipped[sweep] != 0) begin
+        $display("run %s: sweep %0d repeated its write %0d times and left it %0d times", test, sweep,
+                 repeats_made[sweep], repeats_skipped[sweep]);
+        if (repeats_made[sweep] == 0 || repeats_skipped[sweep] == 0) begin
+          fail($sformatf("sweep %0d took one branch only (%0d repeated, %0d left)", sweep, repeats_made[sweep],
+                         repeats_skipped[sweep]));
+        end
+      end
+    end
+    if (stage_armed) begin
+      fail($sformatf("host op %0d: the pixel clock reset never acted", stage_op));
+    end
+    if (stages_met != "") begin
+      $display("run %s: pixel clock resets met their commits at stages%s", test, stages_met);
+    end
     if (latency_max >= 0) begin
       $display("FIGURE latency_cycles %0d", latency_max);
     end
