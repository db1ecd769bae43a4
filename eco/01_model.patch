diff --git a/model/README.rst b/model/README.rst
index 968dba3..04017ee 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -146,6 +146,7 @@ The figures are in section 2.5 of the test case document.
 * For a restricted root with d_u of 3 or less, each bin subtracts only its
   nearest component, and the residue can grow back to nearly the first
   peak (0.92 of it for u = 1).
-* For an unrestricted root, SumWinD is the peak bin alone while the window
-  sum holds the whole user, so a user at half a bin of delay with a small
-  N_CS fails step D at K_D = 13.
+* For an unrestricted root, SumWinD holds the peak bin and its larger
+  neighbour only, while the window sum holds the whole user, so a user
+  whose energy spreads over more bins can fail step D at a low K_D with a
+  small N_CS.
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 5362940..a7de43a 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -209,6 +209,48 @@ def cases():
                       config, Occasion([a, b], snr_db=-5.0, seed=34),
                       [Expected(0, a, 55, 48, check_gain=False, restricted=True), Expected(1, b, 13, 0)]))
 
+    # K_D lies between the largest K_D that passes step D of iteration 0
+    # with the constant denominators of release 1.0 and the one that
+    # passes with the exact count, so the two give different records.
+    # u = 802 (d_u 68) loses one bin of each of preambles 0 to 2 to a
+    # window of another preamble, and still holds 218 bins in each.
+    a = user_at(802, 1, 59, True, delay=6.4)
+    table.append(Case("noise_count_restricted", "u = 802, N_CS 59, user on C_1 = 195, step D passes on the exact count",
+                      single_root(802, 59, True, 0x33, base=12, thresholds=dict(THRESHOLDS, k_d=1918)),
+                      Occasion([a], snr_db=-5.0, seed=51),
+                      [Expected(0, a, 59, 12, restricted=True)]))
+
+    # The peak is bin 866, the first of window 5, and its larger neighbour
+    # 865 lies in window 6, so SumThree never held that neighbour's power.
+    a = user_at(200, 5, 26, delay=0.45)
+    table.append(Case("noise_count_unrestricted", "u = 200, N_CS 26, user at the start of window 5, step D fails "
+                      "on the exact count",
+                      single_root(200, 26, False, 0x34, base=0, thresholds=dict(THRESHOLDS, k_d=2460)),
+                      Occasion([a], snr_db=-5.0, seed=61),
+                      []))
+
+    # The user sits on bin 866, the first of window 5, and seed 1992 gives
+    # Pm = Pp = 5,080 there. The tie takes q = 867 inside the window, and
+    # K_D passes step D only with that choice. 5,080 has bit 9 set, so a
+    # compare that loses that bit takes q = 865 instead.
+    a = user_at(200, 5, 26, delay=43 * 839 / 65536)
+    table.append(Case("noise_count_tie", "u = 200, N_CS 26, Pm = Pp at the first bin of window 5, step D passes "
+                      "only with q = p + 1",
+                      single_root(200, 26, False, 0x35, base=8, thresholds=dict(THRESHOLDS, k_d=1440)),
+                      Occasion([a], snr_db=-5.0, seed=1992),
+                      [Expected(0, a, 26, 8)]))
+
+    # u = 93 (d_u 415) with N_CS 8 has five shared bins, the most of any
+    # root, so every sweep fills all five loser records. K_D sits at the
+    # step D threshold of the noise peaks of iterations 1, 4 and 7, where
+    # Bins(v) and M depend on the records and on the peak's offset.
+    a = user_at(93, 19, 8, True, delay=5.5, doppler=300.0)
+    table.append(Case("noise_count_five_losers", "u = 93, N_CS 8, five loser records, step D at the noise "
+                      "peaks' threshold",
+                      single_root(93, 8, True, 0x36, base=40, thresholds=dict(THRESHOLDS, k_d=85)),
+                      Occasion([a], snr_db=-5.0, seed=19),
+                      [Expected(0, a, 8, 40, restricted=True)]))
+
     return table
 
 
@@ -252,6 +294,39 @@ def circular_error(value, target):
     return ((value - target + 32768) % 65536) - 32768
 
 
+# ---------------------------------------------------------------------
+# Step D of release 1.0
+# ---------------------------------------------------------------------
+
+def largest_k_d(noise_num, noise_den, sum_win_d):
+    # Largest K_D with 16 SumWinD NoiseDen > K_D NoiseNum, None for any
+    if noise_num == 0:
+        return None
+    return -(-16 * sum_win_d * noise_den // noise_num) - 1
+
+
+def release_step_d(decision, setup, root, k_d):
+    # NoiseDen of 3 Wb - 3 or Wb - 2, and NoiseNum less all of SumWinD
+    noise_den = 3 * setup.wb - 3 if root.restricted else max(1, setup.wb - 2)
+    noise_num = max(0, decision.sum_three - decision.sum_win_d)
+    return noise_num, noise_den, 16 * decision.sum_win_d * noise_den > k_d * noise_num
+
+
+def step_d_changes(config, results):
+    lines = []
+    for result in results:
+        for iteration, decision in enumerate(result.decisions):
+            noise_num, noise_den, step_d = release_step_d(decision, result.setup, result.root, config.k_d)
+            if step_d == decision.step_d:
+                continue
+            lines.append("slot %d it %d: step D %d, NoiseNum %d, NoiseDen %d, largest K_D %s; release 1.0 "
+                         "step D %d, NoiseNum %d, NoiseDen %d, largest K_D %s"
+                         % (result.slot, iteration, decision.step_d, decision.noise_num, decision.noise_den,
+                            largest_k_d(decision.noise_num, decision.noise_den, decision.sum_win_d),
+                            step_d, noise_num, noise_den, largest_k_d(noise_num, noise_den, decision.sum_win_d)))
+    return lines
+
+
 # ---------------------------------------------------------------------
 # Case evaluation
 # ---------------------------------------------------------------------
@@ -348,6 +423,8 @@ def main():
             print("    detected   " + line)
         for line in gain_notes:
             print("    gain       " + line)
+        for line in step_d_changes(case.config, results):
+            print("    step D     " + line)
         for line in misses:
             print("    MISS       " + line)
         missed += bool(misses)
diff --git a/model/gen_unit_dumps.py b/model/gen_unit_dumps.py
index 161f2a1..4606eba 100644
--- a/model/gen_unit_dumps.py
+++ b/model/gen_unit_dumps.py
@@ -37,6 +37,21 @@ def dump_sets():
                                    snr_db=-5.0, seed=200)
     sets.append(("unrestricted_u200", config, occasion, True))
 
+    # u = 802, N_CS 59 has three shared bins, so its sweeps keep loser records
+    config = prd_model.Config(roots=[prd_model.RootConfig(u=802, n_cs=59, restricted=True, preamble_base=12)],
+                              config_tag=0xA3, k_d=1918, k_e=42)
+    occasion = prd_signal.Occasion(users=[prd_signal.User(u=802, cyclic_shift=195, delay=6.4, doppler=300.0)],
+                                   snr_db=-5.0, seed=802)
+    sets.append(("restricted_u802", config, occasion, True))
+
+    # u = 583, N_CS 59: bin 548 lies in the +D and -D windows of preamble 0,
+    # and a user at delay 0 puts a position of SumWinD on it
+    config = prd_model.Config(roots=[prd_model.RootConfig(u=583, n_cs=59, restricted=True, preamble_base=0)],
+                              config_tag=0xA4, k_e=42)
+    occasion = prd_signal.Occasion(users=[prd_signal.User(u=583, cyclic_shift=0, delay=0.1)],
+                                   snr_db=-5.0, seed=583)
+    sets.append(("restricted_u583", config, occasion, True))
+
     for u in (1, 129, 370, 838):
         config = prd_model.Config(roots=[prd_model.RootConfig(u=u, n_cs=46, restricted=False)],
                                   config_tag=0xB0 + u % 16, k_e=42)
@@ -104,6 +119,10 @@ def sweep_text(statistics):
               ("runs", len(statistics.runs))]
     for r, (v, total) in enumerate(statistics.runs):
         pairs += [("run_%d_window" % r, v), ("run_%d_sum" % r, total)]
+    pairs += [("losers", len(statistics.losers))]
+    for k, loser in enumerate(statistics.losers):
+        pairs += [("loser_%d_bin" % k, loser.bin), ("loser_%d_preamble" % k, loser.preamble),
+                  ("loser_%d_same" % k, int(loser.same))]
     return scalar_lines(pairs)
 
 
@@ -124,6 +143,9 @@ def fit_text(fit, decision):
         ("sum_win_a", decision.sum_win_a), ("sum_win_b", decision.sum_win_b),
         ("sum_win_c", decision.sum_win_c), ("sum_win_d", decision.sum_win_d),
         ("v_m", window_number(decision.v_m)), ("sum_three", decision.sum_three),
+        ("bins", decision.bins), ("member_pl", int(decision.member_pl)),
+        ("member_pr", int(decision.member_pr)), ("member_q", int(decision.member_q)),
+        ("members", decision.member_count),
         ("noise_num", decision.noise_num), ("noise_den", decision.noise_den),
         ("step_1", int(decision.step_1)), ("step_d", int(decision.step_d)),
         ("step_e", int(decision.step_e)), ("in_window", int(decision.in_window)),
diff --git a/model/prd_model.py b/model/prd_model.py
index 7a618aa..082d256 100644
--- a/model/prd_model.py
+++ b/model/prd_model.py
@@ -172,6 +172,27 @@ def restricted_shifts(d_u, n_cs):
     return n_shift, d_start, n_group, n_bar
 
 
+def window_layout(d_u, n_cs, restricted):
+    # Window positions C_v in 1/64 bin, and the windows of each preamble
+    # as (start, v, bin offset of the window from the preamble's own)
+    d_q = to_q6(d_u)
+    w_q = to_q6(n_cs)
+    if restricted:
+        n_shift, d_start, n_group, n_bar = restricted_shifts(d_u, n_cs)
+        count = min(RESTRICTED_LIMIT, n_shift * n_group + n_bar)
+        ds_q = to_q6(d_start)
+        shift_q = [(v // n_shift) * ds_q + (v % n_shift) * w_q for v in range(count)]
+        offsets = (0, 1, -1)
+    else:
+        n_shift, d_start, n_group, n_bar = 0, 0, 0, 0
+        count = min(UNRESTRICTED_LIMIT, ROOT_LENGTH // n_cs)
+        ds_q = 0
+        shift_q = [v * w_q for v in range(count)]
+        offsets = (0,)
+    windows = [((offset * d_q - c_q) % 65536, v, offset) for offset in offsets for v, c_q in enumerate(shift_q)]
+    return n_shift, d_start, n_group, n_bar, ds_q, shift_q, windows
+
+
 def root_setup(u, n_cs, restricted=False):
     inv = next(p for p in range(1, ROOT_LENGTH) if (p * u) % ROOT_LENGTH == 1)
     d_u = inv if inv < 420 else ROOT_LENGTH - inv
@@ -190,24 +211,10 @@ def root_setup(u, n_cs, restricted=False):
         phase = (phase + delta) % ROOT_LENGTH
         delta = (delta + inv) % ROOT_LENGTH
 
-    # Window positions C_v in 1/64 bin, and the windows of each preamble
-    # as (start, v, bin offset of the window from the preamble's own)
-    if restricted:
-        n_shift, d_start, n_group, n_bar = restricted_shifts(d_u, n_cs)
-        count = min(RESTRICTED_LIMIT, n_shift * n_group + n_bar)
-        ds_q = to_q6(d_start)
-        shift_q = [(v // n_shift) * ds_q + (v % n_shift) * w_q for v in range(count)]
-        offsets = (0, 1, -1)
-    else:
-        n_shift, d_start, n_group, n_bar = 0, 0, 0, 0
-        count = min(UNRESTRICTED_LIMIT, ROOT_LENGTH // n_cs)
-        ds_q = 0
-        shift_q = [v * w_q for v in range(count)]
-        offsets = (0,)
-    windows = [((offset * d_q - c_q) % 65536, v, offset) for offset in offsets for v, c_q in enumerate(shift_q)]
+    n_shift, d_start, n_group, n_bar, ds_q, shift_q, windows = window_layout(d_u, n_cs, restricted)
 
     return RootSetup(inv=inv, d_u=d_u, d_q=d_q, d16=(d_q + 2) >> 2, dr=(d_q + 32) >> 6,
-                     w_q=w_q, wb=(w_q + 32) >> 6, nwin=count,
+                     w_q=w_q, wb=(w_q + 32) >> 6, nwin=len(shift_q),
                      phase_init=phase_init, delta_init=delta_init,
                      n_shift=n_shift, d_start=d_start, n_group=n_group, n_bar=n_bar,
                      ds_q=ds_q, shift_q=shift_q, windows=windows)
@@ -235,6 +242,66 @@ def window_of(n, setup):
     return None if label is None else label.v
 
 
+def preamble_bins(v, setup):
+    return sum(1 for n in range(SIZE) if window_of(n, setup) == v)
+
+
+# ---------------------------------------------------------------------
+# Shared bins and window bounds
+# ---------------------------------------------------------------------
+
+LOSER_ENTRIES = 5
+
+
+@dataclass
+class Loser:
+    bin: int
+    preamble: int
+    same: bool
+
+
+def shared_bins(setup):
+    # Every window after the first that holds a bin loses it, in bin order
+    position = 64 * np.arange(SIZE)
+    holders = [(position >= start) & (position < start + setup.w_q) for start, _, _ in setup.windows]
+    losers = []
+    if not holders:
+        return losers
+    counts = np.sum(holders, axis=0)
+    for n in np.flatnonzero(counts > 1):
+        owners = [setup.windows[k][1] for k in range(len(holders)) if holders[k][n]]
+        losers += [Loser(bin=int(n), preamble=v, same=v == owners[0]) for v in owners[1:]]
+    return losers
+
+
+def window_bounds(start, w_q):
+    # First bin and the bin after the last, cut at bin 1023
+    return -(-start // 64), -(-min(start + w_q, 65536) // 64)
+
+
+def preamble_starts(label, setup, restricted):
+    # Windows of the peak's preamble, from the start of the one that holds the peak
+    offsets = (0, 1, -1) if restricted else (0,)
+    return [(label.start + (offset - label.offset) * setup.d_q) % 65536 for offset in offsets]
+
+
+def bins_from_bounds(label, setup, restricted, losers):
+    total = 0
+    for start in preamble_starts(label, setup, restricted):
+        first, end = window_bounds(start, setup.w_q)
+        total += end - first
+    return total - sum(1 for loser in losers if loser.preamble == label.v)
+
+
+def member_from_bounds(x, label, setup, restricted, losers):
+    inside = False
+    for start in preamble_starts(label, setup, restricted):
+        first, end = window_bounds(start, setup.w_q)
+        inside = inside or first <= x < end
+    taken = any(loser.bin == x and loser.preamble == label.v and not loser.same for loser in losers)
+    return inside and not taken
+
+
 # ---------------------------------------------------------------------
 # Input buffers and memory images
 # ---------------------------------------------------------------------
@@ -348,6 +415,7 @@ class SweepStatistics:
     slide_max: int
     runs: list
     label: object
+    losers: list = field(default_factory=list)
 
     def window_total(self, v):
         return sum(total for run_v, total in self.runs if run_v == v)
@@ -383,7 +451,8 @@ def sweep_statistics(power, slide_len, setup):
     assert len(runs) <= 64
 
     return SweepStatistics(peak=peak, peak_value=values[peak], mean=total >> 10,
-                           slide_max=slide_max, runs=runs, label=label_of(peak, setup))
+                           slide_max=slide_max, runs=runs, label=label_of(peak, setup),
+                           losers=shared_bins(setup)[:LOSER_ENTRIES])
 
 
 # ---------------------------------------------------------------------
@@ -505,6 +574,11 @@ class Decision:
     sum_win_d: int
     v_m: object
     sum_three: int
+    bins: int
+    member_pl: bool
+    member_pr: bool
+    member_q: bool
+    member_count: int
     noise_num: int
     noise_den: int
     step_1: bool
@@ -526,8 +600,10 @@ def decide(power, statistics, fit_result, max_value, setup, root, config):
     # Powers at the two of the user's three positions p + (c - o) Dr that
     # are not the peak, the lower one first
     lower, upper = [c - centre for c in COMPONENTS if c != centre]
-    pl = int(power[(p + lower * setup.dr) % SIZE])
-    pr = int(power[(p + upper * setup.dr) % SIZE])
+    x_pl = (p + lower * setup.dr) % SIZE
+    x_pr = (p + upper * setup.dr) % SIZE
+    pl = int(power[x_pl])
+    pr = int(power[x_pr])
     sum_win_a = peak_value + max(pl, pr)
     sum_win_b = peak_value + max(fit_result.pm, fit_result.pp)
     sum_win_c = statistics.slide_max
@@ -541,13 +617,29 @@ def decide(power, statistics, fit_result, max_value, setup, root, config):
     v_m = label.v if in_window else None
     window_total = statistics.window_total(v_m) if in_window else 0
     sum_three = 32 * window_total
+
+    # Noise reference over the bins of preamble v that SumWinD leaves out.
+    # An unrestricted root's SumWinD takes the neighbour q of the larger
+    # power, p + 1 on a tie.
+    q = (p - 1) % SIZE if fit_result.pm > fit_result.pp else (p + 1) % SIZE
     if root.restricted:
         sum_win_d = peak_value + pl + pr
-        noise_den = 3 * setup.wb - 3
+        others = [(x_pl, pl), (x_pr, pr)]
     else:
         sum_win_d = sum_win_b
-        noise_den = max(1, setup.wb - 2)
-    noise_num = max(0, sum_three - sum_win_d)
+        others = [(q, max(fit_result.pm, fit_result.pp))]
+    member = [in_window and window_of(x, setup) == v_m for x, _ in others]
+    if in_window:
+        bins = preamble_bins(v_m, setup)
+        member_count = 1 + sum(member)
+        held = peak_value + sum(value for (_, value), inside in zip(others, member) if inside)
+        noise_num = max(0, sum_three - held)
+        noise_den = max(1, bins - member_count)
+    else:
+        bins = 0
+        member_count = 0
+        noise_num = 0
+        noise_den = 1
 
     step_d = 16 * sum_win_d * noise_den > config.k_d * noise_num
     step_e = 256 * peak_value > config.k_e * max_value
@@ -563,8 +655,11 @@ def decide(power, statistics, fit_result, max_value, setup, root, config):
     preamble_index = (root.preamble_base + v_report) % 64
     metric = min((1 << 23) - 1, sum_win_d >> 5)
 
+    restricted = bool(root.restricted)
     return Decision(pl=pl, pr=pr, sum_win_a=sum_win_a, sum_win_b=sum_win_b, sum_win_c=sum_win_c,
-                    sum_win_d=sum_win_d, v_m=v_m, sum_three=sum_three,
+                    sum_win_d=sum_win_d, v_m=v_m, sum_three=sum_three, bins=bins,
+                    member_pl=restricted and member[0], member_pr=restricted and member[1],
+                    member_q=not restricted and member[0], member_count=member_count,
                     noise_num=noise_num, noise_den=noise_den, step_1=step_1, step_d=step_d,
                     step_e=step_e, in_window=in_window, detected=detected,
                     timing_advance=timing_advance, preamble_index=preamble_index, metric=metric)
diff --git a/tests/test_model.py b/tests/test_model.py
index 4c1013d..41358a8 100755
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -212,6 +212,227 @@ def test_alias_positions():
     check("N_CS 2 window bins", setup.wb == 2)
 
 
+# ---------------------------------------------------------------------
+# Shared bins and the noise reference
+# ---------------------------------------------------------------------
+
+BIN_POSITIONS = 64 * np.arange(prd_model.SIZE)
+PREAMBLE_SLOTS = 64
+CHUNK_ROOTS = 1024
+
+
+def window_table(restricted):
+    # Every window of every root, flat and in the order of each root. A
+    # restricted root's windows depend on u only through d_u, so each d_u
+    # stands for its two roots, and an unrestricted root's on N_CS alone.
+    configurations = []
+    roots, starts, preambles, lengths = [], [], [], []
+    d_values = range(1, 420) if restricted else (1,)
+    for d_u in d_values:
+        for n_cs in range(2, 840):
+            windows = prd_model.window_layout(d_u, n_cs, restricted)[-1]
+            if not windows:
+                continue
+            roots += [len(configurations)] * len(windows)
+            starts += [start for start, _, _ in windows]
+            preambles += [v for _, v, _ in windows]
+            lengths += [prd_model.to_q6(n_cs)] * len(windows)
+            configurations.append((d_u, n_cs))
+    return configurations, np.array(roots), np.array(starts), np.array(preambles), np.array(lengths)
+
+
+def bins_by_label(roots, preambles, low, high, count):
+    # Bins held by one window take its preamble, and the few held by more
+    # go to the first in the order own, +D, -D, as label_of gives them.
+    span = prd_model.SIZE + 1
+    key = (roots - roots[0]) * span
+    size = count * span
+    held = np.cumsum(np.bincount(key + low, minlength=size) - np.bincount(key + high, minlength=size))
+    owner = np.cumsum(np.bincount(key + low, weights=preambles, minlength=size)
+                      - np.bincount(key + high, weights=preambles, minlength=size))
+    held = held.reshape(count, span)[:, :prd_model.SIZE]
+    owner = np.rint(owner).astype(np.int64).reshape(count, span)[:, :prd_model.SIZE]
+    single = np.nonzero(held == 1)
+    counts = np.bincount(single[0] * PREAMBLE_SLOTS + owner[single], minlength=count * PREAMBLE_SLOTS)
+    for r, n in zip(*np.nonzero(held > 1)):
+        inside = np.flatnonzero((roots == roots[0] + r) & (low <= n) & (n < high))
+        counts[r * PREAMBLE_SLOTS + preambles[inside[0]]] += 1
+    return counts, held
+
+
+def bins_by_bounds(roots, preambles, first, end, count, capacity):
+    # Sum of the window bounds less the loser records, the later window of
+    # each intersecting pair losing, at most capacity records a root in
+    # bin order
+    place = np.arange(len(roots)) - np.searchsorted(roots, roots)
+    local = roots - roots[0]
+    padded_first = np.zeros((count, place.max() + 1), dtype=np.int64)
+    padded_end = np.zeros_like(padded_first)
+    padded_preamble = np.zeros_like(padded_first)
+    padded_first[local, place] = first
+    padded_end[local, place] = end
+    padded_preamble[local, place] = preambles
+
+    lower = np.maximum(padded_first[:, :, None], padded_first[:, None, :])
+    upper = np.minimum(padded_end[:, :, None], padded_end[:, None, :])
+    later = np.triu(np.ones(lower.shape[1:], dtype=bool), 1)
+    r_index, i_index, j_index = np.nonzero((upper > lower) & later)
+    losers = []
+    for r, i, j in zip(r_index, i_index, j_index):
+        losers += [(r, n, padded_preamble[r, j]) for n in range(lower[r, i, j], upper[r, i, j])]
+    losers.sort()
+    shared = np.bincount(np.array([r for r, _, _ in losers], dtype=np.int64), minlength=count)
+    kept = []
+    recorded = {}
+    for r, n, v in losers:
+        if recorded.get(r, 0) < capacity:
+            kept.append((r, n, v))
+            recorded[r] = recorded.get(r, 0) + 1
+
+    size = count * PREAMBLE_SLOTS
+    counts = np.bincount(local * PREAMBLE_SLOTS + preambles, weights=end - first, minlength=size)
+    lost = np.bincount(np.array([r * PREAMBLE_SLOTS + v for r, _, v in kept], dtype=np.int64), minlength=size)
+    return np.rint(counts).astype(np.int64) - lost, shared
+
+
+def test_shared_bins(capacity):
+    # Bins(v) of every restricted root and of every unrestricted N_CS, from
+    # the labels and from the window bounds less the loser records
+    sharing = []
+    for restricted in (True, False):
+        configurations, roots, starts, preambles, lengths = window_table(restricted)
+        name = "restricted" if restricted else "unrestricted"
+        low = np.searchsorted(BIN_POSITIONS, starts)
+        high = np.searchsorted(BIN_POSITIONS, starts + lengths)
+        first = -(-starts // 64)
+        end = -(-np.minimum(starts + lengths, 65536) // 64)
+        check(name + " window bounds", np.array_equal(first, low) and np.array_equal(end, high))
+        reaching = sorted({configurations[r] for r in roots[starts + lengths > 65536]})
+        check(name + " no window reaches past bin 1023", not reaching,
+              "%d roots, first d_u %d N_CS %d" % ((len(reaching),) + reaching[0]) if reaching else "")
+
+        mismatched = []
+        most_held = 0
+        most_shared = 0
+        for chunk in range(0, len(configurations), CHUNK_ROOTS):
+            count = min(CHUNK_ROOTS, len(configurations) - chunk)
+            selected = (roots >= chunk) & (roots < chunk + count)
+            label_counts, held = bins_by_label(roots[selected], preambles[selected], low[selected],
+                                               high[selected], count)
+            bound_counts, shared = bins_by_bounds(roots[selected], preambles[selected], first[selected],
+                                                  end[selected], count, capacity)
+            most_held = max(most_held, int(held.max()))
+            most_shared = max(most_shared, int(shared.max()))
+            sharing += [configurations[chunk + r] for r in np.flatnonzero(shared)] if restricted else []
+            for r in np.unique(np.flatnonzero(label_counts != bound_counts) // PREAMBLE_SLOTS):
+                mismatched.append(configurations[chunk + r])
+
+        check(name + " Bins(v) from the bounds and loser records", not mismatched,
+              "%d roots differ, first d_u %d N_CS %d" % ((len(mismatched),) + mismatched[0]) if mismatched else "")
+        check(name + " no bin in three windows", most_held <= 2, "a bin in %d windows" % most_held)
+        check(name + " shared bins a root", most_shared <= (capacity if restricted else 0),
+              "%d shared bins" % most_shared)
+        print("%s roots: %d with windows, at most %d windows a bin, at most %d shared bins a root, "
+              "%d with shared bins" % (name, len(configurations), most_held, most_shared,
+                                       len(sharing) if restricted else 0))
+    return sharing
+
+
+def root_of(d_u):
+    # The root whose inverse is d_u
+    return pow(d_u, -1, prd_model.ROOT_LENGTH)
+
+
+def test_member_rule(sharing):
+    # Bins(v) and the membership of random positions from the window bounds
+    # and loser records, against label_of, on drawn roots of both sets, on
+    # drawn roots with shared bins and on every root where a window loses a
+    # bin to a window of its own preamble
+    rng = np.random.default_rng(59)
+    roots = [(root_of(d_u), n_cs, True) for d_u, n_cs in (sharing[k] for k in rng.choice(len(sharing), 30, False))]
+    for d_u, n_cs in sharing:
+        setup = prd_model.root_setup(root_of(d_u), n_cs, True)
+        if any(loser.same for loser in prd_model.shared_bins(setup)):
+            roots.append((root_of(d_u), n_cs, True))
+    same_roots = len(roots) - 30
+    while len(roots) < 60 + same_roots:
+        u = int(rng.integers(1, 839))
+        n_cs = int(rng.integers(2, 240))
+        if prd_model.root_setup(u, n_cs, True).nwin:
+            roots.append((u, n_cs, True))
+    roots += [(int(rng.integers(1, 839)), int(rng.integers(2, 840)), False) for _ in range(20)]
+
+    wrong_bins = []
+    wrong_members = []
+    positions = 0
+    for u, n_cs, restricted in roots:
+        setup = prd_model.root_setup(u, n_cs, restricted)
+        labels = [prd_model.label_of(n, setup) for n in range(prd_model.SIZE)]
+        losers = prd_model.shared_bins(setup)[:prd_model.LOSER_ENTRIES]
+        labelled = [n for n in range(prd_model.SIZE) if labels[n] is not None]
+        edges = [n for n in labelled if labels[n - 1] != labels[n] or labels[(n + 1) % 1024] != labels[n]]
+        peaks = list(rng.choice(labelled, 4)) + [loser.bin for loser in losers]
+        for p in peaks:
+            label = labels[p]
+            count = sum(1 for other in labels if other is not None and other.v == label.v)
+            if prd_model.bins_from_bounds(label, setup, restricted, losers) != count:
+                wrong_bins.append((u, n_cs, int(p)))
+            candidates = list(rng.integers(0, prd_model.SIZE, 24)) + edges
+            candidates += [(p + k * setup.dr) % prd_model.SIZE for k in (-2, -1, 1, 2)] + [p - 1, (p + 1) % 1024]
+            candidates += [loser.bin for loser in losers]
+            for x in candidates:
+                expected = labels[x] is not None and labels[x].v == label.v
+                if prd_model.member_from_bounds(int(x), label, setup, restricted, losers) != expected:
+                    wrong_members.append((u, n_cs, int(p), int(x)))
+                positions += 1
+
+    check("Bins(v) from bounds at drawn peaks", not wrong_bins, "u, N_CS, peak %s" % wrong_bins[:3])
+    check("membership from bounds", not wrong_members, "u, N_CS, peak, x %s" % wrong_members[:3])
+    check("membership positions", positions > 10000, "%d positions" % positions)
+    check("roots with a loser of the winner's preamble", same_roots >= 2, "%d roots" % same_roots)
+
+
+def decide_on(power, u, n_cs, restricted):
+    setup = prd_model.root_setup(u, n_cs, restricted)
+    root = RootConfig(u=u, n_cs=n_cs, restricted=restricted)
+    statistics = prd_model.sweep_statistics(power, 7, setup)
+    p = statistics.peak
+    centre = 0 if statistics.label is None else statistics.label.offset
+    fit = prd_model.Fit(peak=p, pm=int(power[p - 1]), pp=int(power[(p + 1) % 1024]), num=0, den=0, delta=0,
+                        tau_peak=16 * p, centre=centre, tau={}, n={}, f={})
+    return prd_model.decide(power, statistics, fit, statistics.peak_value, setup, root, Config(roots=[root]))
+
+
+def test_noise_reference():
+    # u = 500, N_CS 46: peak 437 in the +D window of preamble 4, whose
+    # other positions 195 and 316 lie in no window, and bin 317 of its own
+    # window carries noise. Bins(4) is 169.
+    power = np.zeros(1024, dtype=np.int64)
+    power[[437, 195, 316, 317]] = (3200, 640, 320, 96)
+    decision = decide_on(power, 500, 46, True)
+    got = (decision.bins, decision.member_count, decision.sum_three, decision.noise_num, decision.noise_den)
+    check("restricted alias peak noise reference", got == (169, 1, 3296, 96, 168), "got %s" % (got,))
+
+    # The same positions with the peak outside every window
+    power[437] = 0
+    power[195] = 3200
+    decision = decide_on(power, 500, 46, True)
+    got = (decision.in_window, decision.noise_num, decision.noise_den, decision.step_d)
+    check("peak in no window", got == (False, 0, 1, True), "got %s" % (got,))
+
+    # u = 200, N_CS 26: window 5 holds bins 866 to 897, between windows 6
+    # and 4. The neighbour of the larger power, p + 1 on a tie, counts only
+    # inside window 5.
+    for p, minus, plus, expected in ((866, 640, 320, (1, 320, 31)), (897, 320, 320, (1, 320, 31)),
+                                     (897, 640, 320, (2, 0, 30))):
+        power = np.zeros(1024, dtype=np.int64)
+        power[[p - 1, p, p + 1]] = (minus, 3200, plus)
+        decision = decide_on(power, 200, 26, False)
+        got = (decision.member_count, decision.noise_num, decision.noise_den)
+        check("unrestricted peak %d neighbours %d %d" % (p, minus, plus), got == expected and decision.bins == 32,
+              "got %s, Bins %d" % (got, decision.bins))
+
+
 def decode_first_beat(beat):
     return {"detected": beat >> 63, "slot": (beat >> 56) & 7, "iteration": (beat >> 53) & 7,
             "preamble": (beat >> 47) & 63, "tag": (beat >> 39) & 255,
@@ -282,6 +503,8 @@ def main():
     parser = argparse.ArgumentParser(description="Self-test of the reference model.")
     parser.add_argument("--cases", default=os.path.join(REPOSITORY, "tests", "cases"))
     parser.add_argument("--rtl", default=os.path.join(REPOSITORY, "rtl"))
+    parser.add_argument("--loser-entries", type=int, default=prd_model.LOSER_ENTRIES,
+                        help="loser records a sweep keeps, for the shared-bin check")
     arguments = parser.parse_args()
 
     test_root_setup()
@@ -291,6 +514,8 @@ def main():
     test_windows()
     test_restricted_shifts()
     test_alias_positions()
+    test_member_rule(test_shared_bins(arguments.loser_entries))
+    test_noise_reference()
     test_case_files(arguments.cases)
     test_saturation_dump(arguments.cases)
     run_script("tables reproduced", "gen_roms.py", "--check", "--output-dir", arguments.rtl)
