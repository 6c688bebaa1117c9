--- a/model/README.rst
+++ b/model/README.rst
@@ -9,7 +9,11 @@
 report holds its descriptor word, its vectors (four 256-bit beats and the
 16-bit ``vec_tuser``) and the decoded coefficients, and the result holds the
 REPORTS, VECTORS, MALFORMED and FRAMING counter increments. PARITY is not
-modelled, because the payload store is not part of the model.
+modelled, because the payload store is not part of the model. A part-2 beat
+can be marked bad instead, as a fourth element of its tuple, which stands for
+a low word written with inverted parity. A report whose decoding reads a bit of
+a bad beat is held: it keeps its descriptor and has no vectors. The reports
+after it are modelled as if a flush had ended the hold before they arrived.
 
 The tables AMP and REF are computed from their formulas and checked against
 the printed tables when the module is imported. Q has no printed table and is
@@ -17,7 +21,7 @@
 coefficient rule that produced it, and the decoder raises ``ModelError`` if it
 would read a payload bit at or beyond LEN.
 
-Three points that the specification leaves open are settled as follows:
+Four points that the specification leaves open are settled as follows:
 
 - A packet that is ended by a part-1 beat has a framing error even when it
   already holds 1 + ⌈LEN/64⌉ beats. The cases never send such a packet.
@@ -26,6 +30,10 @@
   report with LEN of 4,097 bits and 66 beats therefore has no framing error.
 - A packet still open at the end of the stream has a descriptor but no
   vectors and no framing count. The cases always close their last packet.
+- A bad beat that holds no decoded bit but lies before the end of the last
+  group that the report decodes may or may not be read, because the walker
+  fetches ahead. The model raises ``ModelError`` for it, so the cases mark only
+  beats that are certainly read or certainly not.
 
 Test cases
 ----------
@@ -77,6 +85,12 @@
        in every coefficient: the products nearest half an LSB of p from
        below (724 x 304) and from above (1448 x 1722), one on it
        (1024 x 181), and the largest (2048 x 2048)
+   * - ``hold``
+     - reports of four part-2 beats at L = 4, Mv = 2, rank 2, each with bad
+       words in the first, a middle, the last or the first two beats and
+       followed by a clean report, a report whose bad beat lies in padding
+       past its groups, a long report of 32 vectors, and a report with every
+       part-2 beat bad
 
 Two review cases are placed at the head of ``omission``. The first has rank
 1, L = 4, Mv = 2, K_NZ = 8 and bitmap positions 0 to 7 set, with group 2
@@ -103,7 +117,8 @@
        ``00000001`` or ``00000000`` telling whether profile n is committed
    * - ``beats.hex``
      - 17
-     - {2'b00, ``tlast``, ``tuser``, ``tdata[63:0]``} of each payload beat
+     - {1'b0, bad, ``tlast``, ``tuser``, ``tdata[63:0]``} of each payload
+       beat, where bad asks the testbench to issue INJECT before the beat
    * - ``reports.hex``
      - 16
      - {first beat, beat count, first vector beat, vector-beat count} of each
--- a/model/csid_model.py
+++ b/model/csid_model.py
@@ -167,6 +167,7 @@
     ref_codes: tuple
     coefficients: dict
     field_index: dict
+    beats_read: frozenset
 
     def reference_amplitude(self, layer, polarization, L):
         if polarization == self.strongest[layer] // L:
@@ -178,10 +179,12 @@
     """Decode part 2 at omission level 0 to 2 from the payload bits (bit k of part 2 is bit k of bits)."""
     L, Mv, v = profile.L, profile.Mv, part1.rank
     length = part1.length
+    beats_read = set()
 
     def read(offset, width):
         if offset + width > length:
             raise ModelError(f"read of bits {offset}..{offset + width - 1} past LEN {length}")
+        beats_read.update(range(offset // 64, (offset + width - 1) // 64 + 1))
         return (bits >> offset) & ((1 << width) - 1)
 
     # group 0
@@ -253,7 +256,12 @@
                 coefficients[(layer, beam, m)] = coefficient
 
     return Decoded(q1, q2, beams, tuple(strongest), tuple(freq_index), ref_codes,
-                   coefficients, field_index)
+                   coefficients, field_index, frozenset(beats_read))
+
+
+def decoded_end(sizes, level):
+    """The part-2 bit after the last group that a report of this level decodes."""
+    return sizes.G0 + (sizes.G1 if level <= 1 else 0) + (sizes.G2 if level == 0 else 0)
 
 
 def frequency_basis(decoded, profile, layer, m, subband):
@@ -367,6 +375,8 @@
         self.framing_error = False
         self.decoded = None
         self.vectors = []
+        self.bad_beats = []
+        self.held = False
 
     def expected_beats(self):
         return 1 + -(-self.part1.length // 64)
@@ -400,6 +410,16 @@
     decoded = decode_part2(bits, report.part1, report.profile, report.sizes, report.level)
     report.decoded = decoded
 
+    # A bad word holds the report when the walker reads its beat, which it does for every beat with a decoded bit.
+    # Beats from the end of the decoded groups on are never read. Others may be read ahead or not.
+    end = decoded_end(report.sizes, report.level)
+    for beat in report.bad_beats:
+        if beat not in decoded.beats_read and 64 * beat < end:
+            raise ModelError(f"report {report.part1.report_id}: part-2 beat {beat} may or may not be read")
+    if any(beat in decoded.beats_read for beat in report.bad_beats):
+        report.held = True
+        return
+
     v = report.part1.rank
     n3 = report.profile.N3
     for subband in range(n3):
@@ -417,14 +437,20 @@
     """Run a payload stream through the model.
 
     profiles is four (PROFILE register value, committed) pairs, beats is a
-    sequence of (tdata, tuser, tlast). A packet still open at the end of the
-    stream keeps its descriptor but has no vectors and no framing count.
+    sequence of (tdata, tuser, tlast) or (tdata, tuser, tlast, bad), where bad
+    marks a part-2 beat whose low word is written with inverted parity. A
+    packet still open at the end of the stream keeps its descriptor but has no
+    vectors and no framing count.
     """
     copies = [decode_profile(value, committed) for value, committed in profiles]
     result = Result()
     current = None
 
-    for index, (tdata, tuser, tlast) in enumerate(beats):
+    for index, beat in enumerate(beats):
+        tdata, tuser, tlast = beat[:3]
+        bad = len(beat) > 3 and beat[3]
+        if bad and (tuser or current is None):
+            raise ModelError(f"beat {index} is marked bad but is no part-2 beat")
         if tuser:
             # a part-1 beat inside a packet ends that packet early
             if current is not None:
@@ -436,6 +462,10 @@
             result.counters["malformed"] += int(current.malformed)
         elif current is not None:
             current.beat_count += 1
+            if bad:
+                if len(current.payload) >= 64:
+                    raise ModelError(f"beat {index} is marked bad but is never written")
+                current.bad_beats.append(len(current.payload))
             current.payload.append(tdata)
         else:
             continue
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -37,10 +37,11 @@
 
 
 class Intent:
-    def __init__(self, malformed, level, framing):
+    def __init__(self, malformed, level, framing, held=False):
         self.malformed = malformed
         self.level = level
         self.framing = framing
+        self.held = held
 
 
 class Case:
@@ -68,10 +69,10 @@
 
     def stray(self, count, tlast_at=None):
         for index in range(count):
-            self.beats.append((self.rng.getrandbits(64), 0, int(index == tlast_at)))
+            self.beats.append((self.rng.getrandbits(64), 0, int(index == tlast_at), 0))
 
-    def send(self, part1, payload_beats, ending=None, extra=0):
-        """Append one packet. ending is None, "early", "late" or "cut"."""
+    def send(self, part1, payload_beats, ending=None, extra=0, bad=()):
+        """Append one packet. ending is None, "early", "late" or "cut", and bad lists part-2 beats of bad parity."""
         payload = list(payload_beats)
         if ending in ("early", "cut"):
             assert extra >= 1 and extra <= len(payload)
@@ -81,7 +82,7 @@
         packet = [(part1, 1)] + [(data, 0) for data in payload]
         for index, (data, tuser) in enumerate(packet):
             last = index == len(packet) - 1 and ending != "cut"
-            self.beats.append((data, tuser, int(last)))
+            self.beats.append((data, tuser, int(last), int(index - 1 in bad)))
 
     def malformed_report(self, profile, rank, knz, length, ending=None, extra=0):
         part1 = self.part1(profile, rank, knz, length)
@@ -91,7 +92,7 @@
 
     def report(self, profile, rank, knz=None, level=0, length=None, bitmap="exact",
                strongest=None, fields=None, beams=None, q=None, freq=None, refs=None,
-               padding="random", ending=None, extra=0):
+               padding="random", ending=None, extra=0, bad=(), held=False):
         rng = self.rng
         copy = self.profile(profile)
         L, Mv = copy.L, copy.Mv
@@ -179,8 +180,8 @@
         content = (writer.value & mask(kept)) | (noise & mask(payload_bits) & ~mask(kept))
         payload = [(content >> (64 * index)) & mask(64) for index in range(payload_bits // 64)]
 
-        self.send(self.part1(profile, rank, knz, length), payload, ending, extra)
-        self.intents.append(Intent(False, level, ending is not None))
+        self.send(self.part1(profile, rank, knz, length), payload, ending, extra, bad)
+        self.intents.append(Intent(False, level, ending is not None, held))
         return sizes, length
 
 
@@ -192,6 +193,7 @@
         assert report.malformed == intent.malformed, where
         assert report.level == intent.level, where
         assert report.framing_error == intent.framing, where
+        assert report.held == intent.held, where
 
 
 def write_lines(path, lines):
@@ -208,7 +210,7 @@
     write_lines(os.path.join(folder, "profiles.hex"), lines)
 
     write_lines(os.path.join(folder, "beats.hex"),
-                [f"{tlast << 65 | tuser << 64 | tdata:017x}" for tdata, tuser, tlast in beats])
+                [f"{bad << 66 | tlast << 65 | tuser << 64 | tdata:017x}" for tdata, tuser, tlast, bad in beats])
 
     lines = []
     vector_beat = 0
@@ -436,7 +438,35 @@
     return [case]
 
 
-CASES = (workload, omission, dense, framing, mixed, profile_pair, rate, rounding)
+def hold():
+    case = Case("hold", 108, [
+        (profile_register(4, 2, 2, (8, 2), 255), True),
+        (profile_register(2, 1, 16, (4, 4), 255), True),
+        (profile_register(6, 4, 1, (16, 1), 255), True),
+        (profile_register(2, 2, 3, (4, 4), 255), True),
+    ])
+
+    # Four part-2 beats of content that ends in the last beat, so that every beat holds decoded bits. Each report
+    # with bad words is followed by a clean one of the same profile.
+    sizes = model.group_sizes(4, 2, 2, 24)
+    total = sizes.G0 + sizes.G1 + sizes.G2
+    assert ceil_div(total, 64) == 4
+    for bad in ([0], [1], [3], [0, 1]):
+        case.report(0, 2, knz=24, length=total, bad=bad, held=True)
+        case.report(0, 2, knz=24, length=total)
+
+    # a bad word in a padding beat past the decoded groups, which is never read
+    case.report(0, 2, knz=24, length=total + 64, bad=[4])
+
+    # a long report, 32 vectors, for the east port to hold
+    case.report(1, 2, knz=6)
+
+    # every beat bad, so that the reads still under way when the walker holds find bad words too
+    case.report(0, 2, knz=24, length=total, bad=[0, 1, 2, 3], held=True)
+    return [case]
+
+
+CASES = (workload, omission, dense, framing, mixed, profile_pair, rate, rounding, hold)
 
 
 def write_readme(folder, summary):
@@ -491,7 +521,8 @@
                 counters = result.counters
                 print(f"{case.name:10} reports {len(result.reports):3} beats {len(case.beats):4} "
                       f"vectors {counters['vectors']:3} malformed {counters['malformed']} "
-                      f"framing {counters['framing']} saturated {result.saturations[0]}")
+                      f"framing {counters['framing']} held {sum(report.held for report in result.reports)} "
+                      f"saturated {result.saturations[0]}")
     write_readme(arguments.out, summary)
 
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -140,6 +140,35 @@
         self.assertEqual(report.vectors[1].tuser, 33 | 1 << 10 | 1 << 15)
 
 
+class Hold(unittest.TestCase):
+    def run_marked(self, bad):
+        profile = 0 | 1 << 2 | 2 << 4 | 0 << 9 | 255 << 16
+        group0 = [(1, 2), (2, 2), (5, 4), (10, 4), (0, 4), (0, 5), (1, 5)]
+        group1 = [(6, 4), (0b1000101, 7), (3 << 3 | 5, 7)]
+        group2 = [(0, 1), (10 << 3 | 6, 7)]
+        payload, length = pack(group0 + group1 + group2)
+        beats = packet(part1_word(33, 1, 3, 0, length + 128), payload, length + 128)
+        beats = [beat + (int(index - 1 in bad),) for index, beat in enumerate(beats)]
+        return model.run([(profile, True)] + [(0, False)] * 3, beats)
+
+    def test_read_beat(self):
+        clean = self.run_marked([])
+        held = self.run_marked([0])
+        self.assertEqual(held.reports[0].descriptor, clean.reports[0].descriptor)
+        self.assertTrue(held.reports[0].held)
+        self.assertEqual((len(held.vectors), len(clean.vectors)), (0, 2))
+        self.assertEqual(held.counters["vectors"], 0)
+
+    def test_beat_past_the_groups(self):
+        result = self.run_marked([1, 2])
+        self.assertFalse(result.reports[0].held)
+        self.assertEqual(result.vectors, self.run_marked([]).vectors)
+
+    def test_part1_beat(self):
+        with self.assertRaises(model.ModelError):
+            self.run_marked([-1])
+
+
 class Framing(unittest.TestCase):
     def test_stray_cut_and_short_packet(self):
         profile = 0 | 0 << 2 | 1 << 4 | 255 << 16
