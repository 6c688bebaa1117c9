--- a/model/README.rst
+++ b/model/README.rst
@@ -71,6 +71,12 @@
    * - ``profile_a``, ``profile_b``
      - one stream of reports, expected with the first set of profiles and
        again after profile 0 is rewritten (two reports become malformed)
+   * - ``rounding``
+     - four reports of profile L = 4, Mv = 4, N3 = 8 at rank 1 with full
+       bitmaps, whose weaker polarization holds one product of AMP and REF
+       in every coefficient: the products nearest half an LSB of p from
+       below (724 x 304) and from above (1448 x 1722), one on it
+       (1024 x 181), and the largest (2048 x 2048)
 
 Two review cases are placed at the head of ``omission``. The first has rank
 1, L = 4, Mv = 2, K_NZ = 8 and bitmap positions 0 to 7 set, with group 2
--- a/model/csid_model.py
+++ b/model/csid_model.py
@@ -45,6 +45,13 @@
     return max(-32768, min(32767, x))
 
 
+def scaled_amplitude(amp, ra):
+    """p, the product of the two amplitudes rounded half up to 11 fractional bits."""
+    pp_lo = amp * (ra % 64)
+    pp_hi = amp * (ra // 64) * 64
+    return (pp_hi + pp_lo + 1024) >> 11
+
+
 class Profile(NamedTuple):
     L: int
     Mv: int
@@ -282,9 +289,7 @@
             if k >= L or m >= Mv:
                 continue
             amp, cos, sin = decoded.coefficients[(layer, polarization * L + k, m)].word()
-            pp_lo = amp * (ra % 64)
-            pp_hi = amp * (ra // 64) * 64
-            p = (pp_hi + pp_lo) >> 11
+            p = scaled_amplitude(amp, ra)
             assert 0 <= p < 4096
             c_re = (p * cos) >> 7
             c_im = (p * sin) >> 7
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -412,7 +412,31 @@
     return cases
 
 
-CASES = (workload, omission, dense, framing, mixed, profile_pair, rate)
+def rounding():
+    case = Case("rounding", 107, [
+        (profile_register(4, 4, 8, (8, 2), 255), True),
+        (profile_register(2, 1, 1, (4, 4), 255), True),
+        (profile_register(6, 2, 2, (16, 1), 255), True),
+        (profile_register(2, 2, 4, (16, 1), 255), True),
+    ])
+
+    # the products of AMP and REF nearest half an LSB of p from below and from above, one on it, and the largest
+    fractions = {(a, r): model.AMP[a] * model.REF[r] % 2048 for a in range(8) for r in range(1, 16)}
+    below = max(fraction for fraction in fractions.values() if fraction < 1024)
+    above = min(fraction for fraction in fractions.values() if fraction > 1024)
+    largest = max(model.AMP) * max(model.REF)
+    plan = [(4, 4), (5, 1), (6, 14), (7, 15)]
+    assert [fractions[pair] for pair in plan[:3]] == [below, 1024, above]
+    assert model.AMP[7] * model.REF[15] == largest
+
+    # every coefficient of the weaker polarization carries the product, at phase 0
+    for amp_code, ref_code in plan:
+        case.report(0, 1, knz=32, bitmap="dense", strongest=[0], fields=lambda j, code=amp_code: code,
+                    refs=[ref_code])
+    return [case]
+
+
+CASES = (workload, omission, dense, framing, mixed, profile_pair, rate, rounding)
 
 
 def write_readme(folder, summary):
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -53,6 +53,21 @@
         self.assertEqual((sizes.F1, sizes.F2, sizes.B1, sizes.B2), (0, 1, 10, 2))
 
 
+class Rounding(unittest.TestCase):
+    def test_half_lsb(self):
+        # 1024 x 181 is 90.5, 724 x 304 is 107.47 and 1448 x 1722 is 1217.51 after the scaling
+        self.assertEqual(model.scaled_amplitude(1024, 181), 91)
+        self.assertEqual(model.scaled_amplitude(724, 304), 107)
+        self.assertEqual(model.scaled_amplitude(1448, 1722), 1218)
+        self.assertEqual(model.scaled_amplitude(181, 0), 0)
+
+    def test_every_product(self):
+        products = [(amp, ra) for amp in model.AMP for ra in model.REF + (2048,)]
+        for amp, ra in products:
+            self.assertEqual(model.scaled_amplitude(amp, ra), (2 * amp * ra + 2048) // 4096)
+        self.assertEqual(max(model.scaled_amplitude(amp, ra) for amp, ra in products), 2048)
+
+
 class Review(unittest.TestCase):
     def test_group2_cut_past_len(self):
         profile = 1 | 1 << 2 | 2 << 4 | 40 << 16
@@ -115,13 +130,13 @@
         report = result.reports[0]
         self.assertEqual(report.level, 0)
         sums = model.beam_sums(report.decoded, report.profile, 0, 1)
-        self.assertEqual(sums[6], (587, 813))
+        self.assertEqual(sums[6], (589, 817))
         self.assertEqual(sums[7], (0, 0))
 
         weights = model.vector_weights(report.decoded, report.profile, 0, 1)
-        self.assertEqual(weights[21], (259, -424))
+        self.assertEqual(weights[21], (260, -426))
         beat = report.vectors[1].beats[21 // 8]
-        self.assertEqual((beat >> (32 * (21 % 8))) & 0xFFFFFFFF, 0xFE580103)
+        self.assertEqual((beat >> (32 * (21 % 8))) & 0xFFFFFFFF, 0xFE560104)
         self.assertEqual(report.vectors[1].tuser, 33 | 1 << 10 | 1 << 15)
 
 
