--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1404,6 +1404,113 @@
     return run
 
 
+def faint_word(rng):
+    """A nonzero delay word whose every weight gives I^2 + Q^2 below 16, a power of 0."""
+    while True:
+        pairs = [(rng.randint(-2, 2), rng.randint(-2, 2)) if rng.random() < 0.4 else (0, 0)
+                 for _ in range(4)]
+        word = pack(pairs)
+        if word and pm.power_table([word]).max() == 0:
+            return word
+
+
+def power_of_two(bit, weight):
+    """Sub-array values whose cell power is exactly 2^bit, at `weight`."""
+    if bit >= 30:
+        # +32,768 does not fit 16 bits, so the top two bits use -32,768 unrotated
+        return [(-32768, -32768 if bit == 31 else 0)] * 4
+    size = 1 << (bit // 2)
+    return aligned(size, size if bit % 2 else 0, weight)
+
+
+def run_zero_power():
+    run = Run("zero_power", 1111)
+    rng = run.rng
+    run.start()
+    run.ready()
+
+    zero = [0] * pm.DELAYS
+    zones = [(0, 4 * k, 4 * k + 3, k) for k in range(64)]
+
+    def last_report():
+        return [word for _, word, _ in run.model.output[-pm.REPORT_BEATS:]]
+
+    def entries():
+        return [pm.field(word, 61, 30) if word else None for word in last_report()[1:]]
+
+    # the noise sums are 0, so the threshold is 0 at any T
+    run.label("all-zero occasion on four roots, T 4095 s 0")
+    four_zones = []
+    for root in range(4):
+        four_zones += [(root, 16 * k + root, 16 * k + root + 11, 16 * root + k) for k in range(16)]
+    run.send(roots_packet(4))
+    run.send(sweep_packet(1))
+    run.send(zone_packet(four_zones))
+    run.send(threshold_packet(4095, 0))
+    run.send(occasion_packet(201, 0, [zero] * 4))
+    search = run.model.searches[-1]
+    if search["threshold"] != [0] * 4 or any(zone[4] or zone[7] for zone in search["zones"]):
+        raise ValueError("zero_power: the all-zero occasion has a nonzero peak or a detection")
+
+    # the shift is the least that takes the noise sum to 0
+    faint = [faint_word(rng) for _ in range(pm.DELAYS)]
+    noise = pm.noise_sum(faint)
+    shift = noise.bit_length()
+    run.label(f"powers below 16 truncated to 0, T 4095 s {shift}")
+    run.send(roots_packet(1))
+    run.send(zone_packet(zones))
+    run.send(threshold_packet(4095, shift))
+    run.send(occasion_packet(202, 0, [faint]))
+    search = run.model.searches[-1]
+    if noise == 0 or search["threshold"] != [0] or any(power for power, _ in pm.delay_cells(faint)):
+        raise ValueError("zero_power: the faint profile has a nonzero cell or threshold")
+
+    # every fourth zone holds zero and faint words only, the others one peak
+    # each, with powers 1 to 2^31
+    run.label("T 0 on a profile with zero-power zones")
+    mixed = [0] * pm.DELAYS
+    bits = list(range(32)) + [rng.randint(0, 31) for _ in range(16)]
+    for first, last in spans(zones, 0):
+        for delay in range(first, last + 1):
+            if rng.random() < 0.5:
+                mixed[delay] = faint_word(rng)
+        if first % 16 != 12:
+            plant(mixed, rng.randint(first, last), power_of_two(bits.pop(0), rng.randint(0, 63)))
+    run.send(threshold_packet(0, 0))
+    run.send(occasion_packet(203, 0, [mixed]))
+    powers = [zone[4] for zone in run.model.searches[-1]["zones"]]
+    found = entries()
+    if found != [power or None for power in powers] or {1, 1 << 31} - set(found) or found.count(None) != 16:
+        raise ValueError(f"zero_power: zero threshold entries {found}")
+
+    # a zero-power occasion before and after the detections of a sweep
+    run.label("zero-power occasions around detections, sweep of three")
+    peaks = [0] * pm.DELAYS
+    for first, last in spans(zones, 0)[::2]:
+        plant(peaks, rng.randint(first, last),
+              aligned(rng.randint(100, 20000), rng.randint(-5000, 5000), rng.randint(0, 63)))
+    run.send(sweep_packet(3))
+    run.send(occasion_packet(30, 0, [zero]))
+    run.send(occasion_packet(31, 1, [peaks]))
+    run.send(occasion_packet(32, 2, [faint]))
+    beams = [pm.field(word, 29, 22) if word else None for word in last_report()[1:]]
+    if beams != [31, None] * 32:
+        raise ValueError(f"zero_power: sweep of three kept beams {beams}")
+
+    # a weak profile still detects: the noise sum is 2,048, so s of 12 gives a
+    # threshold of 0, and weight 0 adds the four (1, 1) in phase to a power of 2
+    run.label("weak (1, 1) profile, T 4095 s 12")
+    weak = [pack([(1, 1)] * 4)] * pm.DELAYS
+    run.send(sweep_packet(1))
+    run.send(threshold_packet(4095, 12))
+    run.send(occasion_packet(204, 0, [weak]))
+    expected = [(1 << 62) | (2 << 30) | (204 << 22) | (4 * k << 8) for k in range(64)]
+    if last_report()[1:] != expected:
+        raise ValueError("zero_power: the weak profile does not give 64 entries of power 2")
+    run.end()
+    return run
+
+
 def run_long():
     run = Run("long", 909)
     rng = run.rng
@@ -1469,7 +1576,7 @@
 
 
 RUNS = [run_workload, run_extremes, run_ties, run_zones, run_errors, run_sweeps,
-        run_reset, run_stalls, run_idle, run_long]
+        run_reset, run_stalls, run_idle, run_zero_power, run_long]
 
 
 def main():
