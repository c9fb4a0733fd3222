diff -ruN a/model/acq_model.py b/model/acq_model.py
--- a/model/acq_model.py
+++ b/model/acq_model.py
@@ -13,6 +13,8 @@
 MAGNITUDE_BITS = 22
 CORDIC_BITS = 26
 ATAN = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0)
+COUNT_BITS = 16
+IRQ_RESULT, IRQ_DROP, IRQ_FOUND = 1, 2, 4
 X, Y = 0, 1
 
 
@@ -179,6 +181,7 @@
     disp_base: int
     disp_step: int
     shift_base: int
+    threshold: int = 0
 
     def shifts(self):
         return (self.shift_base + np.arange(SHIFTS)) % BINS
@@ -286,6 +289,7 @@
     shift_index: int
     acc_re: int
     acc_im: int
+    found: bool = False
 
     @property
     def res_data(self):
@@ -308,8 +312,38 @@
     acc_re, acc_im, mag = search_grid(dwords, twords, config)
     d, s = peak(mag)
     a_re, a_im = int(acc_re[s, d]), int(acc_im[s, d])
-    return Result(int(mag[s, d]), cordic(a_re, a_im), d, s, a_re, a_im)
+    return Result(int(mag[s, d]), cordic(a_re, a_im), d, s, a_re, a_im,
+                  found(int(mag[s, d]), config.threshold))
 
 
 def unpack_result(res_data):
     return (res_data >> 26, (res_data >> 10) & 0xFFFF, (res_data >> 4) & 0x3F, res_data & 0xF)
+
+
+# DETECTION
+
+def found(winner_magnitude, threshold):
+    """A threshold of 0 turns detection off."""
+    threshold &= (1 << MAGNITUDE_BITS) - 1
+    return threshold != 0 and winner_magnitude >= threshold
+
+
+@dataclass
+class Status:
+    """Result counters and interrupt status as software reads them."""
+    result_count: int = 0
+    found_count: int = 0
+    irq_status: int = 0
+
+    def handoff(self, result):
+        self.result_count = (self.result_count + 1) % (1 << COUNT_BITS)
+        self.irq_status |= IRQ_RESULT
+        if result.found:
+            self.found_count = (self.found_count + 1) % (1 << COUNT_BITS)
+            self.irq_status |= IRQ_FOUND
+
+    def clear(self, bits):
+        self.irq_status &= ~bits
+
+    def irq(self, irq_enable):
+        return (self.irq_status & irq_enable) != 0
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -175,6 +175,40 @@
     assert acq.cordic(0, 0) == sum(acq.ATAN) == 18182
 
 
+# DETECTION
+
+def test_threshold_decides_found():
+    assert not acq.found(0, 0) and not acq.found(3_316_000, 0)
+    assert acq.found(5000, 4999) and acq.found(5000, 5000)
+    assert not acq.found(5000, 5001)
+    assert acq.found(1, 1) and acq.found((1 << 22) - 1, (1 << 22) - 1)
+
+
+def test_found_status_after_handoff():
+    dwords = acq.capture_words(*random_block(6))
+    grid = gen_cases.GRID
+    winner = acq.search(dwords, dwords, grid)
+    assert not winner.found
+
+    results = {}
+    for threshold in (winner.magnitude - 1, winner.magnitude, winner.magnitude + 1):
+        config = acq.Config(grid.disp_base, grid.disp_step, grid.shift_base, threshold)
+        results[threshold] = acq.search(dwords, dwords, config)
+        assert results[threshold].res_data == winner.res_data
+    assert [result.found for result in results.values()] == [True, True, False]
+
+    status = acq.Status()
+    status.handoff(winner)
+    assert (status.irq_status, status.result_count, status.found_count) == (acq.IRQ_RESULT, 1, 0)
+
+    status.handoff(results[winner.magnitude])
+    assert status.irq_status == acq.IRQ_RESULT | acq.IRQ_FOUND
+    assert (status.result_count, status.found_count) == (2, 1)
+    status.clear(acq.IRQ_RESULT)
+    assert status.irq_status == acq.IRQ_FOUND
+    assert status.irq(acq.IRQ_FOUND) and not status.irq(acq.IRQ_RESULT | acq.IRQ_DROP)
+
+
 # GENERATED CASES
 
 def test_generator_checks_pass():
