+test=irq_enable
+test=irq_reset
