diff --git a/model/README.rst b/model/README.rst
index 15479ed..4f010b9 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -64,9 +64,7 @@ transfer, beat and burst counts. Line 0 of ``NAME_len.hex`` counts the data
 lines of ``NAME_in.hex`` and leaves out the comment line.
 
 The model is checked with ``python3 model/check_model.py``. It exits non-zero
-on any failure and ends with a line ``N passed, M failed, K listed misses``.
-A listed miss is a check that fails as recorded, and a change to its outcome
-either way counts as a failure. It covers the
+on any failure and ends with a line ``N passed, M failed``. It covers the
 training sequences, the decisions, the metric spread bound, the GMSK
 survivors, and the integer arithmetic against float (taps, residuals,
 covariance, reciprocal square root, whitening matrix and whitened taps).
@@ -118,8 +116,8 @@ bursts                                  symbol errors  rate     95% interval
 ======================================= ============== ======== ================ =========
 noise-free, 4 profiles, 4 states        0 of 3,712     0                         0
 noise-free, 4 profiles, 8 states        0 of 3,712     0                         0
-ensemble 8PSK, 4 states                 127 of 2,784   0.0456   0.0385 - 0.0540  0.06
-ensemble 8PSK, 8 states                 127 of 2,784   0.0456   0.0385 - 0.0540  0.06
+ensemble 8PSK, 4 states                 126 of 2,784   0.0453   0.0381 - 0.0536  0.06
+ensemble 8PSK, 8 states                 126 of 2,784   0.0453   0.0381 - 0.0536  0.06
 ensemble 8PSK, matched filter, 8 states 235 of 2,784   0.0844   0.0746 - 0.0953
 ensemble GMSK, 4 and 8 states           0 of 2,784     0        0 - 0.0014       0.005
 workload case set, 4 and 8 states       17 of 696      0.0244                    0.03
@@ -135,55 +133,70 @@ drawn again with its seed.
 Three trellis-level cases are checked without the front of the block. With
 one whitened component of taps (128, 128, 128, 128, 0, 0), no noise, the
 right half starting m0, m4, m4, m4 and random data elsewhere, every data
-symbol is decided right at both state counts in four draws. This check
-failed on the last data symbol of the right half (symbol 144) while the right
-half's recursion started at symbol 147 from zero, because the filtered samples
-past the burst still carry the tail and the last data symbols; the recursion
-now starts at symbol 152 on whitened samples extended by the known tail.
-
-The extension cannot carry g_4 x(144) + g_5 x(143), and the trellis ends at
-step 147 although the filtered samples 148 and 149 still hold x(143) and
-x(144). Step 144 of the right half therefore adds three per-burst tables of
-those two symbols (the model's ``edge``). Sixty noise-free bursts through
-random six-tap whitened channels with a late power profile (0.09, 0.25, 0.49,
-1, 1, 1) and sixty with an equal profile give 0 bursts with a symbol error at
-4 states; without the step-144 tables they give 14 and 2.
-
-Larger draws still give errors at the right half's end. The continuation
-leaves out g_4 x(144) + g_5 x(143) in sample 148 and g_5 x(144) in sample 149,
-and the backward recursion spreads that error over the filtered samples 141 to
-149, in terms of x(143) and x(144). The step-144 tables restore rows 148 and
-149 only, and rows 141 to 143 reach the trellis before those symbols are
-decided. ``python3 model/check_model.py --edge-rate`` draws 1,000 bursts of
-each profile from seed 31 and decodes each at 4 and at 8 states, and then
-again with the true samples past the burst (data symbols included) in place
-of the continuation and without the step-144 tables:
-
-============== ======== ============================== ==============================
-profile        states   bursts with a symbol error     with the true samples past the
-                        (burst: symbols)               burst
-============== ======== ============================== ==============================
-late           4        3 (408: 143, 144; 541: 142,    0
-                        144; 637: 143)
-late           8        3, the same bursts and symbols 0
-equal          4        1 (541: 142)                   0
-equal          8        1, the same burst and symbol   0
-============== ======== ============================== ==============================
-
-The errors are the same at both state counts and vanish with the true samples,
-so they come from the prefilter's end handling and not from the 4-state
-search (review finding P11). The model check keeps one such burst as a listed
-miss: burst 7 of the late profile from seed 15, whose symbol 144 (sent 1) is
-decided 0 at both state counts, although the sent sequence leaves a squared
-error of 41 on the burst's 148 whitened samples against 37,598 for the
-decided one. The check fails when that burst decodes otherwise, and checks
-that it is decided right with the true samples past the burst. An earlier
-draw of this kind, with a metric of 20 for the sent sequence against 55,012,
-was seen before its seed was recorded and could not be drawn again. With a flat
+symbol is decided right at both state counts in four draws. With a flat
 channel of tap 255 and every data point midway between two neighbouring
 symbols, the margin field of the bit that differs between those symbols is
 at most 1 at both state counts.
 
+End of the right half
+~~~~~~~~~~~~~~~~~~~~~
+
+The observation ends at sample 147, while x(143) and x(144) still reach
+samples 148 and 149 through g_4 and g_5. The right half is therefore
+filtered with the factor of the truncated observation. The known tail is
+moved to the observation side: its response is taken off samples 145 to 147
+(``observed`` in ``prefilter``), the samples past the burst are zero, and
+the right half's tail steps add nothing to the metric. The autocorrelation
+matrix of the data symbols then differs from the stationary one only in the
+corner of x(143) and x(144), which loses the terms of samples 148 and 149:
+the squares of g_4 and g_5 on the diagonal of x(144), the square of g_5 on
+that of x(143), and conj(g_4) g_5 between them.
+
+The Cholesky factor of this matrix, taken from x(144) backwards, converges
+to the stationary factor only slowly, because the matrix is truncated where
+the factor starts. The last four rows (``END_ROWS``, rows 141 to 144) get
+their own factor from the first four columns of that Cholesky, each with its
+own root, taps and recursive coefficients. Rows 140 and earlier keep the
+stationary factor, so a small mismatch remains where the two meet. The
+number of rows was chosen on the noise-free six-tap draws below at 4 states:
+
+========= ======================== ======================== ==================
+end rows  late profile, seed 31    equal profile, seed 31   late, seed 32
+========= ======================== ======================== ==================
+0         211                      not run                  not run
+1         18                       not run                  not run
+2         4                        0                        9
+3         0                        1 (burst 775)            2
+4         0                        0                        0
+5         0                        0                        0
+6         0                        0                        0
+========= ======================== ======================== ==================
+
+The entries are bursts with a symbol error in 1,000. Four rows give no error
+on seeds 31, 32 and 33, 1,000 bursts of each profile each. Three rows are
+not enough, and the failures of two and three rows lie at symbols 140 to
+144, next to the junction.
+
+``check_model.py`` decodes the 1,000 bursts of each profile from seed 31 at
+4 states in every run (about 20 s), and ``check_model.py --edge-rate``
+decodes them at 4 and at 8 states (about 96 s). Each fails on any burst
+with a symbol error. The draw gives no error at either state count. The
+same draw gave 3 and 1 bursts with errors in release 3.0 (late 408, 541 and
+637, equal 541), where the recursion ran over a continuation of the burst
+that held only the tail and step 144 added tables for rows 148 and 149.
+
+The bursts of the design review are decided right at both state counts: P1,
+given by its whitened taps with training code 1, x(143) = 5, x(144) = 1 and
+its other data symbols drawn from seed 1, and P11, burst 7 of the late
+profile from seed 15. Release 3.0 decided P11's symbol 144 wrong.
+
+The check also compares the sent path's residual u(n) less the path's
+response on the right half's last 14 rows with that on rows 87 to 130, over
+the 60 draws of each profile from seed 21. The medians of the largest
+residual per burst are 44 and 45 on the late profile and 63 and 76 on the
+equal one. The check fails above a ratio of 1.5, and release 3.0 gives 238
+against 45 and 176 against 76.
+
 The number of Cholesky rows and the load were varied on the ensemble and the
 six-tap bursts: 6 or 12 rows with a load of 1/32 or 1/256 give 125 to 129
 8PSK symbol errors and no noise-free error (at the wider formats that the
@@ -201,8 +214,9 @@ the taps were narrowed from 16 to 11 bits, the filtered samples from 18 to 13
 and the recursive coefficients from 19 to 15, with the metric scale kept.
 
 The spectral factor deviates from the float Cholesky factor of the same
-loaded matrix by at most 27.1 LSB of its 22 fractional bits (limit 32), and
-the filtered samples from a float recursion with the model's coefficients by
-at most 1.36 LSB of their 13 bits (limit 8). The 4-state and 8-state trellises make the same
+loaded matrix by at most 27.1 LSB of its 22 fractional bits (limit 32), the
+end rows from the float Cholesky of the truncated matrix by at most 29.8 LSB
+(limit 32), and the filtered samples from a float recursion with the model's
+rows by at most 1.36 LSB of their 13 bits (limit 8). The 4-state and 8-state trellises make the same
 decisions on every burst above, so the reduction of the state count costs
 nothing on these channels.
diff --git a/model/check_model.py b/model/check_model.py
index 4d7dd0b..84b1a95 100644
--- a/model/check_model.py
+++ b/model/check_model.py
@@ -21,7 +21,6 @@ class Checks:
     def __init__(self):
         self.passed = 0
         self.failed = 0
-        self.missed = 0
 
     def expect(self, condition, label, detail=""):
         if condition:
@@ -31,15 +30,6 @@ class Checks:
             print(f"FAIL {label} {detail}".rstrip())
         return condition
 
-    def miss(self, outcome, listed, label):
-        # a listed miss must keep failing as listed, so a change to it is seen either way
-        if outcome == listed:
-            self.missed += 1
-            print(f"MISS (listed) {label}: {outcome}")
-        else:
-            self.failed += 1
-            print(f"FAIL listed miss {label}: {outcome}, listed as {listed}")
-
 
 def to_complex(pair):
     return complex(pair[0], pair[1])
@@ -200,12 +190,15 @@ LATE_BURSTS = 60
 LATE_LIMIT = 0
 TAP_PROFILES = {"late": np.array([0.09, 0.25, 0.49, 1, 1, 1]), "equal": np.ones(6)}
 
-# noise-free draws decided wrongly at the right half's end, at 4 and at 8 states alike, because the
-# continuation past the burst cannot carry g_4 x(144) + g_5 x(143) and g_5 x(144) (model/README.rst);
-# each entry is profile, seed, burst and the wrong symbols
-LISTED_MISSES = [("late", 15, 7, [144])]
+# bursts of the design review that release 3.0 decided wrongly at the right half's end: P11 is burst 7
+# of the late profile from seed 15, P1 is given by its whitened taps (training code 1, x(143) = 5 and
+# x(144) = 1) and its other data symbols are drawn from seed 1
+P11_BURST = ("late", 15, 7)
+P1_TAPS = [[21 - 41j, -10 + 34j, -6 - 30j, 20 + 145j, 94 - 126j, -48 + 250j],
+           [2 + 6j, -7 + 61j, 46 + 18j, -101 + 109j, 73 + 80j, 248 - 202j]]
 EDGE_RATE_SEED = 31
 EDGE_RATE_BURSTS = 1000
+END_RESIDUAL_LIMIT = 1.5
 
 
 def wilson(errors, count):
@@ -236,6 +229,23 @@ def check_direct_bounds(checks, label, result):
         checks.expect(set(result["decisions"].values()) <= {0, 4}, "gmsk decisions real", label)
 
 
+def end_matrix(result):
+    # the truncated loaded matrix from x(144) backwards, over the rows that the end rows need
+    size = equalizer.END_ROWS + 5
+    toeplitz = result["toeplitz"]
+    matrix = np.zeros((size, size), dtype=complex)
+    for i in range(size):
+        for j in range(max(0, i - 5), i + 1):
+            if (i, j) in result["corner"]:
+                value = result["corner"][(i, j)]
+                value = value if i == j else to_complex(value)
+            else:
+                value = toeplitz[0] if i == j else np.conj(to_complex(toeplitz[i - j]))
+            matrix[i, j] = value
+            matrix[j, i] = np.conj(value)
+    return matrix
+
+
 def check_prefilter(checks, label, result):
     # spectral factor against the float cholesky of the same loaded matrix
     T = np.zeros((equalizer.PREFILTER_ROWS, equalizer.PREFILTER_ROWS), dtype=complex)
@@ -243,7 +253,7 @@ def check_prefilter(checks, label, result):
         for j in range(max(0, i - 5), i + 1):
             T[i, j] = result["toeplitz"][0] if i == j else to_complex(result["toeplitz"][i - j])
             T[j, i] = np.conj(T[i, j])
-    if min(result["pp"]) < 256:
+    if min(result["pp"]) < 256 or min(result["end_pivots"]) < 256:
         return
     row = np.linalg.cholesky(T / 2 ** 22)[-1, ::-1] * 2 ** 22
     factor = np.array([to_complex(value) for value in result["f"]])
@@ -251,22 +261,38 @@ def check_prefilter(checks, label, result):
     checks.expect(deviation <= FACTOR_LIMIT, "spectral factor vs float", f"{label} {deviation:.1f}")
     check_prefilter.worst_factor = max(check_prefilter.worst_factor, deviation)
 
-    # recursive filter against float with the model's coefficients
-    coefficients = [np.conj(factor[k]) / factor[0].real for k in range(6)]
-    scale = result["yp"][-1]
+    # end rows against the float cholesky of the truncated matrix
+    columns = np.linalg.cholesky(end_matrix(result) / 2 ** 22) * 2 ** 22
+    rows = {}
+    for q, n in enumerate(result["end_rows"]):
+        rows[n] = np.array([to_complex(value) for value in result["end_f"][n]])
+        reference = np.array([columns[q, q]] + [np.conj(columns[q + k, q]) for k in range(1, 6)])
+        deviation = np.max(np.abs(rows[n] - reference))
+        checks.expect(deviation <= FACTOR_LIMIT, "end row vs float", f"{label} row {n} {deviation:.1f}")
+        check_prefilter.worst_end = max(check_prefilter.worst_end, deviation)
+
+    # recursive filter against float with the model's rows
+    def row_of(n):
+        return rows.get(n, factor)
+
+    def gain_of(n):
+        return result["end_y"][equalizer.LAST_DATA - n] if n in rows else result["yp"][-1]
+
     saturated = any(abs(part) >= 2 ** 12 - 1 for half in ("u_right", "u_left") for value in result[half].values()
                     for part in value)
     if saturated:
         return
     worst = 0.0
     reference = {}
-    for n in range(152, 86, -1):
-        reference[n] = to_complex(result["Yhat"][n]) * scale / 2 ** 19 - sum(
-            coefficients[k] * reference.get(n + k, 0) for k in range(1, 6))
+    for n in range(equalizer.LAST_DATA, 86, -1):
+        reference[n] = to_complex(result["Yhat"][n]) * gain_of(n) / 2 ** 19 - sum(
+            np.conj(row_of(n + k)[k]) / row_of(n)[0].real * reference[n + k]
+            for k in range(1, 6) if n + k <= equalizer.LAST_DATA)
         worst = max(worst, abs(reference[n] - to_complex(result["u_right"][n])))
+    coefficients = [np.conj(factor[k]) / factor[0].real for k in range(6)]
     reference = {}
     for n in range(-5, 61):
-        reference[n] = to_complex(result["Yhat"][n]) * scale / 2 ** 19 - sum(
+        reference[n] = to_complex(result["Yhat"][n]) * result["yp"][-1] / 2 ** 19 - sum(
             np.conj(coefficients[k]) * reference.get(n - k, 0) for k in range(1, 6))
         worst = max(worst, abs(reference[n] - to_complex(result["u_left"][n])))
     checks.expect(worst <= FILTER_LIMIT, "prefilter output vs float", f"{label} {worst:.1f}")
@@ -274,6 +300,7 @@ def check_prefilter(checks, label, result):
 
 
 check_prefilter.worst_factor = 0.0
+check_prefilter.worst_end = 0.0
 check_prefilter.worst_filter = 0.0
 
 
@@ -305,7 +332,8 @@ def check_equal_taps(checks):
             symbols[87:91] = [0, 4, 4, 4]
             g, z, s0, s, r = whitened_case([128, 128, 128, 128, 0, 0], symbols)
             filtered = equalizer.prefilter(g, z, s0, s, r)
-            result = equalizer.trellis_direct(filtered["phi"], filtered["u_right"], filtered["u_left"], 1, 0, states)
+            result = equalizer.trellis_direct(filtered["phi"], filtered["u_right"], filtered["u_left"], 1, 0, states,
+                                              filtered["end_phi"])
             traced = equalizer.traced_symbols_direct(result["t_words"], states, 1)
             errors = sum(1 for n in list(equalizer.DATA_LEFT) + list(equalizer.DATA_RIGHT)
                          if traced[n][0] != symbols[n])
@@ -329,7 +357,8 @@ def check_boundary_margins(checks):
         s = {l: (0, 0) for l in range(1, 6)}
         r = equalizer.bitlen(s0) - 9
         filtered = equalizer.prefilter(g, z, s0, s, r)
-        result = equalizer.trellis_direct(filtered["phi"], filtered["u_right"], filtered["u_left"], 1, 0, states)
+        result = equalizer.trellis_direct(filtered["phi"], filtered["u_right"], filtered["u_left"], 1, 0, states,
+                                          filtered["end_phi"])
         traced = equalizer.traced_symbols_direct(result["t_words"], states, 1)
         worst = 0
         for n in list(equalizer.DATA_LEFT)[1:-1] + list(equalizer.DATA_RIGHT)[1:-1]:
@@ -351,6 +380,10 @@ def late_case(rng, power):
     for n in list(equalizer.DATA_LEFT) + list(equalizer.DATA_RIGHT):
         symbols[n] = int(rng.integers(0, 8))
     symbols[61:87] = equalizer.training_states(code)
+    return noise_free_case(g, symbols, code)
+
+
+def noise_free_case(g, symbols, code):
     points = np.exp(1j * np.pi * np.arange(8) / 4)
     z = []
     for c in range(2):
@@ -366,26 +399,23 @@ def late_case(rng, power):
     return g, z, s0, s, r, symbols, code
 
 
-def past_burst(g, symbols):
-    # the whitened samples that a longer observation would hold past the burst, data symbols included
-    points = np.exp(1j * np.pi * np.arange(8) / 4)
-    beyond = []
-    for c in range(2):
-        row = {}
-        for m in range(148, 158):
-            value = sum(to_complex(g[c][k]) * points[symbols[m - k]] for k in range(6) if m - k <= 147)
-            row[m] = (int(round(value.real)), int(round(value.imag)))
-        beyond.append(row)
-    return beyond
+def p1_case():
+    rng = np.random.default_rng(1)
+    g = [[(int(tap.real), int(tap.imag)) for tap in row] for row in P1_TAPS]
+    symbols = [0] * 148
+    for n in list(equalizer.DATA_LEFT) + list(equalizer.DATA_RIGHT):
+        symbols[n] = int(rng.integers(0, 8))
+    symbols[143] = 5
+    symbols[144] = 1
+    symbols[61:87] = equalizer.training_states(1)
+    return noise_free_case(g, symbols, 1)
 
 
-def wrong_symbols(case, states, beyond=None):
-    # with the true samples past the burst the step-144 tables are left out, since rows 148 and 149
-    # then hold no missing terms
+def wrong_symbols(case, states):
     g, z, s0, s, r, symbols, code = case
-    filtered = equalizer.prefilter(g, z, s0, s, r, beyond)
-    edge = filtered["edge"] if beyond is None else None
-    result = equalizer.trellis_direct(filtered["phi"], filtered["u_right"], filtered["u_left"], 1, code, states, edge)
+    filtered = equalizer.prefilter(g, z, s0, s, r)
+    result = equalizer.trellis_direct(filtered["phi"], filtered["u_right"], filtered["u_left"], 1, code, states,
+                                      filtered["end_phi"])
     traced = equalizer.traced_symbols_direct(result["t_words"], states, 1)
     return sorted(n for n in list(equalizer.DATA_LEFT) + list(equalizer.DATA_RIGHT) if traced[n][0] != symbols[n])
 
@@ -397,36 +427,52 @@ def drawn_case(name, seed, index):
     return late_case(rng, TAP_PROFILES[name])
 
 
-def check_listed_misses(checks):
-    for name, seed, index, listed in LISTED_MISSES:
-        case = drawn_case(name, seed, index)
+def check_review_bursts(checks):
+    name, seed, index = P11_BURST
+    for label, case in ((f"P1, code 1", p1_case()), (f"P11, {name} profile, seed {seed}, burst {index}",
+                                                     drawn_case(name, seed, index))):
         for states in (4, 8):
-            label = f"six-tap {name} profile, seed {seed}, burst {index}, {states} states, wrong symbols"
-            checks.miss(wrong_symbols(case, states), listed, label)
-            truth = wrong_symbols(case, states, past_burst(case[0], case[5]))
-            checks.expect(truth == [], "listed miss with the true samples past the burst", f"{label} {truth}")
+            wrong = wrong_symbols(case, states)
+            print(f"review burst {label}, {states} states: wrong symbols {wrong or 'none'}")
+            checks.expect(wrong == [], "review burst decisions", f"{label} {states} states {wrong}")
 
 
-def edge_rate():
-    # noise-free rate of the right half's end error, and the same draws with the true samples past the burst
-    failures = 0
+def edge_rate(checks, states_list, bursts=EDGE_RATE_BURSTS):
+    # noise-free draws of both profiles, every data symbol of every burst decided right
     for name in TAP_PROFILES:
-        for states in (4, 8):
+        for states in states_list:
             rng = np.random.default_rng(EDGE_RATE_SEED)
             failing = []
-            failing_truth = []
-            for index in range(EDGE_RATE_BURSTS):
-                case = late_case(rng, TAP_PROFILES[name])
-                wrong = wrong_symbols(case, states)
+            for index in range(bursts):
+                wrong = wrong_symbols(late_case(rng, TAP_PROFILES[name]), states)
                 if wrong:
                     failing.append(f"{index}:{','.join(map(str, wrong))}")
-                if wrong_symbols(case, states, past_burst(case[0], case[5])):
-                    failing_truth.append(index)
-            print(f"six-tap {name} profile, {states} states, seed {EDGE_RATE_SEED}: {len(failing)} of "
-                  f"{EDGE_RATE_BURSTS} bursts with a symbol error ({' '.join(failing) or 'none'}), "
-                  f"{len(failing_truth)} with the true samples past the burst")
-            failures += len(failing_truth)
-    return 1 if failures else 0
+            print(f"six-tap {name} profile, {states} states, seed {EDGE_RATE_SEED}: {len(failing)} of {bursts} "
+                  f"bursts with a symbol error ({' '.join(failing) or 'none'})")
+            checks.expect(failing == [], "six-tap edge draw", f"{name} {states} states {len(failing)}")
+
+
+def check_end_residuals(checks):
+    # the sent path's residual on the right half's last 14 rows against the rows before them
+    points = np.exp(1j * np.pi * np.arange(8) / 4)
+    for name, power in TAP_PROFILES.items():
+        rng = np.random.default_rng(21)
+        middle = []
+        end = []
+        for index in range(LATE_BURSTS):
+            g, z, s0, s, r, symbols, code = late_case(rng, power)
+            filtered = equalizer.prefilter(g, z, s0, s, r)
+            residual = {}
+            for n in range(87, equalizer.LAST_DATA + 1):
+                taps = filtered["end_phi"].get(n, filtered["phi"])
+                path = sum(to_complex(taps[k]) * points[symbols[n - k]] for k in range(6))
+                residual[n] = abs(to_complex(filtered["u_right"][n]) - path)
+            middle.append(max(residual[n] for n in range(87, 131)))
+            end.append(max(residual[n] for n in range(131, equalizer.LAST_DATA + 1)))
+        ratio = np.median(end) / np.median(middle)
+        print(f"six-tap {name} profile, sent path's largest residual: rows 87 to 130 median {np.median(middle):.0f}, "
+              f"rows 131 to 144 median {np.median(end):.0f}, largest {max(end):.0f}")
+        checks.expect(ratio <= END_RESIDUAL_LIMIT, "end rows residual", f"{name} {ratio:.2f}")
 
 
 def check_late_taps(checks):
@@ -435,12 +481,7 @@ def check_late_taps(checks):
         rng = np.random.default_rng(21)
         failing = 0
         for index in range(LATE_BURSTS):
-            g, z, s0, s, r, symbols, code = late_case(rng, power)
-            filtered = equalizer.prefilter(g, z, s0, s, r)
-            result = equalizer.trellis_direct(filtered["phi"], filtered["u_right"], filtered["u_left"], 1, code, 4,
-                                              filtered["edge"])
-            traced = equalizer.traced_symbols_direct(result["t_words"], 4, 1)
-            failing += any(traced[n][0] != symbols[n] for n in list(equalizer.DATA_LEFT) + list(equalizer.DATA_RIGHT))
+            failing += bool(wrong_symbols(late_case(rng, power), 4))
         print(f"noise-free six-tap {name} profile, 4 states: {failing} of {LATE_BURSTS} bursts with a symbol error")
         checks.expect(failing <= LATE_LIMIT, "six-tap channels without noise", f"{name} {failing}")
 
@@ -504,16 +545,21 @@ def check_derivative(checks):
 
     check_equal_taps(checks)
     check_late_taps(checks)
-    check_listed_misses(checks)
+    check_review_bursts(checks)
+    check_end_residuals(checks)
+    edge_rate(checks, (4,))
     check_boundary_margins(checks)
     print(f"largest spectral factor deviation {check_prefilter.worst_factor:.1f} LSB, "
+          f"largest end row deviation {check_prefilter.worst_end:.1f} LSB, "
           f"largest prefilter output deviation {check_prefilter.worst_filter:.2f} LSB")
 
 
 def main():
-    if sys.argv[1:] == ["--edge-rate"]:
-        return edge_rate()
     checks = Checks()
+    if sys.argv[1:] == ["--edge-rate"]:
+        edge_rate(checks, (4, 8))
+        print(f"{checks.passed} passed, {checks.failed} failed")
+        return 1 if checks.failed else 0
     check_training(checks)
 
     sets = make_cases.build()
@@ -567,7 +613,7 @@ def main():
 
     check_derivative(checks)
 
-    print(f"{checks.passed} passed, {checks.failed} failed, {checks.missed} listed misses")
+    print(f"{checks.passed} passed, {checks.failed} failed")
     return 1 if checks.failed else 0
 
 
diff --git a/model/equalizer.py b/model/equalizer.py
index 5a1e3c6..7a74a07 100644
--- a/model/equalizer.py
+++ b/model/equalizer.py
@@ -451,15 +451,25 @@ def equalize_burst(samples, tag, load):
 # direct metric after the minimum-phase prefilter
 
 PREFILTER_ROWS = 6
+END_ROWS = 4
 LOAD_SHIFT = 5
 METRIC_SHIFT = 9
+LAST_DATA = 144
 
 
 def sat_low(x, floor):
     return floor if x < floor else x
 
 
-def prefilter(g, z, s0, s, r, beyond=None):
+def negate(a):
+    return (-a[0], -a[1])
+
+
+def csub(a, b):
+    return (a[0] - b[0], a[1] - b[1])
+
+
+def prefilter(g, z, s0, s, r):
     # normalized autocorrelation of the whitened channel, loaded by 1/32
     shat = {0: rnd(s0, r - 12)}
     for l in range(1, 6):
@@ -480,8 +490,7 @@ def prefilter(g, z, s0, s, r, beyond=None):
         for j in range(first, i):
             column = T[i - j]
             for k in range(first, j):
-                product = mul22(L[i][k], conj(L[j][k]))
-                column = (column[0] - product[0], column[1] - product[1])
+                column = csub(column, mul22(L[i][k], conj(L[j][k])))
             L[i][j] = (sat(rnd(column[0] * y[j], 16), 24), sat(rnd(column[1] * y[j], 16), 24))
         pivot = T[0] - sum(sq(L[i][k]) for k in range(first, i))
         p.append(pivot)
@@ -495,56 +504,100 @@ def prefilter(g, z, s0, s, r, beyond=None):
     beta = [None] + [cmap(sat, cmap(rnd, cmul(conj(f[k]), (y[last], 0)), 27), 15) for k in range(1, 6)]
     gain = y[last]
 
-    # beyond the burst the whitened samples hold only the known tail symbols (m = 0) through the taps;
-    # a check can pass the true samples past the burst instead (beyond[c][m])
-    def whitened(c, m):
-        if m < 0:
+    # the observation ends at sample 147, so the autocorrelation of x(143) and x(144) loses the terms
+    # of samples 148 and 149; the known tail is moved to the observation side
+    tail_power = [sum(part * part for c in range(2) for part in g[c][k]) for k in (4, 5)]
+    cross = csum(cmul(conj(g[c][4]), g[c][5]) for c in range(2))
+    corner = {
+        (0, 0): T[0] - rnd(tail_power[0] + tail_power[1], r - 12),
+        (1, 1): T[0] - rnd(tail_power[1], r - 12),
+        (1, 0): conj(csub(T[1], cmap(rnd, cross, r - 12))),
+    }
+
+    # cholesky of the truncated matrix taken from x(144) backwards, index q for x(144 - q); only the
+    # first END_ROWS columns are formed, rows 144 - q of the factor
+    def entry(i, j):
+        if (i, j) in corner:
+            return corner[(i, j)]
+        return T[0] if i == j else conj(T[i - j])
+
+    C = [dict() for i in range(END_ROWS + 5)]
+    end_pivots = []
+    end_d = []
+    end_y = []
+    for i in range(END_ROWS + 5):
+        first = max(0, i - 5)
+        for j in range(first, min(i, END_ROWS)):
+            column = entry(i, j)
+            for k in range(first, j):
+                column = csub(column, mul22(C[i][k], conj(C[j][k])))
+            C[i][j] = (sat(rnd(column[0] * end_y[j], 16), 24), sat(rnd(column[1] * end_y[j], 16), 24))
+        if i < END_ROWS:
+            pivot = entry(i, i) - sum(sq(C[i][k]) for k in range(first, i))
+            end_pivots.append(pivot)
+            end_d.append(sat_low(pivot, 256))
+            end_y.append(math.isqrt((1 << 54) // end_d[i]))
+
+    # taps and root of each end row, n = 144 - q
+    end_rows = [LAST_DATA - q for q in range(END_ROWS)]
+    end_f = {}
+    end_phi = {}
+    row_gain = {}
+    for q, n in enumerate(end_rows):
+        end_f[n] = [(rnd(end_d[q] * end_y[q], 16), 0)] + [conj(C[q + k][q]) for k in range(1, 6)]
+        end_phi[n] = [cmap(sat, cmap(rnd, value, 12), 11) for value in end_f[n]]
+        row_gain[n] = end_y[q]
+
+    def gain_of(n):
+        return row_gain.get(n, gain)
+
+    # recursive coefficients of each end row, scaled by the root of the sample that they filter
+    end_beta = {}
+    for n in end_rows:
+        end_beta[n] = [None] + [cmap(sat, cmap(rnd, cmul(conj(end_f[n][k]), (gain_of(n - k), 0)), 27), 15)
+                                for k in range(1, 6)]
+
+    def coefficient(n, k):
+        if n + k > LAST_DATA:
             return (0, 0)
-        if m <= 147:
-            return z[c][m]
-        if beyond is not None:
-            return beyond[c][m]
-        return csum(g[c][m - j] for j in range(145, 148) if 0 <= m - j <= 5)
+        if n + k in end_beta:
+            return end_beta[n + k][k]
+        return beta[k]
 
-    # matched filter over the burst and five symbols either side
+    # whitened samples with the tail's response taken off samples 145 to 147, and zero past the burst
+    def observed(c, m):
+        if m < 0 or m > 147:
+            return (0, 0)
+        if m < 145:
+            return z[c][m]
+        tail = csum(g[c][m - j] for j in range(145, m + 1))
+        return cmap(sat, csub(z[c][m], tail), 11)
 
+    # matched filter over the left half and five symbols before it, and over the right half's data
     Y = {}
     Yhat = {}
-    for n in range(-5, 153):
-        Y[n] = csum(cmul(conj(g[c][k]), whitened(c, n + k)) for k in range(6) for c in range(2))
+    for n in list(range(-5, 61)) + list(range(87, LAST_DATA + 1)):
+        Y[n] = csum(cmul(conj(g[c][k]), observed(c, n + k)) for k in range(6) for c in range(2))
         Yhat[n] = cmap(sat, cmap(rnd, Y[n], r - 3), 18)
 
-    def filtered(n, previous, coefficients):
-        total = cmul(Yhat[n], (gain, 0))
+    def filtered(n, previous, coefficients, row_gain):
+        total = cmul(Yhat[n], (row_gain, 0))
         for k in range(1, 6):
             product = cmul(coefficients[k], previous.get(k, (0, 0)))
             total = (total[0] - 256 * product[0], total[1] - 256 * product[1])
         return cmap(sat, cmap(rnd, total, 19), 13)
 
-    # right half backwards in time, left half forwards
+    # right half backwards in time from x(144), left half forwards
     u_right = {}
-    for n in range(152, 86, -1):
-        u_right[n] = filtered(n, {k: u_right.get(n + k, (0, 0)) for k in range(1, 6)}, beta)
+    for n in range(LAST_DATA, 86, -1):
+        coefficients = [None] + [coefficient(n, k) for k in range(1, 6)]
+        u_right[n] = filtered(n, {k: u_right.get(n + k, (0, 0)) for k in range(1, 6)}, coefficients, gain_of(n))
+    for n in range(LAST_DATA + 1, 148):
+        u_right[n] = (0, 0)
     beta_left = [None] + [conj(value) for value in beta[1:]]
     u_left = {}
     for n in range(-5, 61):
-        u_left[n] = filtered(n, {k: u_left.get(n - k, (0, 0)) for k in range(1, 6)}, beta_left)
-
-    # the continuation past the burst leaves out g_4 x(144) + g_5 x(143), so the right half's step 144
-    # takes back the cross term of that pair, scaled like the pair tables
-    cross = csum(cmul(conj(g[c][4]), g[c][5]) for c in range(2))
-    tail_pair = [-rnd(rotation(cross, a), r - 1) for a in range(4)]
-
-    # the trellis ends at 147, so the rows 148 and 149 of the filtered burst, which still hold x(143) and
-    # x(144), are added at step 144 as terms of those two symbols (the tails are m = 0)
-    first = cadd(u_right[148], cmap(lambda v: -v, csum(phi[1:4])))
-    second = cadd(u_right[149], cmap(lambda v: -v, csum(phi[2:5])))
-    newest = cadd(cmul(first, conj(phi[4])), cmul(second, conj(phi[5])))
-    edge = {
-        "newest": [-rnd(rotation(newest, a), METRIC_SHIFT) for a in range(4)],
-        "previous": [-rnd(rotation(cmul(first, conj(phi[5])), a), METRIC_SHIFT) for a in range(4)],
-        "pair": [tail_pair[a] + rnd(rotation(cmul(conj(phi[4]), phi[5]), a), METRIC_SHIFT) for a in range(4)],
-    }
+        u_left[n] = filtered(n, {k: u_left.get(n - k, (0, 0)) for k in range(1, 6)}, beta_left, gain)
 
     # filtered samples in trellis order beside the whitened samples
     def word(value):
@@ -566,13 +619,20 @@ def prefilter(g, z, s0, s, r, beyond=None):
         "f": f,
         "phi": phi,
         "beta": beta,
+        "corner": corner,
+        "end_rows": end_rows,
+        "end_L": C,
+        "end_pivots": end_pivots,
+        "end_d": end_d,
+        "end_y": end_y,
+        "end_f": end_f,
+        "end_phi": end_phi,
+        "end_beta": end_beta,
         "Y": Y,
         "Yhat": Yhat,
         "u_right": u_right,
         "u_left": u_left,
         "u_words": u_words,
-        "tail_pair": tail_pair,
-        "edge": edge,
     }
 
 
@@ -593,28 +653,20 @@ def residual_tables(taps):
     return [[rotated(tap, m) for m in range(8)] for tap in taps]
 
 
-def direct_metric(u, tables, symbols, edge=None):
+def direct_metric(u, tables, symbols):
     residual = u
     for k in range(6):
         point = tables[k][symbols[k] % 8]
         residual = (residual[0] - point[0], residual[1] - point[1])
     total = rnd(residual[0] ** 2 + residual[1] ** 2, METRIC_SHIFT)
-    if edge is not None:
-        total += edge_term(edge, symbols)
-    return min(4095, max(0, total))
-
-
-def edge_term(edge, symbols):
-    total = coordinate(edge["newest"], symbols[0]) + coordinate(edge["previous"], symbols[1])
-    total += coordinate(edge["pair"], symbols[0] - symbols[1])
-    return sat(total, 11)
+    return min(4095, total)
 
 
 def margin_field(margin):
     return min(margin // 32, 15)
 
 
-def trellis_direct(phi, u_right, u_left, modulation, code=0, states=4, edge=None):
+def trellis_direct(phi, u_right, u_left, modulation, code=0, states=4, end_phi=None):
     training = training_states(code)
     gmsk = modulation == 0
     count = states
@@ -659,6 +711,9 @@ def trellis_direct(phi, u_right, u_left, modulation, code=0, states=4, edge=None
             history = [training[4], training[3], training[2], training[1], training[0]]
             positions = [60 - i for i in range(STEPS)]
         tables = residual_tables(taps)
+        end_tables = {}
+        if h == 0 and end_phi is not None:
+            end_tables = {n: residual_tables(end_phi[n]) for n in end_phi}
 
         # survivors hold exact symbols, newest last; the parallel field of the newest symbol rides along
         last = history[-1]
@@ -698,8 +753,11 @@ def trellis_direct(phi, u_right, u_left, modulation, code=0, states=4, edge=None
                         choice_row.append(symbol_of(state, 0))
                         parallel_row.append(15)
                         continue
-                    extra = edge if h == 0 and n == 144 else None
-                    values = [direct_metric(u[n], tables, [m] + past[:5], extra) for m in options]
+                    # the right half's tail lies on the observation side, so its steps add nothing
+                    if h == 0 and tail:
+                        values = [0 for m in options]
+                    else:
+                        values = [direct_metric(u[n], end_tables.get(n, tables), [m] + past[:5]) for m in options]
                     best = 0
                     if len(values) == 2 and values[1] < values[0]:
                         best = 1
@@ -810,7 +868,7 @@ def equalize_burst_direct(samples, tag, load, states=4):
     whitened = whiten(factored["G"], estimated["H"], samples)
     filtered = prefilter(whitened["g"], whitened["z"], whitened["s0"], whitened["s"], whitened["r"])
     trellised = trellis_direct(filtered["phi"], filtered["u_right"], filtered["u_left"], modulation,
-                               code_of(tag), states, filtered["edge"])
+                               code_of(tag), states, filtered["end_phi"])
     symbols = traced_symbols_direct(trellised["t_words"], states, modulation)
     beats = []
     for n in list(DATA_LEFT) + list(DATA_RIGHT):
diff --git a/model/make_cases.py b/model/make_cases.py
index 0b0b64a..597c415 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -124,7 +124,7 @@ def evaluated_branches(samples, tag, load, states):
     branches = []
     metric = equalizer.direct_metric
 
-    def recording(u, tables, symbols, edge=None):
+    def recording(u, tables, symbols):
         frame = sys._getframe(1)
         while frame.f_code is not equalizer.trellis_direct.__code__:
             frame = frame.f_back
@@ -133,9 +133,8 @@ def evaluated_branches(samples, tag, load, states):
             point = tables[k][symbols[k] % 8]
             residual = (residual[0] - point[0], residual[1] - point[1])
         square = equalizer.rnd(residual[0] ** 2 + residual[1] ** 2, equalizer.METRIC_SHIFT)
-        branches.append({"tail": frame.f_locals["tail"], "edge": edge is not None, "residual": residual,
-                         "square": square})
-        return metric(u, tables, symbols, edge)
+        branches.append({"tail": frame.f_locals["tail"], "residual": residual, "square": square})
+        return metric(u, tables, symbols)
 
     equalizer.direct_metric = recording
     try:
@@ -145,13 +144,13 @@ def evaluated_branches(samples, tag, load, states):
     return result, branches
 
 
-# Branches outside the forced tail steps and the step that adds the edge terms. A residual part of
+# Branches outside the forced tail steps. A residual part of
 # 1,620 or more clamps the metric on its own, while parts from 1,024 up to that need their exact
 # square wherever the metric stays below 4095.
 def clamp_census(branches):
     census = {"high": 0, "zero": 0, "detected": 0, "exact": 0, "wide": 0}
     for branch in branches:
-        if branch["tail"] or branch["edge"]:
+        if branch["tail"]:
             continue
         part = max(abs(value) for value in branch["residual"])
         census["high"] += branch["square"] > 4095
@@ -199,8 +198,8 @@ def saturating_burst(rng, code, tag, states):
             return symbols, samples, census
 
 
-# soft values of a burst decided with the step-144 terms left out
-def beats_without_edge(result, tag, states):
+# soft values of a burst decided with the stationary taps on the end rows too
+def beats_without_end_rows(result, tag, states):
     modulation = equalizer.modulation_of(tag)
     trellised = equalizer.trellis_direct(result["phi"], result["u_right"], result["u_left"], modulation,
                                          equalizer.code_of(tag), states)
@@ -228,8 +227,8 @@ def assert_directed(cases):
 
 # Without noise and with LOAD at 0 the whitener follows the covariance of the quantization error
 # alone, which gives the whitened channel a sixth tap. Over channels whose power lies in their last
-# taps, the first draw that the step-144 terms decide is kept: every data symbol right with them, and
-# a sign of the check words wrong without them.
+# taps, the first draw that the end rows decide is kept: every data symbol right with them, and a sign
+# of the check words wrong with the stationary taps in their place.
 def late_burst(rng, code, tag, states):
     for _ in range(1000):
         taps = (rng.normal(size=(2, 5)) + 1j * rng.normal(size=(2, 5))) * np.sqrt(LATE_PROFILE / 2)
@@ -240,90 +239,61 @@ def late_burst(rng, code, tag, states):
         if sum(power[4:]) <= sum(power[:4]) or errors(symbols, result) > 0:
             continue
         words = [check_word(hard_bits(symbols[n], 1), 7, 0) for n in DATA]
-        if directed_failures(beats_without_edge(result, tag, states), words) > 0:
+        if directed_failures(beats_without_end_rows(result, tag, states), words) > 0:
             return symbols, samples, words
-    raise RuntimeError("no draw is decided by the step-144 terms")
-
-
-# the step-144 tables rebuilt from the three values behind them, one of which may be altered first
-def edge_tables(result, alter=None, operand=None):
-    phi = result["phi"]
-    first = equalizer.cadd(result["u_right"][148], equalizer.cmap(lambda v: -v, equalizer.csum(phi[1:4])))
-    second = equalizer.cadd(result["u_right"][149], equalizer.cmap(lambda v: -v, equalizer.csum(phi[2:5])))
-    if operand is not None:
-        first, second = operand(first), operand(second)
-    values = {
-        "newest": equalizer.cadd(equalizer.cmul(first, equalizer.conj(phi[4])),
-                                 equalizer.cmul(second, equalizer.conj(phi[5]))),
-        "previous": equalizer.cmul(first, equalizer.conj(phi[5])),
-        "pair": equalizer.cmul(equalizer.conj(phi[4]), phi[5]),
-    }
-    if alter is not None:
-        alter(values)
-    shift = equalizer.METRIC_SHIFT
-    return {
-        "newest": [-equalizer.rnd(equalizer.rotation(values["newest"], a), shift) for a in range(4)],
-        "previous": [-equalizer.rnd(equalizer.rotation(values["previous"], a), shift) for a in range(4)],
-        "pair": [result["tail_pair"][a] + equalizer.rnd(equalizer.rotation(values["pair"], a), shift)
-                 for a in range(4)],
-    }
-
-
-def beats_with_edge(result, tag, edge, states):
+    raise RuntimeError("no draw is decided by the end rows")
+
+
+def beats_with_end_taps(result, tag, end_phi, states):
     modulation = equalizer.modulation_of(tag)
     trellised = equalizer.trellis_direct(result["phi"], result["u_right"], result["u_left"], modulation,
-                                         equalizer.code_of(tag), states, edge)
+                                         equalizer.code_of(tag), states, end_phi)
     traced = equalizer.traced_symbols_direct(trellised["t_words"], states, modulation)
     return [equalizer.soft_value(traced[n][0], traced[n][1], modulation) for n in DATA]
 
 
-def part_left_out(name, part):
-    def alter(values):
-        value = list(values[name])
-        value[part] = 0
-        values[name] = tuple(value)
-    return alter
+def row_replaced(result, n):
+    end_phi = dict(result["end_phi"])
+    end_phi[n] = result["phi"]
+    return end_phi
+
+
+def null_channel(rng):
+    zeros = np.exp(2j * np.pi * rng.uniform(size=NULL_COUNT))
+    taps = np.poly(zeros)
+    return np.vstack([taps, taps * np.exp(2j * np.pi * rng.uniform())]) / np.sqrt(np.sum(np.abs(taps) ** 2))
 
 
-# Both antennas see the same four spectral nulls, so the loaded factor departs from the channel and the
-# rows past the burst give the newest symbol's step-144 value some size. The first draw whose soft
-# values change when either part of that value is left out is kept.
-def newest_edge_burst(rng, code, tag, states):
+# Both antennas see the same four spectral nulls, so the factor converges slowly from the burst's end.
+# The first draw whose soft values change when either the first or the last end row takes the
+# stationary taps is kept.
+def end_row_burst(rng, code, tag, states):
+    rows = [equalizer.LAST_DATA, equalizer.LAST_DATA - equalizer.END_ROWS + 1]
     for _ in range(500):
-        zeros = np.exp(2j * np.pi * rng.uniform(size=NULL_COUNT))
-        taps = np.poly(zeros)
-        taps = np.vstack([taps, taps * np.exp(2j * np.pi * rng.uniform())]) / np.sqrt(np.sum(np.abs(taps) ** 2))
-        symbols, samples = channel.make_burst(rng, code, 1, taps, amplitude=500, snr_db=25)
+        symbols, samples = channel.make_burst(rng, code, 1, null_channel(rng), amplitude=500, snr_db=25)
         result = equalizer.equalize_burst_direct(samples, tag, DEFAULT_LOAD, states)
-        assert edge_tables(result) == result["edge"]
         base = [beat["soft"] for beat in result["beats"]]
-        if all(beats_with_edge(result, tag, edge_tables(result, part_left_out("newest", part)), states) != base
-               for part in range(2)):
+        if all(beats_with_end_taps(result, tag, row_replaced(result, n), states) != base for n in rows):
             return symbols, samples
-    raise RuntimeError("no draw depends on both parts of the newest step-144 value")
+    raise RuntimeError("no draw depends on both the first and the last end row")
 
 
-def imaginary_bit_cleared(value):
-    return (value[0], value[1] & ~1)
+def end_taps_bit_cleared(result):
+    return {n: [(tap[0], tap[1] & ~1) for tap in taps] for n, taps in result["end_phi"].items()}
 
 
-# Over the channels of newest_edge_burst, the first draw without symbol errors whose soft values change
-# when the imaginary parts of e_148 and e_149 lose their lowest bit is kept. The bit can be dropped
-# before or after phi_2 + phi_3 is taken off, so a draw is kept only where that sum's imaginary part is
-# even and both give the same value.
-def edge_bit_burst(rng, code, tag, states):
+# Over the channels of end_row_burst, the first draw without symbol errors whose soft values change
+# when the imaginary parts of the end rows' taps lose their lowest bit is kept.
+def end_bit_burst(rng, code, tag, states):
     for _ in range(2000):
-        zeros = np.exp(2j * np.pi * rng.uniform(size=NULL_COUNT))
-        taps = np.poly(zeros)
-        taps = np.vstack([taps, taps * np.exp(2j * np.pi * rng.uniform())]) / np.sqrt(np.sum(np.abs(taps) ** 2))
-        symbols, samples = channel.make_burst(rng, code, 1, taps, amplitude=500, snr_db=30)
+        symbols, samples = channel.make_burst(rng, code, 1, null_channel(rng), amplitude=500, snr_db=30)
         result = equalizer.equalize_burst_direct(samples, tag, DEFAULT_LOAD, states)
-        if equalizer.csum(result["phi"][2:4])[1] % 2 or errors(symbols, result) > 0:
+        if errors(symbols, result) > 0:
             continue
         base = [beat["soft"] for beat in result["beats"]]
-        if beats_with_edge(result, tag, edge_tables(result, operand=imaginary_bit_cleared), states) != base:
+        if beats_with_end_taps(result, tag, end_taps_bit_cleared(result), states) != base:
             return symbols, samples
-    raise RuntimeError("no draw depends on the lowest bit of e_148 and e_149")
+    raise RuntimeError("no draw depends on the lowest bit of the end rows' taps")
 
 
 def workload(rng):
@@ -556,7 +526,7 @@ def edges(rng):
     for index in range(2):
         code = 3 + 2 * index
         tag = make_tag(17, index, code, 1)
-        symbols, samples = newest_edge_burst(rng, code, tag, STATES)
+        symbols, samples = end_row_burst(rng, code, tag, STATES)
         cases.add(samples, tag, symbols=symbols)
     return cases
 
@@ -565,11 +535,10 @@ def edge_bits(rng):
     cases = CaseSet("edge_bits")
     for index, code in enumerate([0, 2, 6]):
         tag = make_tag(9, index, code, 1)
-        symbols, samples = edge_bit_burst(rng, code, tag, STATES)
+        symbols, samples = end_bit_burst(rng, code, tag, STATES)
         result = cases.add(samples, tag, symbols=symbols)
         base = [beat["soft"] for beat in result["beats"]]
-        assert equalizer.csum(result["phi"][2:4])[1] % 2 == 0
-        assert beats_with_edge(result, tag, edge_tables(result, operand=imaginary_bit_cleared), STATES) != base
+        assert beats_with_end_taps(result, tag, end_taps_bit_cleared(result), STATES) != base
     return cases
 
 
