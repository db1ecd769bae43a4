diff --git a/tb/README.rst b/tb/README.rst
index becfa81..7c2aef6 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -77,7 +77,10 @@ written to ``build/bench/``. The last line is ``N passed, N failed``,
 and the script exits with 1 when a run fails or cannot be built. The
 tool commands stand in the script's first functions, ready to move to
 ``tools/``. ``tools/run_bench.sh --faults`` runs the self-test of
-section 6 instead.
+section 6 instead. The environment variables ``RTL`` (folder of
+``files.f`` and the design), ``BUILD`` (build folder), ``ONLY`` (the
+runs to take, by name) and ``FOUR_STATE=0`` (no four-state runs) serve
+the check of section 4.8.
 
 A run passes when its last line before the simulator's own closing
 report is ``BENCH PASS`` and no line holds ``BENCH FAIL``. Each failed
@@ -124,7 +127,11 @@ Run               Cases                                What is checked
                   ``u370_625_collision``,              with a second user, users on alias shifts of an
                   ``unrestricted_alias_users``,        unrestricted root, users in two groups of a
                   ``restricted_u500_groups``,          restricted root (u = 500, C_2 and C_4) and on the
-                  ``restricted_second_range``          second range of d_u (u = 9, C_4 and C_6)
+                  ``restricted_second_range``,         second range of d_u (u = 9, C_4 and C_6); the four
+                  ``noise_count_restricted``,          step D cases of the exact noise count (section
+                  ``noise_count_unrestricted``,        4.8)
+                  ``noise_count_tie``,
+                  ``noise_count_five_losers``
 ``doppler``       ``restricted_one_user``,             restricted roots at 300, 625 and 1,340 Hz, the      F3
                   ``restricted_no_shift``,             u = 370 case alone; the restricted root with no
                   ``restricted_doppler_625``,          cyclic shift (u = 129, N_CS 46): no record with
@@ -175,6 +182,9 @@ Run               Cases                                What is checked
                                                        the case's two roots in the order 0 1 1 0 1 0 0 1
                                                        with ``PREAMBLE_BASE`` rotated by 7 a slot; every
                                                        staging register of the eight slots read back
+``noise_count``   ``noise_count_restricted``,          the two cases alone, at full rate, for the check    none
+                  ``noise_count_unrestricted``         against release 1.0 (section 4.8); not in
+                                                       ``design.json``, whose bench takes at most 12 runs
 ================  ===================================  ==================================================  =======================
 
 Every case of ``tests/cases/cases.txt`` is compared bit for bit in at
@@ -415,6 +425,42 @@ and pass 10 writes the antenna's profile bank. A core reset may cut a
 block, so the blocks start afresh when the internal reset acts. The
 runs end with a line that gives the writes and blocks checked.
 
+4.8 Exact noise count
+---------------------
+
+The ``multiuser`` run checks the records of the four ``noise_count``
+cases bit for bit like every other case, and the ``noise_count`` run
+takes ``noise_count_restricted`` and ``noise_count_unrestricted`` alone.
+These two are set so that the step D and detected flags of record 0
+differ between the exact noise count and the constant denominators of
+release 1.0 (commit add06da), as listed in the test case document,
+section 2.6. The root of the restricted case (u = 802) keeps three loser
+records in every sweep, and the first peak of the unrestricted case has
+its neighbour q outside its window.
+
+``noise_count_tie`` holds the tie Pm = Pp at the first bin of a window,
+where only q = p + 1 lies in the window, and ``noise_count_five_losers``
+(u = 93, N_CS 8) fills all five loser records in every sweep. Their K_D
+is set where the other choice of q, a loser record counted once too
+often or too seldom, or a wrong member position changes the step D flag
+of at least one record, as listed in the test case document, section
+2.7.
+
+``make eco-noise-count`` runs ``noise_count`` in the two-state build on
+the RTL of release 1.0 (``rtl/``) with the patched testbench and cases,
+in ``build/bench_eco_release``, and then on the patched RTL in
+``build/bench_eco``. The target fails unless the release run reports
+exactly two differing beats, beat 0 of record 0 of each case with the
+step D and detected flags as in the following table, and the run on the
+patched RTL passes.
+
+============================  ===========================  ===========================
+Case                          Release 1.0 (got/expected)   Exact count
+============================  ===========================  ===========================
+``noise_count_restricted``    detected 0/1, step D 0/1     detected and step D high
+``noise_count_unrestricted``  detected 1/0, step D 1/0     detected and step D low
+============================  ===========================  ===========================
+
 5. Figures
 ==========
 
@@ -507,7 +553,10 @@ The following behaviour is not checked:
 * the response to writes to read-only registers, to a ``CTRL`` write of 0
   and to writes with unused bits set, which the interface does not give,
 * more than two distinct roots in one occasion, since no case has more,
-* step D at its threshold in windows other than the nine of section 4.6,
+* step D at its threshold in windows other than the nine of section 4.6
+  and those of the four cases of section 4.8, and a loser record with
+  the same flag set (unit dump ``restricted_u583``), which only the
+  cancellation unit test runs,
 * ``hclk`` periods other than 2.0 ns and 3.764 ns,
 * the commit refusal after an AHB reset, because the bench cannot see
   when the synchronized acknowledge falls,
@@ -564,6 +613,70 @@ count stuck at 1                       transform's clock gate stays open until a
                                        cycles after the done pulse as the bound.
 =====================================  ==============================================================
 
+The same check on the patched RTL of release 1.1 (configuration
+``signoff/natural_prd_eco.toml``) left the five survivors below, with
+the cases as they stood before ``noise_count_tie`` and
+``noise_count_five_losers``. Each mutation was then made by hand in a
+copy of the patched RTL, and the ``multiuser`` run was made on it with
+``tools/run_bench.sh`` (``ONLY=multiuser FOUR_STATE=0``). The unchanged
+patched RTL passes that run with both cases. The first four mutants fail
+it at the record given, and since ``multiuser`` is a run of the
+sign-off's own bench, these kills count for its check.
+
+=====================================  ==============================================================
+Mutant                                 Status
+=====================================  ==============================================================
+``prd_decision.sv`` line 294: bit 9    Killed by ``noise_count_tie``. Pm = Pp = 5,080 has bit 9 set,
+of Pp stuck at 0 in the choice of q    so the mutant takes q = 865, outside window 5. Record 0, beat
+                                       0, got/expected: detected 0/1, step_D 0/1.
+``prd_peak_search.sv`` line 433: the   Killed by ``noise_count_five_losers``. The valid bits fill in
+ring step inverted as the condition    the first five cycles of a sweep and then block every record,
+of the loser valid bits                so the ring keeps its power-up contents as five valid records
+                                       (bin 0, preamble 0 in the two-state build). Record 4 (v = 7)
+                                       loses its record of bin 382. Beat 0, got/expected: step_D 1/0.
+                                       A simulator that starts the ring at random values can miss
+                                       the kill when it draws a record of preamble 7.
+``prd_decision.sv`` line 254:          Killed by ``noise_count_five_losers``. The last record read
+``loser_take`` stuck at 1              in a fit is the oldest of a full ring (bin 133, preamble 19),
+                                       and its match flag is counted twice more at the start of the
+                                       next fit. Record 1 follows the user's peak in preamble 19, so
+                                       its NoiseDen falls from 27 to 25. Beat 0, got/expected:
+                                       step_D 0/1. With fewer than five records the last record
+                                       read is empty, and no earlier case could show it.
+``prd_decision.sv`` line 157: the      Killed by ``noise_count_five_losers``. The carry is then taken
+position step inverted for             a step early, with the offset of the previous fit. Record 7
+``lower_carry``                        (o = 0) follows record 6 (o = -1), so its lower position lands
+                                       32 bins off, outside M. Beat 0, got/expected: step_D 1/0.
+``prd_fft.sv`` line 104: the core      Not killed. The transform is unchanged by the ECO, and the
+reset does not clear one of the        reasoning for release 1.0 above holds: the internal reset
+transform's pipeline valid tags        lasts at least two cycles in the functional mode, so the tag
+                                       is clear after it.
+=====================================  ==============================================================
+
+The check was then run again on the patched RTL with the two cases in
+``multiuser`` (``signoff run signoff/natural_prd_eco.toml --only
+mutants``). It caught 29 of the 30 mutants over all modules and 19 of
+the 20 in control logic, proved two more in control logic equivalent,
+and reports the four decision mutants above as caught by
+``multiuser``. Two mutants survive, as the following table shows.
+Neither lies in a module that the ECO changes.
+
+=====================================  ==============================================================
+Mutant                                 Status
+=====================================  ==============================================================
+``prd_fft.sv`` line 104                The transform tag above, not killed.
+``prd_sequencer.sv`` line 293: bit 1   The release 1.0 survivor above, not seen at the ports. On a
+of the decremented transform tail      copy of the patched sequencer with the bit forced, the
+count stuck at 1                       sequencer unit test fails 4 of its 6 scenarios, and the
+                                       unchanged sequencer passes all 6. Its first reports are steps
+                                       that start one or two cycles after the budget ("correlate 1
+                                       of root 0 started at budget cycle 5289, the budget gives
+                                       5288"), then "transform clock on during a sweep or fit". Why
+                                       the stubbed schedule moves while the latency at the ports
+                                       does not was not traced. The unit test is not part of the
+                                       sign-off's bench.
+=====================================  ==============================================================
+
 9. Sequencer unit test
 ======================
 
diff --git a/tb/natural_prd_tb.sv b/tb/natural_prd_tb.sv
index 3686eea..a0378cb 100644
--- a/tb/natural_prd_tb.sv
+++ b/tb/natural_prd_tb.sv
@@ -12,26 +12,30 @@ module natural_prd_tb;
   // ===================================================================
 
   // Names as listed in tests/cases/cases.txt
-  string CASE_UNRESTRICTED    = "unrestricted_one_user";
-  string CASE_RESTRICTED      = "restricted_one_user";
-  string CASE_COLLIDING       = "restricted_collision";
-  string CASE_DOPPLER_625     = "restricted_doppler_625";
-  string CASE_DOPPLER_1340    = "restricted_doppler_1340";
-  string CASE_U370_ALONE      = "u370_625_one_user";
-  string CASE_U370_SECOND     = "u370_625_collision";
-  string CASE_FULL_SCALE      = "clipped_full_scale";
-  string CASE_ETU_7           = "etu_slide7";
-  string CASE_ETU_14          = "etu_slide14";
-  string CASE_NOISE           = "noise_only";
-  string CASE_ALIAS_USERS     = "unrestricted_alias_users";
-  string CASE_U500_GROUPS     = "restricted_u500_groups";
-  string CASE_SECOND_RANGE    = "restricted_second_range";
-  string CASE_NO_SHIFT        = "restricted_no_shift";
-  string CASE_TWO_ROOTS_LOW   = "two_roots_u700_u500";
-  string CASE_TWO_ROOTS_MIXED = "two_roots_u1_unrestricted_u500";
-  string CASE_TWO_ROOTS_HIGH  = "two_roots_u370_u838";
-  string UNIT_RESTRICTED      = "restricted_u500";
-  string UNIT_UNRESTRICTED    = "unrestricted_u200";
+  string CASE_UNRESTRICTED       = "unrestricted_one_user";
+  string CASE_RESTRICTED         = "restricted_one_user";
+  string CASE_COLLIDING          = "restricted_collision";
+  string CASE_DOPPLER_625        = "restricted_doppler_625";
+  string CASE_DOPPLER_1340       = "restricted_doppler_1340";
+  string CASE_U370_ALONE         = "u370_625_one_user";
+  string CASE_U370_SECOND        = "u370_625_collision";
+  string CASE_FULL_SCALE         = "clipped_full_scale";
+  string CASE_ETU_7              = "etu_slide7";
+  string CASE_ETU_14             = "etu_slide14";
+  string CASE_NOISE              = "noise_only";
+  string CASE_ALIAS_USERS        = "unrestricted_alias_users";
+  string CASE_U500_GROUPS        = "restricted_u500_groups";
+  string CASE_SECOND_RANGE       = "restricted_second_range";
+  string CASE_NO_SHIFT           = "restricted_no_shift";
+  string CASE_TWO_ROOTS_LOW      = "two_roots_u700_u500";
+  string CASE_TWO_ROOTS_MIXED    = "two_roots_u1_unrestricted_u500";
+  string CASE_TWO_ROOTS_HIGH     = "two_roots_u370_u838";
+  string CASE_COUNT_RESTRICTED   = "noise_count_restricted";
+  string CASE_COUNT_UNRESTRICTED = "noise_count_unrestricted";
+  string CASE_COUNT_TIE          = "noise_count_tie";
+  string CASE_COUNT_LOSERS       = "noise_count_five_losers";
+  string UNIT_RESTRICTED         = "restricted_u500";
+  string UNIT_UNRESTRICTED       = "unrestricted_u200";
 
   // ===================================================================
   // Timing
@@ -2278,11 +2282,16 @@ module natural_prd_tb;
       "latency":      test_latency();
       "multiuser":    begin
                         names = '{CASE_COLLIDING, CASE_U370_SECOND, CASE_ALIAS_USERS, CASE_U500_GROUPS,
-                                  CASE_SECOND_RANGE};
+                                  CASE_SECOND_RANGE, CASE_COUNT_RESTRICTED, CASE_COUNT_UNRESTRICTED,
+                                  CASE_COUNT_TIE, CASE_COUNT_LOSERS};
                         run_cases(names, 20);
                       end
       "doppler":      test_doppler();
       "channel":      test_channel();
+      "noise_count":  begin
+                        names = '{CASE_COUNT_RESTRICTED, CASE_COUNT_UNRESTRICTED};
+                        run_cases(names, 0);
+                      end
       "fullscale":    begin
                         names = '{CASE_FULL_SCALE};
                         run_cases(names, 25);
diff --git a/tb/unit/cancel_tb.sv b/tb/unit/cancel_tb.sv
index 0eb0e91..aeead8d 100644
--- a/tb/unit/cancel_tb.sv
+++ b/tb/unit/cancel_tb.sv
@@ -28,6 +28,7 @@ module cancel_tb;
   logic                 record_valid;
   logic [191:0]         record;
   logic [12:0]          alias_q16;
+  logic [14:0]          alias_q;
   logic [8:0]           alias_bins;
   logic [16:0]          window_q;
   logic [10:0]          window_bins;
@@ -70,9 +71,9 @@ module cancel_tb;
     .record_valid   (record_valid),
     .record         (record),
     .alias_q16      (alias_q16),
+    .alias_q        (alias_q),
     .alias_bins     (alias_bins),
     .window_q       (window_q),
-    .window_bins    (window_bins),
     .num_windows    (num_windows),
     .group_step     (group_step),
     .wrap_step      (wrap_step),
@@ -117,6 +118,7 @@ module cancel_tb;
     .done           (setup_done),
     .inv            (setup_inverse),
     .alias_q16      (alias_q16),
+    .alias_q        (alias_q),
     .alias_bins     (alias_bins),
     .window_q       (window_q),
     .window_bins    (window_bins),
@@ -349,6 +351,7 @@ module cancel_tb;
   endfunction
 
   task automatic check_fit(input int i);
+    longint nonmember;
     string names [3];
     string prefix;
     names[0] = "m1";
@@ -381,7 +384,17 @@ module cancel_tb;
     check({prefix, " sum_win_b"}, dut.u_decision.sum_win_b, value_of(expected, "sum_win_b"));
     check({prefix, " sum_win_d"}, dut.u_decision.sum_win_d, value_of(expected, "sum_win_d"));
     check({prefix, " v_m"}, window_value(dut.peak_labelled, dut.peak_preamble), value_of(expected, "v_m"));
-    check({prefix, " sum_three"}, dut.u_decision.sum_three, value_of(expected, "sum_three"));
+    // The decision adds the powers of SumWinD's positions outside
+    // SumThree's bins to its SumThree, and subtracts SumWinD from that.
+    if (restricted) begin
+      nonmember = (value_of(expected, "member_pl") != 0 ? 0 : value_of(expected, "pl")) +
+                  (value_of(expected, "member_pr") != 0 ? 0 : value_of(expected, "pr"));
+    end else if (value_of(expected, "member_q") != 0) begin
+      nonmember = 0;
+    end else begin
+      nonmember = (value_of(expected, "pm") > value_of(expected, "pp")) ? value_of(expected, "pm") : value_of(expected, "pp");
+    end
+    check({prefix, " sum_three and non-members"}, dut.u_decision.sum_three, value_of(expected, "sum_three") + nonmember);
     check({prefix, " noise_num"}, dut.u_decision.noise_num, value_of(expected, "noise_num"));
     check({prefix, " noise_den"}, dut.u_decision.noise_den, value_of(expected, "noise_den"));
     check({prefix, " step_1"}, dut.u_decision.step_1, value_of(expected, "step_1"));
diff --git a/tb/unit/run_cancel.sh b/tb/unit/run_cancel.sh
index 07d525f..ced22c2 100755
--- a/tb/unit/run_cancel.sh
+++ b/tb/unit/run_cancel.sh
@@ -9,7 +9,7 @@ set -u
 
 ROOT=$(cd "$(dirname "$0")/../.." && pwd)
 WORK=${1:-$ROOT/build/cancel}
-SETS="restricted_u500 unrestricted_u200 saturation_u500"
+SETS="restricted_u500 restricted_u802 restricted_u583 unrestricted_u200 saturation_u500"
 
 mkdir -p "$WORK"
 passed=0
