ECO 2, tests: the reference model, bench and case files for the applied mode at STATUS [7:6].
Applied after 0003-mode-readout-rtl.patch by make eco-tree.

--- a/model/spm_model.py
+++ b/model/spm_model.py
@@ -140,8 +140,9 @@
             # Commits are acknowledged at once here, so no clear is ever left waiting.
             return 0
         if addr == REG_STATUS:
+            # Commits apply at once here, so [7:6] show the applied mode without delay.
             seq = sum(bit << port for port, bit in enumerate(self.seq_error))
-            return seq | (self.configured << 5)
+            return seq | (self.configured << 5) | (self.mode << 6)
         if addr == REG_TAGS:
             dup = sum(bit << s for s, bit in enumerate(self.table.dup))
             mismatch = sum(bit << s for s, bit in enumerate(self.table.mismatch))
@@ -563,6 +564,24 @@
     expect("first after reset", column.ring_read(REG_STATUS) & 0xF, 0)
     checks += 5
 
+    # Applied mode at STATUS [7:6]
+    column = Column()
+    expect("mode after power-on", column.ring_read(REG_STATUS) >> 6, 0)
+    column.ring_write(REG_MODE, 3)
+    expect("mode 3 applied", column.ring_read(REG_STATUS) >> 6, 3)
+    column.ring_write(REG_CLEAR, 1)
+    expect("clear keeps the mode", column.ring_read(REG_STATUS) >> 6, 3)
+    column.core_reset()
+    expect("mode back after core reset", column.ring_read(REG_STATUS) >> 6, 3)
+    column.ring_reset()
+    expect("core keeps mode over ring reset", column.ring_read(REG_STATUS) >> 6, 3)
+    column.ring_write(REG_MODE, 1)
+    column.ring_write(REG_MODE, 2)
+    expect("later of two writes", column.ring_read(REG_STATUS) >> 6, 2)
+    column.both_resets()
+    expect("mode after both resets", column.ring_read(REG_STATUS) >> 6, 0)
+    checks += 7
+
     # Tag rules
     column = Column()
     tag = make_tag(2, 1, 9, 0)
