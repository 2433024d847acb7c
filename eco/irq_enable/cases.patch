--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -323,7 +323,7 @@
         return entry
 
     def irq(self):
-        level = int(bool(self.model.status & dm.STAT_READY))
+        level = self.model.irq_level()
         entry = self._host(H_IRQ, d0=level)
         self._window(entry, {"end", "status"})
 
