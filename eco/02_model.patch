--- a/model/mnc_cases.py
+++ b/model/mnc_cases.py
@@ -13,13 +13,14 @@
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
 from mnc_model import (BLOCK_WORDS, GRAY, Core, ParamSet, Ring, clamp, default_set,  # noqa: E402
-                       pack_samples, pack_soft, redemap, slice_level, solve, tap_indices,
-                       trunc_div)
+                       pack_samples, pack_soft, redemap, slice_level, soft_terms, solve,
+                       tap_indices, trunc_div)
 
 GENERATOR = "model/mnc_cases.py"
 
 RING_TO_CORE = 12        # core cycles per ring cycle, rounded up from 10 ns / 0.846 ns
 BOUND_CYCLES = 87        # first valid cycle at least 69 ns after a reset ends
+LATENCY = 454            # valid cycles from the input register to the output register
 
 # Stimulus records
 STIM_END = 0
@@ -1163,6 +1164,160 @@
     case.check_status()
 
 
+# An LSB term that is negated because 16x >= T2 is of the negated kinds
+SATURATION_KINDS = ("msb -16", "msb below", "msb -15", "lsb -16", "lsb below", "lsb -15",
+                    "negated -16", "negated below", "negated -15")
+BURSTS = ((3, 64), (40, 1), (77, 17), (115, 3), (148, 64), (186, 40), (223, 2), (250, 64))
+SPREAD_CENTRES = (-88, -24, 24, 88)
+SPREAD_SIGMAS = (22, 10, 4, 14)
+SPREAD_THRESHOLDS = (-896, 0, 896)
+
+
+def term_kinds(sample, params):
+    msb, lsb = soft_terms(sample, params)
+    lsb_name = "negated" if 16 * sample >= params.thresholds[1] else "lsb"
+    kinds = []
+    for name, term in (("msb", msb), (lsb_name, lsb)):
+        if term < -16:
+            kinds.append(name + " below")
+        elif term in (-16, -15):
+            kinds.append("%s %d" % (name, term))
+    return kinds
+
+
+def kind_samples(params, allowed):
+    samples = {kind: [] for kind in SATURATION_KINDS}
+    for sample in allowed:
+        for kind in term_kinds(sample, params):
+            samples[kind].append(sample)
+    missing = [kind for kind, values in samples.items() if not values]
+    assert not missing, ("no sample reaches", missing, params)
+    return samples
+
+
+def aimed_kind(slot, lane, word):
+    return SATURATION_KINDS[(slot + lane + word) % len(SATURATION_KINDS)]
+
+
+def block_sums(words, thresholds, taps):
+    sums = [[0, 0, 0] for _ in range(4)]
+    for samples, _, _ in words:
+        for index in taps:
+            level = slice_level(samples[index], thresholds)
+            sums[level][0] += samples[index]
+            sums[level][1] += samples[index] ** 2
+            sums[level][2] += 1
+    return sums
+
+
+def saturating_block(case, params, thresholds, empty_level, slot):
+    """Every sample aims its lane's terms at a saturation kind, and no tap decides empty_level.
+
+    The empty level keeps the block from writing a solution, so it is re-demapped with the
+    set that the last reload loaded.
+    """
+    taps = tap_indices(case.taps)
+    anywhere = kind_samples(params, range(-128, 128))
+    tapped = kind_samples(params, [sample for sample in range(-128, 128)
+                                   if slice_level(sample, thresholds) != empty_level])
+    words = []
+    for word in range(BLOCK_WORDS):
+        samples = []
+        for lane in range(12):
+            choices = tapped if lane in taps else anywhere
+            samples.append(case.rng.choice(choices[aimed_kind(slot, lane, word)]))
+        words.append((samples, 1, 1 if word == 0 else 0))
+    return words
+
+
+def solved_saturating_block(case, thresholds, scale, slot):
+    """Noisy levels of unequal width, whose own solution has offsets, and aimed untapped lanes.
+
+    The block follows a reload, so its window is itself and it is sliced with thresholds. The
+    tapped lanes keep their noise, so the aimed samples leave the solution as it is.
+    """
+    taps = tap_indices(case.taps)
+    words = noisy_block(case.rng, SPREAD_CENTRES, SPREAD_SIGMAS)
+    _, solution = solve(block_sums(words, thresholds, taps), scale)
+    samples = kind_samples(solution, range(-128, 128))
+    for word, (values, _, _) in enumerate(words):
+        for lane in range(12):
+            if lane not in taps:
+                values[lane] = case.rng.choice(samples[aimed_kind(slot, lane, word)])
+    return words, solution
+
+
+def case_saturation(case):
+    case.stall(0)
+    start(case, window=8, scale=16)
+    directed = []
+    bursts = []
+    random_stalls = []
+
+    def stall_output(index):
+        for word, length in BURSTS:
+            bursts.append(index + LATENCY + word)
+            case.core_op(CORE_BURST, length, index=index + LATENCY + word)
+
+    # default set of the reload after power-on, kept by blocks whose taps leave level 2 empty
+    params = default_set(case.ring.config())
+    for slot in range(4):
+        index = case.block(saturating_block(case, params, params.thresholds, 2, slot))
+        directed.append((index, params, "default"))
+        if slot >= 2:
+            stall_output(index)
+
+    # a default set whose terms are rounded products, under random stalls
+    case.pause(lambda: case.configure(scale=12, thresholds=(-1000, 40, 1064)))
+    params = default_set(case.ring.config())
+    begin = max(bursts) + 1
+    case.stall(1, probability=64, short=8, long=64, index=begin)
+    for slot in range(4, 6):
+        index = case.block(saturating_block(case, params, params.thresholds, 2, slot))
+        directed.append((index, params, "default"))
+    end = index + BLOCK_WORDS + LATENCY + 8
+    case.stall(0, index=end)
+    random_stalls.append((begin, end))
+
+    # solved sets, so that offsets join the MSB and negated LSB terms
+    for slot in range(6, 8):
+        case.pause(lambda: case.configure(scale=32, thresholds=SPREAD_THRESHOLDS))
+        words, params = solved_saturating_block(case, SPREAD_THRESHOLDS, case.ring.scale, slot)
+        assert params.offsets[2] and params.offsets[4], params
+        index = case.block(words)
+        directed.append((index, params, "solved"))
+        if slot == 7:
+            stall_output(index)
+
+    def covered():
+        seen = set()
+        for index, params, group in directed:
+            block = model_block(case, index)
+            assert block.redemap_set.key() == params.key(), (block.number, block.redemap_set)
+            for word, (samples, _, _) in enumerate(block.words):
+                # A burst holds the word from its subtract stage to the output register.
+                # Random stalls count from its read address on.
+                output = index + word + LATENCY
+                held = any(output - 4 <= burst <= output for burst in bursts)
+                stalled = any(first <= output and output - 7 <= last for first, last in random_stalls)
+                context = "held" if held else "random" if stalled else "free"
+                for lane, sample in enumerate(samples):
+                    for kind in term_kinds(sample, params):
+                        seen.add((group, lane, kind, context))
+        untapped = [lane for lane in range(12) if lane not in tap_indices(case.taps)]
+        for kind in SATURATION_KINDS:
+            for lane in range(12):
+                for context in ("free", "held", "random"):
+                    assert ("default", lane, kind, context) in seen, (lane, kind, context)
+            for lane in untapped:
+                for context in ("free", "held"):
+                    assert ("solved", lane, kind, context) in seen, (lane, kind, context)
+
+    case.later(covered)
+    case.drain()
+    case.check_status()
+
+
 CASES = {
     "workload": case_workload,
     "stalls": case_stalls,
@@ -1172,6 +1327,7 @@
     "levels": case_levels,
     "window": case_window,
     "framing": case_framing,
+    "saturation": case_saturation,
 }
 
 
--- a/model/mnc_model.py
+++ b/model/mnc_model.py
@@ -157,6 +157,10 @@
 # Re-demap lane
 # ----------------------------------------------------------------------------
 
+# The decoder takes a sign and a 4-bit magnitude, which has no code for -16
+SOFT_LOW = -15
+SOFT_HIGH = 15
+
 
 def soft_term(scaled, threshold, index, params):
     difference = scaled - threshold
@@ -167,18 +171,22 @@
     return round_half_away(slope * difference, 256) + offset
 
 
-def redemap(sample, params):
+def soft_terms(sample, params):
     t1, t2, t3 = params.thresholds
     scaled = 16 * sample
-    msb = clamp(soft_term(scaled, t2, 1, params), -16, 15)
+    msb = soft_term(scaled, t2, 1, params)
     if scaled < t2:
         lsb = soft_term(scaled, t1, 0, params)
     else:
         lsb = -soft_term(scaled, t3, 2, params)
-    lsb = clamp(lsb, -16, 15)
     return msb, lsb
 
 
+def redemap(sample, params):
+    msb, lsb = soft_terms(sample, params)
+    return clamp(msb, SOFT_LOW, SOFT_HIGH), clamp(lsb, SOFT_LOW, SOFT_HIGH)
+
+
 def pack_soft(pairs):
     word = 0
     for index, (msb, lsb) in enumerate(pairs):
