.. =====================================================================
.. restricted_windows.rst   Restricted set type A windows after freeze
.. =====================================================================

=========================================
Restricted set type A windows
=========================================

1. Failing cases
================

The review of the first full pass (Natural-PRD design review, section 2)
found that the restricted set was a uniform grid of windows v N_CS. For
u = 500 with N_CS = 46 (d_u = 99) TS 38.211, section 6.3.3.1, gives five
preambles at 0, 46, 290, 336 and 580. A user on C_2 = 290 was reported
as preamble 7 with a timing advance 32 samples off, and grid window 2
(shift 92) is no preamble of the root. The same review found that roots
with no restricted shift (u = 129 with N_CS = 46, u = 1 with N_CS = 15)
were processed as valid, that a peak on a Doppler alias was reported as
another preamble, and that an unrestricted user at half a bin failed
step D.

The RTL was frozen at commit 42de97c. These are the changes made after
freeze, each with the finding and the failing case that asked for it.

2. Test on the design before the fix
====================================

The new and changed cases of ``model/gen_cases.py`` were run through the
model of commit 99f7e6e (the frozen arithmetic), and the records judged
with the same rules as the current cases (section 2.4 of the test cases
document). The script took the model file with ``git show
99f7e6e:model/prd_model.py`` and the inputs and intents of the current
case table. The following table gives the result for every case that
misses its intent before the fix. Every other case met its intent in
both, and the records of every case differ between the two models.

==================================  ==================================================  ================
Case                                Frozen model                                        Current model
==================================  ==================================================  ================
``restricted_u500_groups``          preambles 4 and 6 not detected, ghosts at 9 and 15  meets intent
``restricted_second_range``         preambles 44 and 46 not detected, ghosts at 48, 54  meets intent
``restricted_collision``            preamble 3 not detected, ghosts at 8 and 7          meets intent
``restricted_no_shift``             ghost detection at preamble 11                      nothing detected
``restricted_doppler_625``          preamble 20 not detected, ghost at 31               meets intent
``restricted_doppler_1340``         preamble 20 not detected, ghost at 31               meets intent
``u370_625_collision``              preamble 2 not detected twice, ghosts at 8 and 5    meets intent
``two_roots_u700_u500``             slot 1 preamble 36 not detected, ghost at 45        meets intent
``two_roots_u1_unrestricted_u500``  slot 1 preamble 34 not detected, ghost at 39        meets intent
``two_roots_u370_u838``             slot 1 preamble 20 (u = 838, half a bin) missed     meets intent
==================================  ==================================================  ================

The alias windows were also taken out of the current model alone, to
see which cases rest on them (finding C3). Without them
``restricted_doppler_625``, ``restricted_doppler_1340`` and
``u370_625_collision`` miss their user, whose peak lies in an alias
window. Forcing the components of the fit back onto the peak (the
centring of section 5.7 taken out) changed records but no case outcome,
so no case shows that the centring changes a decision. This is listed as
a weakness in the design review.

3. Changes
==========

==========================  ===========================================================
Item                        Change
==========================  ===========================================================
Specification, 5.3          n_shift, d_start, n_group, n_bar and the preamble count
                            from d_u and N_CS, at most 21 preambles for a restricted
                            root; the preamble positions S_v in 1/64 bin
Specification, 5.6          every preamble's own window and, for a restricted root,
                            its alias windows at +D and -D; one sum per run of bins
                            in one window; the window of the peak
Specification, 5.7          components centred on the preamble's own position
Specification, 5.9          SumThree from the runs of the peak's preamble; the timing
                            advance from the window that holds the peak; unrestricted
                            SumWinD = SumWinB with NoiseDen = Wb - 2
Model and cases             as above; three cases added, two replaced
==========================  ===========================================================

4. RTL changes after freeze
===========================

Each RTL change below was made in commit ba06e64, after the freeze at
42de97c, for the finding and failing case given.

==========================  ================================================  ==========================
Unit                        Change                                            Finding, failing case
==========================  ================================================  ==========================
``prd_root_setup``          takes the set flag; derives n_shift, d_start,     C1, C2:
                            n_group and n_bar on its divider during the       ``restricted_u500_groups``,
                            phase recurrence and walks the preambles; gives   ``restricted_no_shift``
                            the peak search the first window of each
                            family and the preamble count (0 for a root
                            with no restricted shift); still 1,609 cycles
``prd_peak_search``         three window trackers (own window, +D and -D),    C1, C3:
                            one sum and preamble number per run of bins,      ``restricted_doppler_1340``,
                            the window of the peak                            ``u370_625_collision``
``prd_decision``            SumThree from the runs of the peak's preamble,    C3, C4:
                            timing advance from the peak's window;            ``two_roots_u370_u838``
                            unrestricted SumWinD = SumWinB and NoiseDen =
                            max(1, Wb - 2); its divisions removed
``prd_fit``                 power items at the user's two positions other     C3, V1: model test
                            than the peak; components centred on the          ``alias peak Pl and Pr``
                            preamble's own position
``prd_divider``             cut to the fit's 4-bit quotient, the decision     C3
                            no longer dividing
``prd_cancel``              the record's gains from the component that        V4:
                            holds the peak (centre latched at the fit's       ``restricted_doppler_1340``
                            start)
``natural_prd``             wiring of the above                               --
==========================  ================================================  ==========================

5. Test on the RTL before and after
===================================

The frozen RTL (the design of commit aedb955, which holds the RTL of
42de97c) was built with the bench and cases of this change, in a
two-state build as ``tools/run_bench.sh`` makes it, and run on three of
its runs. Every run failed on its first restricted case:

=============  ==================================  ================================================
Run            First failing case                  First difference
=============  ==================================  ================================================
``multiuser``  ``restricted_collision``            record 0: preamble 8 and TA 2,820, expected 3
                                                   and 321
``doppler``    ``restricted_one_user``             record 2: in-window flag set and preamble 21,
                                                   expected step D passed at preamble 8
``workload``   ``two_roots_u700_u500``             record 2: preamble 17, expected step D passed
                                                   at preamble 0
=============  ==================================  ================================================

With the RTL of ba06e64 and later, ``tools/run_bench.sh`` passes all
24 runs (12 two-state, 12 four-state) on the same bench, at the commit
that adds the SRAM request checks. The unit tests ``run_front`` (6
passed, the labeller over 2,076 root configurations) and ``run_cancel``
(10 passed) pass too. The throughput and latency are unchanged: 36,672
cycles from root to root at the bench's clock and 18,494 cycles of
latency with no spread (bench run ``latency``).

6. Not checked here
===================

The frozen RTL was run on the three runs above only, not on every run.
