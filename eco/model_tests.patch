--- a/model/test_prach_model.py
+++ b/model/test_prach_model.py
@@ -46,6 +46,13 @@
     return gc.occasion_packet(beam, index, [[0] * pm.DELAYS] * roots)
 
 
+def peak_occasion(index, beam=0):
+    """One root with a power of 100 at delay 0, weight 0."""
+    profile = [0] * pm.DELAYS
+    gc.plant(profile, 0, gc.aligned(10, 0, 0))
+    return gc.occasion_packet(beam, index, [profile])
+
+
 def ready_model(zones=((0, 0, 0, 0),), length=1):
     """Model past the reset discard, with a valid table and T = 0."""
     model = pm.PrachModel()
@@ -166,7 +173,8 @@
         feed(model, [zero_occasion(0, beam=9)])
         words = words_of(model)
         self.assertEqual(header_fields(words[0])["searched"], 1)
-        self.assertEqual(entry_fields(words[1]), (0, 9, 0, 0))
+        self.assertEqual(model.searches[0]["zones"], [(0, 0, 0, 0, 0, 0, 0, False)])
+        self.assertEqual(words[1:], [0] * pm.PREAMBLES)
         self.assertEqual(model.output[-1][2], True)
 
     def test_early_and_missing_tlast(self):
@@ -229,13 +237,14 @@
         feed(model, [zero_occasion(0), bad])
         first = header_fields(headers(model)[0])
         self.assertEqual((first["short"], first["invalid"], first["packets"]), (1, 0, 0))
-        feed(model, [zero_occasion(0), zero_occasion(1), gc.cut_short(good, 3)])
+        feed(model, [peak_occasion(0), peak_occasion(1), gc.cut_short(good, 3)])
         second = header_fields(headers(model)[1])
         self.assertEqual((second["invalid"], second["packets"]), (1, 0))
         self.assertEqual(words_of(model)[pm.REPORT_BEATS + 1], 0)
-        feed(model, [good, zero_occasion(1)])
+        feed(model, [good, peak_occasion(1, beam=3)])
         third = header_fields(headers(model)[2])
         self.assertEqual((third["invalid"], third["packets"]), (0, 1))
+        self.assertEqual(entry_fields(words_of(model)[2 * pm.REPORT_BEATS + 1]), (100, 3, 0, 0))
 
     def test_invalid_flag_without_search(self):
         model = pm.PrachModel()
@@ -248,9 +257,9 @@
 
     def test_zone_of_missing_root_never_detects(self):
         model = ready_model(zones=((0, 0, 0, 0), (1, 0, 0, 1), (3, 9, 9, 2)))
-        feed(model, [zero_occasion(0, beam=4)])
+        feed(model, [peak_occasion(0, beam=4)])
         entries = [entry_fields(w) for w in words_of(model)[1:4]]
-        self.assertEqual(entries, [(0, 4, 0, 0), None, None])
+        self.assertEqual(entries, [(100, 4, 0, 0), None, None])
 
     def test_strictly_greater_replaces(self):
         model = ready_model(length=3)
@@ -280,10 +289,10 @@
 
     def test_searched_count_reaches_255(self):
         model = ready_model(length=255)
-        feed(model, [zero_occasion(index, beam=index) for index in range(255)])
+        feed(model, [peak_occasion(index, beam=index) for index in range(255)])
         fields = [header_fields(h) for h in headers(model)]
         self.assertEqual([(f["short"], f["searched"], f["occasions"]) for f in fields], [(0, 255, 0)])
-        self.assertEqual(entry_fields(words_of(model)[1]), (0, 0, 0, 0))
+        self.assertEqual(entry_fields(words_of(model)[1]), (100, 0, 0, 0))
 
     def test_sweep_number_wraps(self):
         model = ready_model()
@@ -545,6 +554,97 @@
                 self.assertEqual(following[0], gc.OP_GAP)
                 self.assertGreater(following[1], ((payload >> 32) & ~gc.NOISE_OPEN) + 300)
 
+class ZeroPower(unittest.TestCase):
+    def test_all_zero_four_roots_at_full_scale(self):
+        zones = [(root, 16 * k, 16 * k + 15, 16 * root + k) for root in range(4) for k in range(16)]
+        model = ready_model(zones=zones)
+        feed(model, [gc.roots_packet(4), gc.threshold_packet(4095, 0), zero_occasion(0, beam=7, roots=4)])
+        search = model.searches[0]
+        self.assertEqual((search["noise"], search["threshold"]), ([0] * 4, [0] * 4))
+        self.assertEqual(len(search["zones"]), 64)
+        self.assertFalse(any(zone[4] or zone[7] for zone in search["zones"]))
+        words = words_of(model)
+        self.assertEqual(header_fields(words[0])["searched"], 1)
+        self.assertEqual(words[1:], [0] * pm.PREAMBLES)
+
+    def test_faint_words_truncate_to_zero(self):
+        rng = random.Random(3)
+        faint = [gc.faint_word(rng) for _ in range(pm.DELAYS)]
+        self.assertNotIn(0, faint)
+        for word in faint[:8]:
+            self.assertEqual([pm.lane_power(word, w) for w in range(pm.WEIGHTS)], [0] * pm.WEIGHTS)
+        # (2, 1) and (1, 1) turned into phase give 3^2 + 2^2 = 13 before the four bits drop
+        self.assertEqual(pm.lane_power(gc.pack([(2, 1), (1, 1), (0, 0), (0, 0)]), 0), 0)
+        noise = pm.noise_sum(faint)
+        shift = noise.bit_length()
+        self.assertEqual(pm.threshold(noise, shift, 4095), 0)
+        self.assertEqual(pm.threshold(noise, shift - 1, 4095), 4095)
+
+        model = ready_model(zones=[(0, 4 * k, 4 * k + 3, k) for k in range(64)])
+        feed(model, [gc.threshold_packet(4095, shift), gc.occasion_packet(5, 0, [faint])])
+        self.assertEqual(model.searches[0]["threshold"], [0])
+        self.assertEqual(words_of(model)[1:], [0] * pm.PREAMBLES)
+
+    def test_power_of_two_cells(self):
+        for bit in range(32):
+            weight = 0 if bit >= 30 else (7 * bit) % 64
+            word = gc.pack(gc.power_of_two(bit, weight))
+            self.assertEqual(pm.delay_cells([word])[0], (1 << bit, weight))
+
+    def test_zero_threshold_detects_only_nonzero_peaks(self):
+        profile = [0] * pm.DELAYS
+        gc.plant(profile, 0, gc.power_of_two(0, 21))
+        profile[1] = gc.faint_word(random.Random(4))
+        gc.plant(profile, 2, gc.power_of_two(31, 0))
+        model = ready_model(zones=[(0, 0, 0, 0), (0, 1, 1, 1), (0, 2, 2, 2), (0, 3, 3, 3)])
+        feed(model, [gc.occasion_packet(6, 0, [profile])])
+        self.assertEqual(model.searches[0]["threshold"], [0])
+        entries = [entry_fields(w) for w in words_of(model)[1:5]]
+        self.assertEqual(entries, [(1, 6, 21, 0), None, (1 << 31, 6, 0, 2), None])
+
+    def test_zero_power_occasions_keep_the_entry(self):
+        model = ready_model(length=3)
+        faint = [gc.faint_word(random.Random(5))] * pm.DELAYS
+        feed(model, [zero_occasion(0, beam=1), peak_occasion(1, beam=2),
+                     gc.occasion_packet(3, 2, [faint])])
+        self.assertEqual(model.table, [None] * pm.PREAMBLES)
+        self.assertEqual([zone[7] for search in model.searches for zone in search["zones"]],
+                         [False, True, False])
+        self.assertEqual(entry_fields(words_of(model)[1]), (100, 2, 0, 0))
+
+    def test_weak_profile_fills_the_report(self):
+        weak = [gc.pack([(1, 1)] * 4)] * pm.DELAYS
+        self.assertEqual(pm.delay_cells(weak[:1])[0], (2, 0))
+        self.assertEqual(pm.noise_sum(weak), 2048)
+        self.assertEqual(pm.threshold(2048, 12, 4095), 0)
+        self.assertEqual(pm.threshold(2048, 11, 1), 1)
+        model = ready_model(zones=[(0, 4 * k, 4 * k + 3, 63 - k) for k in range(64)])
+        feed(model, [gc.threshold_packet(4095, 12), gc.occasion_packet(8, 0, [weak])])
+        entries = [entry_fields(w) for w in words_of(model)[1:pm.REPORT_BEATS]]
+        self.assertEqual(entries, [(2, 8, 0, 4 * (63 - k)) for k in range(64)])
+
+    def test_zero_power_case(self):
+        run = gc.run_zero_power()
+        words = words_of(run.model)
+        self.assertEqual(len(words), 5 * pm.REPORT_BEATS)
+        reports = [[entry_fields(w) for w in words[n * pm.REPORT_BEATS + 1:(n + 1) * pm.REPORT_BEATS]]
+                   for n in range(5)]
+        self.assertEqual([header_fields(h)["searched"] for h in headers(run.model)], [1, 1, 1, 3, 1])
+        self.assertEqual(reports[0], [None] * pm.PREAMBLES)
+        self.assertEqual(reports[1], [None] * pm.PREAMBLES)
+
+        # every fourth zone is zero-power, the others hold powers 1 to 2^31
+        self.assertEqual([entry is None for entry in reports[2]], [k % 4 == 3 for k in range(64)])
+        powers = {entry[0] for entry in reports[2] if entry}
+        self.assertTrue({1 << bit for bit in range(32)} <= powers)
+        self.assertEqual(run.model.searches[2]["threshold"], [0])
+
+        # the detections of the middle occasion stay through the faint one after it
+        self.assertEqual([entry[1] if entry else None for entry in reports[3]], [31, None] * 32)
+        self.assertFalse(any(zone[7] for zone in run.model.searches[5]["zones"]))
+        self.assertEqual(reports[4], [(2, 204, 0, 4 * k) for k in range(64)])
+
+
 class Reset(unittest.TestCase):
     def test_reset_restarts_numbering_and_settings(self):
         model = ready_model()
