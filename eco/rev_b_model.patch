diff --git a/model/acq_model.py b/model/acq_model.py
index 667a836..261c80e 100644
--- a/model/acq_model.py
+++ b/model/acq_model.py
@@ -276,11 +276,18 @@ def power(real, imag):
 
 
 def accumulate(block_powers):
-    """Add the powers of successive blocks (first axis) with saturation."""
+    """Add the powers of successive blocks (first axis) with saturation.
+
+    Returns the grid and, for each point, whether a sum passed 2^32 - 1,
+    which is the carry out of the grid adder.
+    """
     grid = np.zeros(block_powers.shape[1:], dtype=np.int64)
+    clipped = np.zeros(block_powers.shape[1:], dtype=bool)
     for block_power in block_powers:
-        grid = np.minimum(grid + block_power, GRID_MAX)
-    return grid
+        total = grid + block_power
+        clipped |= total > GRID_MAX
+        grid = np.minimum(total, GRID_MAX)
+    return grid, clipped
 
 
 # ----------------------------------------------------------------------------
@@ -318,10 +325,11 @@ def monitor_statistics(spectrum, threshold):
 # Engine
 # ----------------------------------------------------------------------------
 class SearchResult:
-    def __init__(self, words, grid, bins):
+    def __init__(self, words, grid, bins, clipped):
         self.words = words
         self.grid = grid
         self.bins = bins
+        self.clipped = clipped
 
     @property
     def delay(self):
@@ -339,6 +347,10 @@ class SearchResult:
     def zero_flag(self):
         return (self.words[4] >> 16) & 1
 
+    @property
+    def clip_flag(self):
+        return (self.words[4] >> 17) & 1
+
 
 class MonitorResult:
     def __init__(self, words, grid, flagged):
@@ -392,9 +404,11 @@ class AcqEngine:
         best = None
         bins = []
         grid = None
+        clipped = np.zeros((bin_count, POINTS), dtype=bool)
         for j in range(bin_count):
             frequency_word = (first_word + j * step_word) & WORD_MASK
-            grid = self.correlate_bin(in_phase, quadrature, frequency_word, block_count)
+            grid, clipped[j] = self.correlate_bin(in_phase, quadrature, frequency_word,
+                                                  block_count)
             delay, peak, runner_up, ratio, zero = find_peak(grid, self.exclusion)
             entry = (j, delay, peak, runner_up, ratio, zero, frequency_word)
             bins.append(entry)
@@ -407,11 +421,11 @@ class AcqEngine:
             j,
             peak,
             runner_up,
-            ratio | (zero << 16),
+            ratio | (zero << 16) | (int(clipped.any()) << 17),
             start_count & WORD_MASK,
             frequency_word,
         ]
-        return SearchResult(words, grid, bins)
+        return SearchResult(words, grid, bins, clipped)
 
     def monitor(self, capture, block_count):
         if not 1 <= block_count <= 4:
@@ -422,7 +436,7 @@ class AcqEngine:
         shape = (block_count, POINTS)
         spectrum = forward_fft(wiped_real.reshape(shape), wiped_imag.reshape(shape),
                                self.twiddles)
-        by_memory = accumulate(power(spectrum[0], spectrum[1]))
+        by_memory, _ = accumulate(power(spectrum[0], spectrum[1]))
         grid = np.empty(POINTS, dtype=np.int64)
         grid[bitrev11(np.arange(POINTS))] = by_memory
 
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 5e39d1a..61a3f17 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -248,6 +248,94 @@ def virus_case(root):
                 capture, code, first, step, 2, 1)
 
 
+# ----------------------------------------------------------------------------
+# Clipped grid sums
+# ----------------------------------------------------------------------------
+# With IFFT_SCALE at 0 no inverse stage halves, and a strong signal gives a
+# peak power above a third of 2^32 in every block, so its grid sum passes
+# 2^32 - 1 from the third block on.
+UNSCALED = (acq_model.RESET_EXCLUSION, 0x000, acq_model.RESET_THRESHOLD)
+
+
+def clipped_delays(result):
+    return [int(d) for d in np.nonzero(result.clipped.any(axis=0))[0]]
+
+
+def clipped_bins(result):
+    return [int(j) for j in np.nonzero(result.clipped.any(axis=1))[0]]
+
+
+def expect_clips(first, last, bins=None):
+    def check(result):
+        delays = clipped_delays(result)
+        if result.clip_flag != 1:
+            raise AssertionError("clip flag not set")
+        if not delays or delays[0] < first or delays[-1] > last:
+            raise AssertionError("clips outside delays %d to %d" % (first, last))
+        if bins is not None and clipped_bins(result) != bins:
+            raise AssertionError("clips in the wrong bins")
+    return check
+
+
+def expect_no_clip(result):
+    if result.clip_flag != 0 or result.clipped.any():
+        raise AssertionError("grid clipped")
+
+
+def clip_start_case(root):
+    replica = codes.replica("gps", 7)
+    code, _ = acq_model.code_payload(replica)
+    capture = signals.capture(111, replica, delay=1, doppler=0.0, cn0_dbhz=60.0)
+    return search_case(root, "clip_start",
+                "GPS L1 C/A PRN 7 at delay 1 and 0 Hz, C/N0 60 dB-Hz, one bin at 0 Hz "
+                "with 3 blocks and IFFT_SCALE 0. The peak sum is clipped in the third "
+                "block, and no delay outside 0 to 3 clips, so the clip flag is set by "
+                "grid row 0 alone.",
+                capture, code, 0, 0, 1, 3, registers=UNSCALED, check=expect_clips(0, 3))
+
+
+def clip_clear_case(root):
+    replica = codes.replica("gps", 7)
+    code, _ = acq_model.code_payload(replica)
+    capture = signals.capture(112, replica, delay=1, doppler=0.0, cn0_dbhz=70.0)
+    return search_case(root, "clip_clear",
+                "GPS L1 C/A PRN 7 at delay 1 and 0 Hz, C/N0 70 dB-Hz, one bin at 0 Hz "
+                "with 2 blocks and IFFT_SCALE 0. The peak sum is 0xFFFC0004, 262,139 "
+                "below 2^32 - 1, and nothing clips, so the clip flag is 0. Run after "
+                "clip_start, it shows the flag cleared at the start of a search.",
+                capture, code, 0, 0, 1, 2, registers=UNSCALED, check=expect_no_clip)
+
+
+def clip_end_case(root):
+    replica = codes.replica("gps", 7)
+    code, _ = acq_model.code_payload(replica)
+    capture = signals.capture(113, replica, delay=2046, doppler=0.0, cn0_dbhz=60.0)
+    return search_case(root, "clip_end",
+                "GPS L1 C/A PRN 7 at delay 2,046 and 0 Hz, C/N0 60 dB-Hz, one bin at "
+                "0 Hz with 3 blocks and IFFT_SCALE 0. The peak sum is clipped in the "
+                "third block, and no delay outside 2,044 to 2,047 clips, so the clip "
+                "flag is set by grid row 511 alone.",
+                capture, code, 0, 0, 1, 3, registers=UNSCALED,
+                check=expect_clips(2044, 2047))
+
+
+def clip_peak_case(root):
+    replica = codes.replica("gps", 7)
+    code, _ = acq_model.code_payload(replica)
+    first = signals.frequency_word(1500.0)
+    step = signals.frequency_word(1000.0)
+    doppler = signals.word_hertz(first)
+    capture = signals.capture(114, replica, delay=1000, doppler=doppler, cn0_dbhz=70.0)
+    return search_case(root, "clip_peak",
+                "GPS L1 C/A PRN 7 at delay 1,000 and 1,500 Hz, C/N0 70 dB-Hz, searched "
+                "over 2 bins from 1,500 Hz in steps of 1,000 Hz with 4 blocks and "
+                "IFFT_SCALE 0. In bin 0 the peak and both its neighbours are clipped, "
+                "so P1 is 2^32 - 1 at delay 999. Bin 1 clips nowhere, and its grid is "
+                "the one left after the run, yet the clip flag is set.",
+                capture, code, first, step, 2, 4, registers=UNSCALED,
+                check=expect_clips(999, 1001, bins=[0]))
+
+
 # ----------------------------------------------------------------------------
 # Monitor
 # ----------------------------------------------------------------------------
@@ -272,6 +360,29 @@ def monitor_case(root):
     return result
 
 
+def monitor_bound_case(root):
+    capture = acq_model.encode_samples(np.full(acq_model.CAPTURE_LENGTH, 3),
+                                       np.full(acq_model.CAPTURE_LENGTH, 3))
+    twiddle = acq_model.twiddle_payload()
+    registers = (acq_model.RESET_EXCLUSION, acq_model.RESET_IFFT_SCALE,
+                 acq_model.RESET_THRESHOLD)
+    engine = acq_model.AcqEngine(twiddle, None, *registers)
+    result = engine.monitor(capture, 4)
+    bound = 4 * 2 * (3 * acq_model.WIPE_AMPLITUDE) ** 2
+    if int(result.grid[0]) != bound or int(result.grid.max()) != bound:
+        raise AssertionError("bin 0 is not at the monitor bound")
+
+    code = acq_model.code_payload(codes.replica("gps", 7))[0]
+    write_case(root, "monitor_bound",
+               "Every sample at +3 + j3, monitored over 4 blocks with the reset "
+               "THRESHOLD of 8.0. Bin 0 holds 4 x 2 x 12,285^2 = 1,207,369,800, the "
+               "largest sum that a monitor run can form, and no other bin holds power. "
+               "The code spectrum file holds GPS PRN 7 and is not used by the run.",
+               capture, twiddle, code, registers, acq_model.OPCODE_MONITOR,
+               (4,), result.words, result.grid)
+    return result
+
+
 CASES = {
     "gps":     gps_case,
     "beidou":  beidou_case,
@@ -281,6 +392,12 @@ CASES = {
     "wrap":    wrap_case,
     "zero":    zero_case,
     "virus":   virus_case,
+
+    "clip_start":    clip_start_case,
+    "clip_clear":    clip_clear_case,
+    "clip_end":      clip_end_case,
+    "clip_peak":     clip_peak_case,
+    "monitor_bound": monitor_bound_case,
 }
 
 
@@ -297,8 +414,12 @@ def main():
     for name in names:
         if name not in CASES:
             sys.exit("unknown case " + name)
-        CASES[name](root)
+        result = CASES[name](root)
         print("wrote", os.path.join("tests", "cases", name))
+        if isinstance(result, acq_model.SearchResult) and result.clip_flag:
+            print("  clipped in bins %s at delays %s" % (
+                " ".join(str(j) for j in clipped_bins(result)),
+                " ".join(str(d) for d in clipped_delays(result))))
 
 
 if __name__ == "__main__":
diff --git a/model/selftest.py b/model/selftest.py
index 84c40cb..e7c02ba 100644
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -234,6 +234,19 @@ def test_headroom():
            "peak |y| %.0f of 32,767 with IFFT_SCALE 0x554" % amplitude)
 
 
+# ----------------------------------------------------------------------------
+# Clip flag
+# ----------------------------------------------------------------------------
+def test_clipping():
+    # a sum of exactly 2^32 - 1 fits, one more carries out of the adder
+    half = 1 << 31
+    block_powers = np.array([[half, half, 5], [half - 1, half, 7]], dtype=np.int64)
+    grid, clipped = acq_model.accumulate(block_powers)
+    record("grid clip edge", list(clipped) == [False, True, False]
+           and list(grid) == [acq_model.GRID_MAX, acq_model.GRID_MAX, 12],
+           "2^32 - 1 kept, 2^32 clipped to 0x%08X" % int(grid[1]))
+
+
 # ----------------------------------------------------------------------------
 # Case files
 # ----------------------------------------------------------------------------
@@ -269,6 +282,7 @@ def main():
     test_octants()
     test_exclusion()
     test_headroom()
+    test_clipping()
     test_cases()
     elapsed = time.perf_counter() - started
 
