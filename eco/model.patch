--- a/model/hist_model.py
+++ b/model/hist_model.py
@@ -49,6 +49,7 @@
 IRQ_PROTOCOL  = 1 << 1
 IRQ_OVERRUN   = 1 << 2
 IRQ_DROP      = 1 << 3
+IRQ_HOT       = 1 << 4
 
 RECORD_PEAK     = 1
 RECORD_SUMMARY  = 2
@@ -550,6 +551,8 @@
             hot |= 0x00008000
         if odd >= self.hot_limit:
             hot |= 0x80000000
+        if even >= self.hot_limit or odd >= self.hot_limit:
+            self.irq_status |= IRQ_HOT
         return word | hot
 
     # ------------------------------------------------------------------------
@@ -637,9 +640,9 @@
         elif address == REG_OVERRUNS:
             self.overruns = 0
         elif address == REG_IRQ_STATUS:
-            self.irq_status &= ~data & 0xF
+            self.irq_status &= ~data & 0x1F
         elif address == REG_IRQ_ENABLE:
-            self.irq_enable = data & 0xF
+            self.irq_enable = data & 0x1F
         elif address == REG_WIN_INDEX:
             self.win_index = data & 0xFF
         elif address == REG_WIN_DATA:
