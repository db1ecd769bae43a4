.. =====================================================================
.. design_review.rst   Review of the plan, cases and their coverage
.. =====================================================================

==================================
Natural-PRD design review
==================================

1. Findings
===========

The plan was worked through case by case before the RTL was written. Each
finding that held is listed below with the failing case, its severity, the
fix now in the specification and the test or run that covers it. Items
are numbered F1 to F16 for reference from the test documents. The runs
are those of the self-checking testbench (``tb/README.rst``) and of the
flow (``runs/README.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 28 27

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Back-to-back one-root occasions at four lanes: the second occasion
       finished arriving at cycle 13,789 but could start only at 27,060, so
       its latency was 31,231 cycles against 17,960 from idle (spread
       13,271). At two lanes a one-root occasion reached about 43,500
       cycles.
     - high
     - The first root starts a fixed number of cycles after
       ``s_axis_tlast``, and ``s_axis_tready`` is high only while the
       engine is idle, so an occasion never waits for the engine.
     - bench runs ``latency`` and ``workload`` (full rate and gaps in
       ``s_axis_tvalid``; every occasion takes exactly 18,494 cycles,
       spread 0, figures printed)
   * - F2
     - One second-order phase recurrence cannot follow the bit-reversed
       read order: for u = 1 the correlator needs points 0, 512, 256, 768
       for word 0, and the recurrence gave 32 for the fourth point.
     - high
     - Four interleaved recurrences, one for each m in k = r + 256m.
     - correlator unit test against the model over all 1,024 points for
       u = 1, 129, 370 and 838, and the two-root case runs on those roots
   * - F3
     - u = 370 gives an alias offset of 196.50 bins. Rounded to 197, the
       half-bin error at 625 Hz leaves 44% of the alias energy after
       subtraction, which is reported as a ghost second user.
     - high
     - The alias offset carries six fraction bits into the fit and the
       template; the rounded value only marks the decision's alias bins.
     - model cases u = 370 at 625 Hz alone (no ghost) and with a second
       user 6 dB weaker, bit-exact in the case runs; the second case met
       its intent only after the alias windows of C3 (section 2)
   * - F4
     - Full-scale input (I = Q = 32,767 at a product angle of 0) gives a
       real part of 46,340, which wraps; (32,767 + 32,768) / 2 rounds to
       32,768 in a transform pass and wraps.
     - high
     - The correlator product is halved and rounded, and every pass
       saturates to plus or minus 32,767 after halving.
     - bench run ``fullscale`` (clipped subcarriers), bit-exact
   * - F5
     - A closed clock gate blocked the synchronous reset: with a record
       held by ``m_axis_tready`` low, ``rst_n`` reset the sequencer but
       not the output stage, and a record of the dropped occasion left
       after release.
     - high
     - Every clock gate is enabled while its domain is in reset.
     - bench run ``core_reset`` (reset while a record is held, in
       mid-transform and mid-cancellation)
   * - F6
     - A write issued in the first ``hclk`` cycle after ``hresetn`` rose
       was sampled while the internal reset was still asserted, got OKAY
       and was dropped.
     - high
     - The address phase is sampled without reset, and a data phase that
       starts during the internal reset gets wait states.
     - bench run ``ahb_reset`` (write and read in the first cycle after
       ``hresetn`` pulses of 3 and 12 cycles, with a second write
       pipelined behind the first, read back) and the smoke testbench's
       ``resets`` run (``make smoke-resets``)
   * - F7
     - An AHB reset during a pending commit reset the staging registers
       while the core copied them, so the core could take reset values or
       a mixture.
     - medium
     - A held copy without reset, loaded only while request and
       synchronized acknowledge are both low; commits refused after an
       AHB reset until the acknowledge is low.
     - bench run ``ahb_reset`` (``hresetn`` pulses at several offsets
       around a pending commit, configuration tag checked)
   * - F8
     - Window sums taken only on the first sweep judged a second user in
       the same preamble against the first user's energy: noise 2.48
       instead of about 1, so a user with SumWinD 25 failed.
     - medium
     - Every sweep recomputes the mean, the sliding sum and the window
       sums of the residual.
     - model case of two colliding users with the second 6 dB weaker,
       both detected, bit-exact in the case runs
   * - F9
     - A 14-bin sliding sum belongs to a 2,048-point transform; at 1,024
       points the ETU spread is 6.4 bins, so 14 bins sum twice the noise.
     - medium
     - The sliding-sum length is a register with reset value 7.
     - model ETU-like cases at lengths 7 and 14, bit-exact in the case
       runs
   * - F10
     - Two lanes and the pair's wrapper registers need 1,202 um2 but a
       12 um channel offers 1,008 um2; the 2,660 wrapper flops were not
       in the estimate; at FF every SRAM input is short of hold without a
       delay cell.
     - medium
     - Channels sized from their contents (about 27 um for the work-bank
       and profile pairs), wrapper registers in the estimate, a hold delay
       cell per SRAM input.
     - first placement run (channel density and congestion), first routed
       timing at FF (not yet run)
   * - F11
     - M5 straps joining the SRAM supply stripes put supply metal on a
       signal layer against the grid on M8 and M9.
     - medium
     - M9 straps cross each SRAM and reach its M4 stripes by stacked vias.
     - floorplan check of supply layers; static IR run (not yet run)
   * - F12
     - Unrestricted set, N_CS = 13, u = 355 (d_u = 26, two cyclic shifts):
       users at shifts 0 and 26 with equal delay. Fitting and subtracting
       the aliases of the stronger user removed the other user entirely.
     - high
     - A set-type bit per root. For an unrestricted root the joint fit is
       kept but only the peak's own component is subtracted, and the
       alias windows are left out of the decision.
     - model case u = 355 with users at shifts 0 and 26, both detected,
       bit-exact in the case runs; bench runs ``multiuser`` and
       ``malformed`` compare it bit for bit
   * - F13
     - An AHB slave whose address-phase registers load on every cycle
       lost a transfer held in wait states: the pipelined next address
       overwrote it, and a transfer held by another slave was taken
       twice.
     - high
     - The address phase is sampled only when ``ahb_hready`` is high, and
       a data phase pending when the AHB reset is entered is cleared.
     - bench run ``ahb_reset`` (address phase during ``ahb_hready`` low,
       pipelined transfer during wait states); in ``ahb_reset`` a write
       whose data phase still waits when a second AHB reset is asserted
       leaves the register at its reset value, and in ``commit`` a commit
       write held behind another slave's wait states gets OKAY and is
       taken once
   * - F14
     - After a core reset in mid-occasion, the rest of the front end's
       occasion was taken as a new one, shifted by 400 subcarriers.
     - high
     - ``s_axis_tlast`` always ends a frame; a frame of any length other
       than 839 is discarded and counted, and the next beat is
       subcarrier 0.
     - bench runs ``malformed`` (short and long frames) and
       ``core_reset`` (reset during input); in ``core_reset`` the rest of
       the cut frame, with ``s_axis_tlast`` on beat 838, follows the next
       commit, is discarded with ``FRAME_ERRORS`` 1, and the full occasion
       behind it is compared bit for bit
   * - F15
     - With the output FIFO full, raising ``s_axis_tready`` early let a
       new occasion arrive while the engine was held, so its fixed start
       could not be met.
     - high
     - ``s_axis_tready`` rises only after the previous occasion has
       ended, so no occasion waits for a held engine.
     - bench run ``backpressure`` (``s_axis_tready`` checked low while
       the occasion is held); the output FIFO is held full before the
       last iteration for 2,500 cycles while the next occasion is offered,
       and that occasion's latency is 18,494 cycles from its own
       ``s_axis_tlast``
   * - F16
     - The reset synchronizer's asynchronous assertion reached thousands
       of synchronous resets and clock-gate enables untimed, so an output
       could be corrupted at the assertion edge.
     - medium
     - The synchronizer output passes through two ordinary flip-flops on
       the free-running clock before any synchronous reset or gate enable,
       so assertion is timed too.
     - static timing of the reset pipeline (all paths from the pipeline
       flops are timed in ``func``); bench run ``core_reset`` (pulses from
       under one cycle to 20 cycles, outputs low within four edges of the
       fall, a held record beat withdrawn but never changed; the bench
       checks function only, not timing)

2. Review of the first full pass
================================

The routed design of the first full pass (run W5 on layout R6, RTL frozen
at commit 42de97c) was reviewed against TS 38.211 and the specification.
The findings are listed below in the same form. Each high and medium
finding has a test that was run on the design before the fix, failed
there and passes after it (``runs/restricted_windows.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 28 27

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Restricted cyclic shifts were a uniform grid v N_CS. For u = 500
       and N_CS = 46 (d_u = 99) TS 38.211, section 6.3.3.1, gives
       preambles at 0, 46, 290, 336 and 580. A user on C_2 = 290 was
       reported as preamble 7 with a timing advance 32 samples off, and
       grid window 2 (shift 92) is no preamble of the root.
     - high
     - The set-up derives n_shift, d_start, n_group and n_bar, and each
       preamble has its own window at C_v and two alias windows D bins
       either side (specification, sections 5.3 and 5.6).
     - model cases ``restricted_u500_groups`` (C_2 and C_4 of u = 500),
       ``restricted_second_range`` (u = 9, d_u = 373),
       ``restricted_collision`` and both two-root restricted cases: all
       miss their users in the frozen model and meet their intent now;
       bench runs ``multiuser``, ``workload`` and ``latency`` compare
       them bit for bit; labeller unit test over 2,076 root
       configurations, every bin
   * - C2
     - Restricted roots with no restricted shift (u = 129 with N_CS 46,
       d_u = 13; u = 1 with N_CS 15, d_u = 1) were processed as valid,
       and six cases and one unit set used them.
     - high
     - Such a root has no window, so it gives no detection, every record
       has the window flag low, and it still runs every step. The cases
       moved to valid roots, and ``restricted_no_shift`` keeps one.
     - model case ``restricted_no_shift`` (a ghost detection at
       preamble 11 in the frozen model, nothing now); bench run
       ``doppler`` checks that none of its records has the window or
       detected flag and that its schedule is unchanged
   * - C3
     - A peak on a Doppler alias was reported as another preamble:
       ``restricted_doppler_1340`` gave preamble 23 with TA 54.11 bins,
       and ``u370_625_collision`` lost both users.
     - medium
     - A peak in an alias window of preamble v is decided for v, with its
       timing advance from that alias window's start, and the fit and
       subtraction are centred on the preamble's own position.
     - ``restricted_doppler_625``, ``restricted_doppler_1340`` and
       ``u370_625_collision``: with the alias windows taken out of the
       model all three miss their user, and with them all meet their
       intent; bench runs ``doppler`` and ``multiuser``
   * - C4
     - An unrestricted user at half a bin failed step D: in
       ``two_roots_u370_u838`` SumWinD was PeakVal alone (75,916) while
       the window held both bins of the user, so
       16 x 75,916 x 15 < 208 x 92,340.
     - medium
     - For an unrestricted root SumWinD = SumWinB (the larger neighbour
       included) and NoiseDen = Wb - 2.
     - model case ``two_roots_u370_u838``: slot 1 missed in the frozen
       model, detected now; bench run ``workload``
   * - C5
     - Two mutants survived the sign-off mutant check: the core reset
       left out of the transform's valid tags (``prd_fft``), and bit 1
       of the transform tail count stuck at 1 (``prd_sequencer``).
     - medium
     - Better tests, with the design and the draw unchanged (below).
     - sequencer unit test (``tb/unit/run_sequencer.sh``): with the tail
       mutant 4 of its 6 scenarios fail ("transform clock on during a
       sweep or fit, 9 cycles after the last transform step"), without it
       all pass. The tag reset mutant stays listed as a survivor: the
       bench's SRAM request checks (``tools/run_bench.sh``) pass with it,
       and no proof of equivalence was reached (``tb/README.rst``,
       section 8)
   * - C6
     - Both kernel tables were placed 59 to 79 um east of lane 0, in the
       far lane pair, so lane 0 reached its table across the pair
       boundary.
     - low
     - Global placement holds each table's registers to a region in the
       channel of its lane, found by query of the profile banks, and
       pads the shared lookup cone (``doc/clones.rst``, section 3).
     - detailed placement stops if a table register stands outside its
       region and writes the medians: tables 0 and 1 at 198.0 and
       246.4 um against lanes 0 and 1 at 196.2 and 243.5 um (placement
       P7); the copy candidates listed on the routed database of run R8
       by ``make clone-report``

3. Review of the restricted-set change
======================================

The change of section 2 (windows, decision and fit) was reviewed as the
plan was: the specification and the change alone were worked through
concrete cases, with the reference model run on them. The findings that
held are listed below. Cases that showed no fault included the type A
formulas in both d_u ranges and at their boundaries, the example of
u = 500, every combination of d_u and N_CS for window wrap, overlap (at
most one bin, never within one family) and run count (at most 63
restricted and 64 unrestricted), and 100 noise-only occasions.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 28 27

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - For a peak in an alias window, Pl or Pr read the peak itself and
       the preamble's own position was never read. u = 500, N_CS 46, a
       user on C_2 with a Doppler of one subcarrier at low power: peak at
       bin 561 in the -D window, Pl = 758 (the peak), so SumWinA =
       2 PeakVal and the user was detected where the corrected positions
       fail step 1 and step D (20 of 30 seeds against 0 of 30).
     - high
     - Pl and Pr are the powers at the two of the user's positions
       p + (c - o) Dr that are not the peak (specification, section 5.9),
       in the model and the fit.
     - model test ``alias peak Pl and Pr`` (failed before the fix, got
       758 and 44, passes now); every case bit-exact in the bench
   * - V2
     - Unrestricted N_CS = 2 gives Wb = 2 and NoiseDen = Wb - 2 = 0, so
       step D never passes, however strong the user.
     - low
     - NoiseDen = max(1, Wb - 2).
     - model test ``N_CS 2 window bins``; not run on the RTL by a case
   * - V3
     - The noise reference is not exactly 3 Wb - 3 bins: a window holds
       Wb - 1 to Wb + 1 bins by rounding, and a neighbour of a peak in the
       first bin of a window can lie outside the preamble's windows
       (about 1 dB of noise bias in one unrestricted example).
     - low
     - None in release 1.0, which states the bias. Release 1.1 counts the
       bins exactly (specification, sections 5.9 and 5.10); its review is
       section 4.
     - ``noise_count_restricted``, ``noise_count_unrestricted``
   * - V4
     - The record of an alias peak carried the gains of the preamble's
       own position, which hold noise when the alias holds the energy,
       and the record does not say that the peak was an alias.
     - low
     - The record carries the gains of the component that holds the
       peak. The window offset is not in the record, since beat 0 has no
       free bit; the timing advance is counted from the alias window.
     - ``restricted_doppler_1340`` records, bit-exact in the bench
   * - V5
     - The set-up's new work had no cycle count or stated fixed length.
     - low
     - The specification states that the set-up takes 1,609 cycles for
       every root register, the shifts being derived during the phase
       recurrence.
     - set-up unit test (``root_setup_cycles`` 1,609)
   * - V6
     - Section 5.7 said the fit's correction term acts only for d_u of 3
       or less; it also acts for 839 - 2 d_u of 3 or less (u = 2,
       d_u = 419: the aliases lie 1.25 bins apart modulo 1,024).
     - low
     - Text corrected.
     - --

No case shows that the centring of the fit on the preamble's own
position (C3) changes a decision: with the centring taken out of the
model the records change but every case keeps its outcome. This is a
weakness of the case set, not a fault found.

4. Review of the noise-count change
===================================

The change of release 1.1, which makes the step D noise reference hold
exactly the bins that it counts, was reviewed as the plan was: the
specification and a statement of the change alone, with sections 5.3,
5.6, 5.9 and 5.10 implemented literally in a script of the review's own
to work the cases. The RTL, the model and the testbench were not read.
Cases that showed no fault included windows of Wb - 1 and Wb + 1 bins in
both sets (N_CS = 13, u = 500), peaks in the first and the last bin of a
window, peaks in the +D and -D windows, N_CS = 2 (W_q = 156, NoiseDen
held at 1), a root with Nwin = 0, a position on a bin lost to another
preamble (u = 367, N_CS = 16), a bin whose two windows belong to one
preamble (u = 256, N_CS = 59) and the five records of u = 93, N_CS = 8.
The script also found the enumeration figures of section 5.10 again,
and the bound-based Bins(v) and labels equal to those of section 5.6 for
every preamble of every root. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 28 27

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - The step table of section 5.10 did not say which two positions an
       unrestricted root tests. Read with the x_c of section 5.9 they
       are p - Dr and p + Dr: u = 500, N_CS 46, p = 1023, Pm > Pp gives
       NoiseDen 55 and NoiseNum 353,984 instead of 54 and 53,984, and
       step D differs for K_D from 3,232 to 20,806.
     - medium
     - The table states p - 1 and p + 1 for an unrestricted root, of
       which M keeps only q.
     - ``noise_count_unrestricted`` (peak in the first bin of window 5,
       larger neighbour in window 6) and the ``unrestricted_u200`` unit
       dumps, bit-exact; the review's own case is not run
   * - N2
     - Nothing stated that the records of release 1.1 are compared with
       a model of release 1.1, while the specification's section on the
       ECO kept the model of release 1.0. N_CS 13, p = 1009, Pm > Pp: NoiseNum is 0 in 1.0 and
       32,992 in 1.1, so the detected flag differs at K_D = 8,000.
     - medium
     - Section 10 states that the patch changes the model, regenerates
       the cases and dumps, and that the copy's testbench compares every
       record with it.
     - the bench of the ECO's sign-off (12 runs); ``make
       eco-noise-count``, in which both new cases fail on release 1.0 in
       the step D and detected flags alone
   * - N3
     - The ECO's cones are found by random simulation, and no stage was
       named that proves the result, so a register whose change shows
       only at a rare input (such as the tie Pm = Pp) could be missed.
     - medium
     - The ECO's stages (section 10.2 of the specification at commit
       c4da6a1, where the ECO runs) name the sign-off's equivalence of
       the final netlist with the resynthesized patched netlist, and the
       cones stage proves every join of a copied gate to a routed net
       that it can.
     - sign-off ``equiv`` and ``rtl``: they failed 17 registers on W7,
       where unproved joins had taken nets of other functions, and 15 on
       the release run V4, where a join had been accepted on random and
       biased values alone; such a join now needs the same inputs on
       both sides, and the equivalence tool proved layout X11 equal to
       the patched RTL (run Q1), and layout X12 too (run Q2); on V6
       equiv left 362 multiplier registers undecided, and on V8, with
       the patched netlist built from release 1.0's operator record, 98,
       and on V10, with the products that synthesis had built anew paired
       back into that record, 54, the two sine products of FFT butterfly
       1 (signoff/pending); rtl passed on all three
   * - N4
     - For a peak in no window, M does not hold p and the bounds formed
       from start 0 can reach past bin 1023 (u = 420, N_CS 3, Nwin = 0:
       the -D bound ends at 1026), against the text.
     - low
     - The text restricts both to a peak in a window and states that
       NoiseNum is 0 and NoiseDen 1 otherwise, whatever the bounds give.
     - ``restricted_no_shift`` (Nwin = 0), bit-exact; a peak in the gap
       of an unrestricted root is not run by a case
   * - N5
     - The step table gave the five loser records steps 3 to 9.
     - low
     - Steps 4 to 9: read one a step from step 4, counted a step later.
     - unit dumps ``restricted_u802`` and ``restricted_u583``, which hold
       loser records, bit-exact in the cancellation unit testbench (``make
       eco-units``); the case ``noise_count_five_losers``, whose sweeps
       fill all five records, bit-exact in the bench's ``multiuser`` run
   * - N6
     - Two figures for a root's cycles, 35,815 (section 9.2) and 36,672
       (the ECO's targets), with the difference unexplained.
     - low
     - Section 9.2 names both: 35,815 between roots of one occasion and
       36,672 across occasions, which includes the next input.
     - the ``workload`` run prints both
   * - N7
     - A merge separator and a second copy of the end of section 9.2
       were left at the end of the specification.
     - low
     - Removed.
     - the document reads without a warning in docutils (run by hand)
   * - N8
     - Section 5.9 cited labels from section 5.6, which did not define
       them.
     - low
     - Section 5.6 defines the label of a bin.
     - --

The tie Pm = Pp now decides which neighbour counts. The case
``noise_count_tie`` (Pm = Pp = 5,080, at the first bin of a window) runs
it bit-exact through the RTL in the bench's ``multiuser`` run, so the
rule that a tie takes p + 1 is exercised there. No unit dump holds a
tie.
