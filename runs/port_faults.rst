.. =====================================================================
.. port_faults.rst   Release 1.3: two port faults and one layout
.. =====================================================================

==============================================
Release 1.3: two port faults and one layout
==============================================

1. Faults
=========

Two port faults were found in ``prd_ahb_regs`` and ``prd_axis_in``,
which are the same in releases 1.0, 1.1 and 1.2.

The AHB slave returned its data phase to IDLE on a reset entry, or once
a phase had waited seven cycles in reset, with priority over a transfer
taken in that same cycle. After an ``hresetn`` pulse of nine cycles or
more the wait count is full and the internal reset lasts three or four
edges after ``hresetn`` rises, so every transfer taken there ended at
once with OKAY and was lost. Commit 7e7410f qualifies the drop with the
transfer not being taken, so only a data phase that is already open is
dropped.

``s_axis_tready`` was registered from the sequencer's ``accept`` alone.
A commit request that reached the core in the cycle that took a frame's
first beat, or the cycle before, lowered ``accept`` before that beat was
counted, and the port closed for one cycle inside the frame. The same
commit keeps the port open from a frame's first beat to its end.

Commit ac550f2 adds the tests (``tb/README.rst``, sections 4.4 and
4.5): writes pipelined in the first ``hclk`` cycle after a 12-cycle
``hresetn`` pulse, and four commit writes that end from one cycle before
to two cycles after the first beat of a frame that follows an occasion
at once. Every run also checks that ``s_axis_tready`` stays high from a
frame's first beat to its ``s_axis_tlast``. The results before and after
the mend are listed in the following table (two-state and four-state
simulator, 24 runs each in the base tree, 12 in the patched copy).

=====================================  ==============================  =========================
Run                                    RTL before 7e7410f              RTL of 7e7410f
=====================================  ==============================  =========================
``ahb_reset``, base tree, 941 ps       fails: no wait state after the  passes
                                       12-cycle pulse, write reads 0
``commit``, base tree, 941 ps          fails: ``s_axis_tready`` low    passes
                                       at beat 1 (write ending at the
                                       first beat) and at beat 2 (one
                                       cycle after)
both, patched copy, 941 and 869 ps     fail as above                   pass
other 20 runs, base tree               pass                            pass
smoke ``resets`` run                   fails: ``read 0x020 = 0,        passes
                                       expected 0xe6``
fault self-test                        --                              26 of 26 caught
=====================================  ==============================  =========================

The smoke testbench's lint fails on 37 unused-signal warnings in six
modules, before and after the mend. No make target runs it, and ``make
smoke-resets`` runs the ``resets`` run without it (``tb/README.rst``,
section 10).

2. Layouts
==========

The mend changes the RTL of every release, so the patched copy is laid
out once, afresh, by the grade's flow at 869 ps (``make fast-gds``), and
the one layout is signed off at 941 ps and at 869 ps. Release 1.0's
layout and release 1.1's ECO are no longer built. Every layout run was
made on 2026-12-24 at 8 threads from netlist dc495ec4aef7 (52,791 cells
by the synthesis tool's count, 52,781 by sign-off's, met at 869 ps with
3 ps to spare by the synthesis estimate).

**L1** kept the grade's settings (DEF not kept): +20.7 ps placed with
ideal clocks, +21.4 ps setup and +10.0 ps FF hold on the router's
extraction of the final database, 59,561 cells, 11.5% SLVT. **F10**, the
slack, electrical and clocks checks of both configurations on L1,
passed slack (setup +27.1 ps at 869 ps and +99.1 ps at 941 ps, hold
+7.8 ps at FF) and failed electrical:

::

    fail slew/func/SS: 25 pins over; worst scan_enable_l1_9/A 0.376 ns (at most 0.32), scan_enable_l1_14/A 0.3756 ns (at most 0.32)

With 581 leaf buffers the scan_en tree had 25 buffers at its first level,
so one upper net (``scan_enable_l2_0_net``) reached 24 of them across
the die from a BUFx4 in its middle (72 fF of wire). The router's own
extraction read 0.125 ns there, so its repair never saw a violation.
The stitch now gives a buffer above the leaves six loads
(``scan_upper_fanout`` in ``flow/config_fast.tcl``), which keeps the
upper nets short.

**L2**, with that tree, placed at +27.3 ps and stopped at global
routing: the routes after repair (136 buffers, 721 hold buffers) left
one M4 edge over its capacity at (141, 29 um), in the channel between
the work banks, whose first routes already filled 93% of what detailed
routing can fill. The channel was widened from 40 to 44 um, which leaves
the macro row an east margin of 16.4 um.

**L3** routes without overflow (tightest area 91%) and ends at +23.8 ps
setup at SS and +10.0 ps hold at FF on the router's extraction, DEF
57b03df6d172, GDS f2725911f7e5, 59,396 cells, 11.3% SLVT and 54.8%
utilization at the floorplan. **F11**, the frozen, electrical, slack and
clocks checks of both configurations on L3, passed all of them: setup
+29.6 ps at 869 ps and +101.6 ps at 941 ps, hold +5.2 ps at FF.

The layouts are compared in the following table (ps; the final columns
are the router's extraction, the last two sign-off's).

=====  ==========  ========  ========  ========  =====  ======  ======  ======
Run    Placed      Final     Final FF  Overflow  SLVT   Cells   Setup   Hold
       (ideal)     setup SS  hold                %              869 ps  FF
=====  ==========  ========  ========  ========  =====  ======  ======  ======
L1     +20.7       +21.4     +10.0     0         11.5   59,561  +27.1   +7.8
L2     +27.3       --        --        1         --     --      --      --
L3     +15.8       +23.8     +10.0     0         11.3   59,396  +29.6   +5.2
=====  ==========  ========  ========  ========  =====  ======  ======  ======

The copy stage kept no register copy in L3, and ``make
fast-clone-report`` on its final database gives every candidate at least
32 ps more than the design's worst path (Natural-PRD register copies,
section 6).

3. Sign-off
===========

**Y3** and **Y4** ran the bench, size, placement, routing, power, slack,
sdc, constrained and exceptions checks of the 941 ps and the 869 ps
configurations on L3 with ``--record``, which wrote their figures into
``runs/signoff.csv`` (commit f6ac27b). All passed.

**V22** and **V23** are the two sign-off runs of ``make signoff
THREADS=8 SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--release
GRADE_SIGNOFF_FLAGS=--release`` on a clean clone of commit f6ac27b
beside the project's own folder of locked limits. The clone rebuilt L3
bit for bit (netlist dc495ec4aef7, DEF 57b03df6d172, GDS f2725911f7e5)
in about 15 minutes, and each run took 37 minutes with 7 cores, beside
CI on another clean clone (581 s, passed). Both ended SIGNOFF PASS with
the release bars:

::

    SIGNOFF PASS natural_prd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS natural_prd_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

Their main figures are listed in the following table.

=====================================  ==================  ==================
Figure                                 V22, 941 ps         V23, 869 ps
=====================================  ==================  ==================
Setup slack, SS / FF                   +101.6 / +301.0 ps  +29.6 / +229.0 ps
Hold slack, functional FF / SS         +8.1 / +18.2 ps     +8.1 / +18.2 ps
Hold slack, scan shift FF              +5.2 ps             +5.2 ps
Clock skew, port-register skew         23.0, 9.6 ps        23.0, 9.6 ps
Static IR drop                         0.62% (4.3 mV)      0.67% (4.7 mV)
Power on the workload                  82.8 mW             86.2 mW
``root_cycles``                        36,672              36,680
Latency, spread                        18,494, 0           18,494, 0
Mutants caught, all and control        96.7%, 95.0%        96.7%, 95.0%
Coverage, lines and branches           99.4%, 99.2%        99.4%, 99.2%
DRC                                    0 on 93 windows     0 on 93 windows
=====================================  ==================  ==================

The project's own checks then passed on L3: floorplan, scan shift
through all nine chains (1,715 cycles), reset from X, SLVT share
(11.3%), utilization (57.72% at the floorplan, 59.13% routed), frozen
pins (316), the exact-count check and the smoke testbench's reset run
(Natural-PRD own checks, section 6).

**H10** is ``make handoff`` on the same clone at commit f6ac27b, which
wrote the views under the 941 ps constraints, every read-back within its
tolerance (clean tree). **H11**, ``make fast-handoff`` there, stopped on
the waiver of the scan_in[7] model side at SS in scan shift, which
belonged to layout K5 and matches no side of L3 outside the tolerance:

::

    FAIL  waiver shift_ss:scan_in[7]:hold matches no model side outside the tolerance

Commit f879f9c removes the waiver, and **H11b**, ``make fast-handoff`` on
the clone pulled to that commit, wrote the views under the 869 ps
constraints with every read-back within its tolerance and no waiver
(clean tree at f879f9c). In both, the models read the port slacks from
16.60 ps worse to 0.62 ps better than the block, against the tolerance
of 20 ps worse and 1.0 ps better.

**D31** stands for five drc runs alone on L3's GDS in the same clone,
with seeds 2 to 6 at 2 cores each (about 31 minutes each, beside the
hand-offs). None found a violation. With the runs' own window set they
checked 230 of the die's 465 windows (49.5%), as
``scripts/drc_windows.py`` counts them:

::

    build/signoff/natural_prd_fast: 93 clips, 92 windows, 92 not checked before, 92 covered so far
    build/signoff/drc_seed6: 93 clips, 92 windows, 11 not checked before, 230 covered so far
    covered 230 of 465 windows (49.5%)

4. Not checked
==============

* 235 of the 465 windows of L3's GDS were not checked for DRC, among
  them those wholly over an SRAM, whose layout is an empty cell.
* The commit test places its writes on the grid of ``hclk`` at four
  ``clk`` periods, with one root and ``m_axis_tready`` high, and accepts
  either configuration for the writes that end at or before the first
  beat. Its figure of 35,819 cycles from ``s_axis_tlast`` to the next
  frame's first beat is the design's schedule, so a change of schedule
  fails it as void.
* Release 1.0's layout R9 and release 1.1's layout X13 were not rebuilt
  or signed off again; they carry both faults.
