diff -ru a/model/sokcho_dm.py b/model/sokcho_dm.py
--- a/model/sokcho_dm.py
+++ b/model/sokcho_dm.py
@@ -14,12 +14,13 @@
 FIT_SURE_CYCLES = 4096      # a fit has always ended this long after frame end
 FIT_NEVER_CYCLES = 64       # a fit never ends this soon after frame end
 
-ID_VALUE = 0x53444D01
+ID_VALUE = 0x53444D02
 
 ADDR_ID = 0x000
 ADDR_STATUS = 0x001
 ADDR_COMMIT = 0x002
 ADDR_MISSED = 0x003
+ADDR_IRQ_ENABLE = 0x004
 ADDR_GEOMETRY = 0x010
 ADDR_TARGET = 0x011
 ADDR_DETAIL_GAIN = 0x012
@@ -40,6 +41,7 @@
 WRITE_LOCKED = 1 << 7
 COMMIT_BUSY = 1 << 8
 STATUS_W1C = 0xFF
+IRQ_ENABLE_RESET = 0x01
 
 
 class UndecidedError(Exception):
@@ -235,6 +237,7 @@
         self.pending = False
         self.busy_until = -(1 << 40)         # cycle until which a taken commit still loads
         self.status = 0
+        self.irq_enable = IRQ_ENABLE_RESET
         self.missed = 0
         self.stat = (0, 0, 0)
         self.curve_readback = [(0, 0)] * 64
@@ -246,6 +249,9 @@
 
     # register port, as seen in the pixel clock domain
 
+    def irq_level(self):
+        return int(bool(self.status & self.irq_enable))
+
     def commit_busy(self, cycle):
         return self.pending or cycle <= self.busy_until
 
@@ -260,6 +266,8 @@
                 self.pending = False
         elif addr == ADDR_MISSED:
             self.missed = 0
+        elif addr == ADDR_IRQ_ENABLE:
+            self.irq_enable = data & 0xFF
         elif self.shadow.read(addr) is not None:
             if self.commit_busy(cycle):
                 self.status |= WRITE_LOCKED
@@ -276,6 +284,8 @@
             return int(self.pending)
         if addr == ADDR_MISSED:
             return self.missed
+        if addr == ADDR_IRQ_ENABLE:
+            return self.irq_enable
         value = self.shadow.read(addr)
         if value is not None:
             return value
