diff -ru a/model/sokcho_dm.py b/model/sokcho_dm.py
--- a/model/sokcho_dm.py
+++ b/model/sokcho_dm.py
@@ -14,7 +14,7 @@
 FIT_SURE_CYCLES = 4096      # a fit has always ended this long after frame end
 FIT_NEVER_CYCLES = 64       # a fit never ends this soon after frame end
 
-ID_VALUE = 0x53444D12
+ID_VALUE = 0x53444D13
 
 ADDR_ID = 0x000
 ADDR_STATUS = 0x001
@@ -40,7 +40,9 @@
 OUTPUT_STALL = 1 << 6
 WRITE_LOCKED = 1 << 7
 COMMIT_BUSY = 1 << 8
-STATUS_W1C = 0xFF
+COMMIT_DONE = 1 << 9
+STATUS_W1C = 0xFF | COMMIT_DONE
+IRQ_ENABLE_MASK = 0xFF | COMMIT_DONE   # IRQ_ENABLE[8] is unused and reads 0
 IRQ_ENABLE_RESET = 0x01
 
 
@@ -236,6 +238,7 @@
         self.active = Settings()       # what the pipeline uses
         self.pending = False
         self.busy_until = -(1 << 40)         # cycle until which a taken commit still loads
+        self.done_events = []                # cycles in which a taken commit's last register loads
         self.status = 0
         self.irq_enable = IRQ_ENABLE_RESET
         self.missed = 0
@@ -249,7 +252,17 @@
 
     # register port, as seen in the pixel clock domain
 
-    def irq_level(self):
+    def commit_done_events(self, cycle, inclusive=False):
+        # COMMIT_DONE is set at the end of the cycle in which the last active
+        # register loads; it reads 1 from the next cycle on
+        due = [event for event in self.done_events if event < cycle or (inclusive and event == cycle)]
+        if due:
+            self.status |= COMMIT_DONE
+            self.done_events = [event for event in self.done_events if event not in due]
+
+    def irq_level(self, cycle=None):
+        cycle = self.last_cycle if cycle is None else cycle
+        self.commit_done_events(cycle)
         return int(bool(self.status & self.irq_enable))
 
     def commit_busy(self, cycle):
@@ -257,8 +270,10 @@
 
     def write(self, addr, data, cycle=None):
         cycle = self.last_cycle if cycle is None else cycle
+        self.commit_done_events(cycle)
         if addr == ADDR_STATUS:
             self.status &= ~(data & STATUS_W1C)
+            self.commit_done_events(cycle, inclusive=True)   # an event in this cycle wins
         elif addr == ADDR_COMMIT:
             if data & 1:
                 self.pending = True
@@ -267,7 +282,7 @@
         elif addr == ADDR_MISSED:
             self.missed = 0
         elif addr == ADDR_IRQ_ENABLE:
-            self.irq_enable = data & 0xFF
+            self.irq_enable = data & IRQ_ENABLE_MASK
         elif self.shadow.read(addr) is not None:
             if self.commit_busy(cycle):
                 self.status |= WRITE_LOCKED
@@ -279,6 +294,7 @@
         if addr == ADDR_ID:
             return ID_VALUE
         if addr == ADDR_STATUS:
+            self.commit_done_events(cycle)
             return self.status | (COMMIT_BUSY if self.commit_busy(cycle) else 0)
         if addr == ADDR_COMMIT:
             return int(self.pending)
@@ -309,6 +325,7 @@
             self.pending = False
             self.active = self.shadow.copy()
             self.busy_until = cycle + 9
+            self.done_events.append(self.busy_until)
         if self.fit is not None:
             curve, end_cycle = self.fit
             gap = cycle - end_cycle
