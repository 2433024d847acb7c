diff -ru a/tb/bench_checks.sv b/tb/bench_checks.sv
--- a/tb/bench_checks.sv
+++ b/tb/bench_checks.sv
@@ -168,3 +168,303 @@
   .mean_ce           (mean_ce),
   .mean_we           (mean_we)
 );
+
+// Register writes that meet a take, a load or a status event in one pixel
+// clock cycle, which the bench reaches only by sweeping a write across the
+// event. We follow PENDING, the take and the load nine edges later as the
+// interface gives them, and judge each meeting by the interface's tables from
+// PENDING or from the interrupt request flop, which shows the enabled STATUS
+// bits one edge late. The case generator marks each sweep by a write to the
+// free address 0xFF0, and every marked sweep must meet its event at least once.
+module commit_meeting_check (
+  input wire        clk,
+  input wire        rst,
+  input wire        access_valid,
+  input wire        access_write,
+  input wire [11:0] access_addr,
+  input wire [31:0] access_wdata,
+  input wire        sof_accept,
+  input wire        commit_pending,
+  input wire        fit_overrun,
+  input wire        eol_early,
+  input wire        eol_missing,
+  input wire        sof_early,
+  input wire        outside_beat,
+  input wire        output_stall,
+  input wire        irq_request
+);
+
+  localparam [11:0] ADDR_STATUS = 12'h001;
+  localparam [11:0] ADDR_COMMIT = 12'h002;
+  localparam [11:0] ADDR_IRQ_ENABLE = 12'h004;
+  localparam [11:0] ADDR_SWEEP = 12'hff0;
+  localparam [9:0] ENABLE_RESET = 10'h001;
+  localparam [9:0] ENABLE_BITS = 10'h2ff;
+  localparam [9:0] DONE_ONLY = 10'h200;
+
+  // meeting kinds, numbered as tests/gen_cases.py marks them
+  localparam integer M_CLEAR = 1;
+  localparam integer M_ENABLE_ON = 2;
+  localparam integer M_ENABLE_OFF = 3;
+  localparam integer M_COMMIT_TAKE = 4;
+  localparam integer M_WITHDRAW_TAKE = 5;
+  localparam integer M_COMMIT_LOAD = 6;
+  localparam integer M_CLEAR_LOADING = 7;
+  localparam integer M_READ_AFTER = 8;
+
+  function automatic string kind_text(input integer kind, input integer number);
+    case (kind)
+      M_CLEAR: return $sformatf("W1C of STATUS bit %0d in the cycle of its event", number);
+      M_ENABLE_ON: return $sformatf("IRQ_ENABLE write setting bit %0d in the cycle of its event", number);
+      M_ENABLE_OFF: return $sformatf("IRQ_ENABLE write clearing bit %0d in the cycle of its event", number);
+      M_COMMIT_TAKE: return "write of 1 to COMMIT in the take cycle";
+      M_WITHDRAW_TAKE: return "withdrawal in the take cycle";
+      M_COMMIT_LOAD: return "write of 1 to COMMIT in the load cycle";
+      M_CLEAR_LOADING: return "W1C of COMMIT_DONE while a commit loads, the bit set before";
+      M_READ_AFTER: return $sformatf("STATUS read in the cycle after bit %0d is set", number);
+      default: return $sformatf("meeting kind %0d", kind);
+    endcase
+  endfunction
+
+  // marked sweeps
+  string test = "workload";
+  integer sweep = 0;
+  integer sweep_kind [0:255];
+  integer sweep_bit [0:255];
+  integer sweep_hits [0:255];
+  logic sweep_marked [0:255];
+
+  initial begin
+    void'($value$plusargs("test=%s", test));
+    for (int number = 0; number < 256; number++) begin
+      sweep_marked[number] = 1'b0;
+      sweep_hits[number] = 0;
+    end
+  end
+
+  task automatic met(input integer in_sweep, input integer kind, input integer number);
+    if (in_sweep != 0 && sweep_kind[in_sweep] == kind && sweep_bit[in_sweep] == number) begin
+      sweep_hits[in_sweep]++;
+    end
+  endtask
+
+  // A judgement falls due at a later edge and reads PENDING or the request flop
+  // as they stand before that edge. It lapses when IRQ_ENABLE has changed since
+  // it was made, or when the flop one edge earlier shows that the meeting could
+  // not tell its outcome. A judged meeting counts for the sweep it fell in.
+  typedef struct {
+    integer due;
+    logic   pending;
+    logic   level;
+    logic   needs_prior;
+    logic   prior;
+    integer enable_changes;
+    integer sweep;
+    integer kind;
+    integer number;
+    string  text;
+  } judgement_t;
+
+  judgement_t judgements[$];
+  integer enable_changes = 0;
+  logic irq_prior = 1'b0;
+
+  task automatic expect_at(input integer due, input logic pending, input logic level, input logic needs_prior,
+                           input logic prior, input integer kind, input integer number, input string text);
+    judgement_t made;
+    made.due = due;
+    made.pending = pending;
+    made.level = level;
+    made.needs_prior = needs_prior;
+    made.prior = prior;
+    made.enable_changes = enable_changes;
+    made.sweep = sweep;
+    made.kind = kind;
+    made.number = number;
+    made.text = text;
+    judgements.push_back(made);
+  endtask
+
+  task automatic judge(input judgement_t made, input integer edge_number);
+    logic seen;
+    seen = made.pending ? commit_pending : irq_request;
+    if (made.enable_changes != enable_changes || (made.needs_prior && irq_prior !== made.prior)) begin
+      return;
+    end
+    met(made.sweep, made.kind, made.number);
+    if (seen !== made.level) begin
+      $error("%s (%s %b at pclk edge %0d, expected %b)", made.text, made.pending ? "PENDING" : "interrupt request", seen,
+             edge_number, made.level);
+    end
+  endtask
+
+  logic reset_seen = 1'b0;
+  integer edge_number = 0;
+  logic pending = 1'b0;
+  logic [8:0] taken = '0;
+  logic [9:0] enable = ENABLE_RESET;
+  logic [9:0] events_prior = '0;
+
+  always @(posedge clk) begin
+    logic write;
+    logic read;
+    logic take;
+    logic load;
+    logic [9:0] events;
+    logic [9:0] enable_next;
+    integer load_due;
+
+    edge_number++;
+    if (rst === 1'b1) begin
+      reset_seen = 1'b1;
+    end
+
+    // due at this edge
+    for (int index = judgements.size() - 1; index >= 0; index--) begin
+      if (judgements[index].due == edge_number) begin
+        judge(judgements[index], edge_number);
+        judgements.delete(index);
+      end
+    end
+
+    write = access_valid === 1'b1 && access_write === 1'b1;
+    read = access_valid === 1'b1 && access_write === 1'b0;
+    take = sof_accept === 1'b1 && pending;
+    load = taken[8];
+    events = {load, 2'b00, output_stall === 1'b1, outside_beat === 1'b1, sof_early === 1'b1, eol_missing === 1'b1,
+              eol_early === 1'b1, fit_overrun === 1'b1, 1'b0};
+    enable_next = write && access_addr == ADDR_IRQ_ENABLE ? access_wdata[9:0] & ENABLE_BITS : enable;
+    if (rst !== 1'b0 || write && access_addr == ADDR_IRQ_ENABLE) begin
+      enable_changes++;
+    end
+
+    if (write && access_addr == ADDR_SWEEP) begin
+      sweep = access_wdata[7:0];
+      if (sweep != 0) begin
+        sweep_marked[sweep] = 1'b1;
+        sweep_kind[sweep] = access_wdata[11:8];
+        sweep_bit[sweep] = access_wdata[15:12];
+      end
+    end
+
+    if (reset_seen && rst === 1'b0) begin
+      // W1C in the cycle of its bit's event: the event wins
+      if (write && access_addr == ADDR_STATUS) begin
+        for (int number = 1; number < 10; number++) begin
+          if (access_wdata[number] && events[number]) begin
+            if (enable_next == 10'd1 << number) begin
+              expect_at(edge_number + 2, 1'b0, 1'b1, 1'b0, 1'b0, M_CLEAR, number,
+                        $sformatf("W1C of STATUS bit %0d in the cycle of its event: the bit was cleared, the event must win",
+                                  number));
+            end else if (number < 9) begin
+              met(sweep, M_CLEAR, number);
+            end
+          end
+        end
+      end
+
+      // W1C of COMMIT_DONE while a commit loads: the bit from an earlier
+      // commit is cleared, and the load sets it again
+      if (write && access_addr == ADDR_STATUS && access_wdata[9] && |taken[7:0] && !load
+          && enable == DONE_ONLY && enable_next == DONE_ONLY) begin
+        load_due = 0;
+        for (int age = 0; age < 8; age++) begin
+          if (taken[age]) begin
+            load_due = edge_number + 10 - age;
+          end
+        end
+        expect_at(edge_number + 2, 1'b0, 1'b0, 1'b1, 1'b1, M_CLEAR_LOADING, 9,
+                  "W1C of COMMIT_DONE while a commit loads: the bit left from an earlier commit stayed set");
+        expect_at(load_due, 1'b0, 1'b1, 1'b0, 1'b0, 0, 9,
+                  "W1C of COMMIT_DONE while a commit loads: the bit was not set again when the commit loaded");
+      end
+
+      // IRQ_ENABLE written in the cycle in which an event sets a bit: the
+      // request follows the new enable with the bit set
+      if (write && access_addr == ADDR_IRQ_ENABLE) begin
+        for (int number = 1; number < 10; number++) begin
+          if (events[number] && enable[number] != access_wdata[number]) begin
+            if ((enable_next & ~(10'd1 << number)) == 10'd0) begin
+              expect_at(edge_number + 2, 1'b0, access_wdata[number], 1'b0, 1'b0,
+                        access_wdata[number] ? M_ENABLE_ON : M_ENABLE_OFF, number,
+                        $sformatf("IRQ_ENABLE write of %08h in the cycle that sets STATUS bit %0d: the request must follow the new enable",
+                                  access_wdata, number));
+            end else if (number < 9) begin
+              met(sweep, access_wdata[number] ? M_ENABLE_ON : M_ENABLE_OFF, number);
+            end
+          end
+        end
+      end
+
+      // COMMIT written as a tuser beat enters: a write of 1 is pending for the
+      // following frame, and a withdrawal is too late, so the commit sets
+      // COMMIT_DONE when it has loaded
+      if (write && access_addr == ADDR_COMMIT && sof_accept === 1'b1) begin
+        if (access_wdata[0]) begin
+          expect_at(edge_number + 1, 1'b1, 1'b1, 1'b0, 1'b0, M_COMMIT_TAKE, 9,
+                    "write of 1 to COMMIT in the take cycle: the new commit must be pending for the following frame");
+        end else if (take && enable == DONE_ONLY && enable_next == DONE_ONLY) begin
+          expect_at(edge_number + 11, 1'b0, 1'b1, 1'b1, 1'b0, M_WITHDRAW_TAKE, 9,
+                    "withdrawal in the take cycle: COMMIT_DONE not set at the load, the commit must be taken");
+        end
+      end
+
+      // COMMIT written in the load cycle: COMMIT_DONE is set for the commit
+      // that loaded, and the new one stays pending
+      if (write && access_addr == ADDR_COMMIT && access_wdata[0] && load) begin
+        expect_at(edge_number + 1, 1'b1, 1'b1, 1'b0, 1'b0, 0, 9,
+                  "write of 1 to COMMIT in the load cycle: the new commit must stay pending");
+        if (enable == DONE_ONLY && enable_next == DONE_ONLY) begin
+          expect_at(edge_number + 2, 1'b0, 1'b1, 1'b1, 1'b0, M_COMMIT_LOAD, 9,
+                    "write of 1 to COMMIT in the load cycle: COMMIT_DONE must be set for the commit that loaded");
+        end
+      end
+
+      // STATUS read in the cycle after an event
+      if (read && access_addr == ADDR_STATUS) begin
+        for (int number = 1; number < 10; number++) begin
+          if (events_prior[number]) begin
+            met(sweep, M_READ_AFTER, number);
+          end
+        end
+      end
+    end
+
+    // A pixel clock reset drops the commits in flight and what was due.
+    if (rst !== 1'b0) begin
+      judgements.delete();
+      pending = 1'b0;
+      taken = '0;
+      enable = ENABLE_RESET;
+      events_prior = '0;
+    end else begin
+      pending = write && access_addr == ADDR_COMMIT ? access_wdata[0] : pending && sof_accept !== 1'b1;
+      taken = {taken[7:0], take};
+      enable = enable_next;
+      events_prior = events;
+    end
+    irq_prior = irq_request;
+  end
+
+  final begin
+    for (int number = 1; number < 256; number++) begin
+      if (sweep_marked[number]) begin
+        $display("run %s: sweep %0d met its event in %0d steps (%s)", test, number, sweep_hits[number],
+                 kind_text(sweep_kind[number], sweep_bit[number]));
+        if (sweep_hits[number] == 0) begin
+          $error("sweep %0d: no step met its event in the same pixel cycle (%s)", number,
+                 kind_text(sweep_kind[number], sweep_bit[number]));
+        end
+      end
+    end
+    if (sweep != 0) begin
+      $error("sweep %0d was never closed", sweep);
+    end
+    if (judgements.size() != 0) begin
+      $error("%0d meetings were never judged, the first due at pclk edge %0d", judgements.size(), judgements[0].due);
+    end
+  end
+
+endmodule
+
+bind register_file commit_meeting_check meeting_check (.*);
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
+  // beat while it loads, at a stage from d1[7:0] to d1[15:8]. The stage counts
+  // the edges from the one that takes the beat to the one at which
+  // s_axis_tready shows the reset, so stage 9 would be the load itself.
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
