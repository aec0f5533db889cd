--- a/model/covellite_eq.py
+++ b/model/covellite_eq.py
@@ -33,12 +33,19 @@
 DECISION_QPSK = 2
 DECISION_16QAM = 3
 
+ERROR_LIMIT = 7
+
 
 def saturate(value, bits):
     high = (1 << (bits - 1)) - 1
     return max(-high - 1, min(high, value))
 
 
+# Symmetric error clamp
+def saturate_error(value):
+    return max(-ERROR_LIMIT, min(ERROR_LIMIT, value))
+
+
 def to_signed(value, bits):
     value &= (1 << bits) - 1
     return value - (1 << bits) if value >> (bits - 1) else value
@@ -90,7 +97,7 @@
         else:
             ring = radii[2]
         distance = ring - power
-        return tuple(saturate((u * distance) >> 12, 4) for u in (y_i, y_q))
+        return tuple(saturate_error((u * distance) >> 12) for u in (y_i, y_q))
 
     errors = []
     for u in (y_i, y_q):
@@ -98,14 +105,14 @@
             first = abs(u) - m0
             second = abs(first) - m1
             value = -second if (u < 0) == (first < 0) else second
-            errors.append(saturate(value >> 2, 4))
+            errors.append(saturate_error(value >> 2))
             continue
         if code == DECISION_QPSK:
             level = m0
         else:
             level = m0 + m1 if abs(u) >= m0 else m0 - m1
         decision = -level if u < 0 else level
-        errors.append(saturate((decision - u) >> 2, 4))
+        errors.append(saturate_error((decision - u) >> 2))
     return tuple(errors)
 
 
--- a/model/test_covellite_eq.py
+++ b/model/test_covellite_eq.py
@@ -40,6 +40,12 @@
         self.assertEqual(eq.saturate(-9, 4), -8)
         self.assertEqual(eq.saturate(140000, 18), 131071)
 
+    def test_error_clamp(self):
+        for value, clamped in ((-200, -7), (-9, -7), (-8, -7), (-7, -7), (0, 0), (7, 7), (8, 7), (200, 7)):
+            self.assertEqual(eq.saturate_error(value), clamped)
+        for value in range(-300, 301):
+            self.assertEqual(eq.saturate_error(-value), -eq.saturate_error(value))
+
     def test_sample_packing(self):
         pattern = samples((31, -32), (-1, 1), (5, -6), (-17, 16))
         self.assertEqual(eq.unpack_samples(eq.pack_samples(pattern)), pattern)
@@ -92,7 +98,7 @@
 
     def test_radius_directed(self):
         self.assertEqual(self.error(0, 40, 0), (7, 0))
-        self.assertEqual(self.error(0, -40, 0), (-8, 0))
+        self.assertEqual(self.error(0, -40, 0), (-7, 0))
         self.assertEqual(self.error(0, -30, 5), (3, -1))
         self.assertEqual(self.error(0, 16, 16), (0, 0))
         self.assertEqual(self.error(0, 48, 48), (0, 0))
@@ -107,19 +113,40 @@
     def test_multi_modulus(self):
         self.assertEqual(self.error(1, 50, 18), (-1, -1))
         self.assertEqual(self.error(1, -50, -14), (0, -1))
-        self.assertEqual(self.error(1, -128, 127), (7, -8))
+        self.assertEqual(self.error(1, -128, 127), (7, -7))
         self.assertEqual(self.error(1, 0, 48), (4, 0))
 
     def test_decision_qpsk(self):
-        self.assertEqual(self.error(2, 10, -1), (5, -8))
+        self.assertEqual(self.error(2, 10, -1), (5, -7))
         self.assertEqual(self.error(2, 0, -128), (7, 7))
-        self.assertEqual(self.error(2, 127, 31), (-8, 0))
+        self.assertEqual(self.error(2, 127, 31), (-7, 0))
 
     def test_decision_16qam(self):
         self.assertEqual(self.error(3, 40, 31), (2, -4))
         self.assertEqual(self.error(3, -32, -5), (-4, -3))
         self.assertEqual(self.error(3, 16, -48), (0, 0))
 
+    def test_in_range_minus_eight_reads_minus_seven(self):
+        # Each of these errors shifts to exactly -8 before the clamp
+        self.assertEqual(self.error(0, 37, 0), (-7, 0))
+        self.assertEqual(self.error(1, 77, 0), (-7, 4))
+        self.assertEqual(self.error(2, 61, 0), (-7, 7))
+        self.assertEqual(self.error(3, 80, 0), (-7, 4))
+
+    def test_error_and_squared_error_range(self):
+        # A polarization's squared error is at most 98, so err_sq is at most 196
+        radii_sets = (RADII, [0, 0, 0], [0, 65535, 65535], [65535, 65535, 65535])
+        largest = 0
+        for code in range(4):
+            for radii in radii_sets:
+                for m0, m1 in ((M0, M1), (0, 0), (255, 255)):
+                    for y_i in range(-128, 128, 3):
+                        for y_q in (-128, -1, 0, 127):
+                            pair = eq.slot_error(code, y_i, y_q, radii, m0, m1)
+                            self.assertTrue(all(-7 <= e <= 7 for e in pair), (code, radii, m0, m1, y_i, y_q))
+                            largest = max(largest, pair[0] * pair[0] + pair[1] * pair[1])
+        self.assertEqual(largest, 2 * 49)
+
 
 class TapUpdate(unittest.TestCase):
     def update(self, weight, gradient, step, leak):
@@ -168,6 +195,22 @@
         self.assertEqual(gradients[eq.tap_address(1, 0, 1)], 7 * 2 - 7 * 1)
         self.assertEqual(gradients[eq.tap_address(1, 1, 0)], 0)
 
+    def test_negative_clip_gradient_and_squared_error(self):
+        # Unit taps double 31 to 62, which a QPSK decision at 32 takes to an
+        # error of -8 before the clamp, so every component reads -7
+        tile = one_tile(code=eq.DECISION_QPSK, step=0, leak=31)
+        tile.weights[eq.tap_address(1, 0, 0)] = 65536
+        tile.weights[eq.tap_address(1, 3, 0)] = 65536
+        symbol, err_sq = tile.clock(True, False, 0, samples((31, 31), (31, 31)))
+        self.assertEqual(symbol, ((62, 62), (62, 62)))
+        self.assertEqual(err_sq, 4 * 49)
+        _, gradients = tile.pending[0]
+        self.assertEqual(gradients[eq.tap_address(1, 0, 0)], -7 * 31 - 7 * 31)
+        self.assertEqual(gradients[eq.tap_address(1, 0, 1)], -7 * 31 + 7 * 31)
+        for _ in range(eq.UPDATE_LATENCY):
+            tile.clock(False, False, 0, samples())
+        self.assertEqual(tile.weights[eq.tap_address(1, 0, 0)], 65536 - 434)
+
 
 WEIGHT_BITS = 18
 
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -482,7 +482,7 @@
     saturate_taps(case, 31, 131071)
 
     # Hold the symbols at the rail (power 32258) with rings that split just above twice
-    # that power. R0 gives an error of -8, so the taps leave the rail, while R1 would
+    # that power. R0 gives an error of -7, so the taps leave the rail, while R1 would
     # give 7 and keep them there. This catches a ring choice that is off by one low bit.
     setup = []
     for tile in range(eq.SUBCARRIERS):
