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
       user 6 dB weaker, bit-exact in the case runs; the second case
       misses its intent in the model (a listed miss of the case
       document), because the first user's alias lies in no window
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
       ``hresetn`` rises, read back)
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
