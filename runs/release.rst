.. =====================================================================
.. release.rst   Releases 1.0 and 1.1: clean rebuilds and sign-off
.. =====================================================================

==========================
Releases 1.0 and 1.1
==========================

Sections 1 to 4 record release 1.0, section 5 release 1.1.

1. Build
========

Release 1.0 is commit add06da, tagged ``v1.0``. A clean clone of it,
with ``build/`` linked to an empty folder, was rebuilt and signed off
with::

    make signoff THREADS=8
    signoff run signoff/natural_prd.toml --release --out build/signoff/release -j 8
    make THREADS=4 handoff

``make signoff`` ran every stage from synthesis to the GDS, the whole
sign-off run and the project's own checks, in 42 minutes on a host that
ran the continuous-integration test alongside. The flow gave the same
synthesized netlist (334214be9c8f) and final DEF (f9073a9df00e) as run
R9 in another work tree, so the flow repeats exactly at 8 threads.

2. Runs
=======

**V1** is the whole sign-off run of ``make signoff`` on that database.
It ended ``SIGNOFF PASS natural_prd: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults``, and every own check passed (floorplan,
scan shift, reset from X, SLVT share and utilization).

**V2** is ``signoff run signoff/natural_prd.toml --release`` on the same
database, in a folder of its own. It ended with the same verdict, ``SIGNOFF
PASS natural_prd: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults``, with the release flag set in its report and nothing
left unrun, and the same timing figures as V1. It took 50 minutes
alongside the hand-off run.

**H1** is ``make handoff`` on the same database (``runs/handoff.rst``,
section 7). Its MANIFEST names the synthesized netlist 334214be9c8f, the
DEF f9073a9df00e, commit add06da and a clean tree. The regenerated
integration figures, the layout picture (``make layout-picture``) and
the clone list (``make clone-report``) of this database were committed
after the tag.

3. Figures
==========

The figures of V1 are listed below. Timing is sign-off's, on its own
extraction, with 30 ps of setup and 8 ps of hold uncertainty on ``clk``.

==========================  ===============================================
Figure                      V1
==========================  ===============================================
Setup, SS                   +29.8 ps, ``u_fft.operand_j[34]`` to
                            ``u_fft.g_butterfly[1].product_cr[31]``
Setup, FF                   +298.3 ps
Hold, FF                    +7.5 ps, ``u_cancel.pb_addr[2]`` to
                            ``g_pb[0].u_pb.macro_addr[2]`` (both modes)
Hold, SS                    +25.4 ps, a scan input in the output stage
Shift setup, SS             +7.54 ns at 10 ns
Port-register skew, SS      12.3 ps for ``clk`` (at most 47.05 ps),
                            0.9 ps for ``hclk``
Clock insertion             220.3 ps at SS, 133.8 ps at FF (``clk`` mean)
Cells                       52,676 synthesized, 59,033 placed
Die area                    42,368 um2 (goal at most 42,400 um2)
Utilization                 57.41% at the floorplan, 58.74% routed
IR drop                     0.97% VDD, 0.89% VSS, fed at every M9 strap
Power, workload run         82.4 mW, 69.9 mW of it in the SRAMs (estimate)
DRC                         0 on the 93 of 465 windows the deck ran on
Mutants                     29 of 30 and 19 of 20 caught
Coverage                    99.34% of lines, 99.18% of branches
Throughput                  36,672 cycles a root (at most 40,000)
Latency                     18,494 cycles for every root count, spread 0
==========================  ===============================================

The thinnest margin is FF hold, +7.5 ps beyond the 8 ps uncertainty.
The router's extraction reads that end at +10.0 ps.

4. Excerpt of V1
================

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 73 s
    PASS  structure    7 of 7 items passed, 89 s
    PASS  design       14 of 14 items passed, 116 s
    PASS  equiv        6 of 6 items passed, 275 s
    PASS  coverage     3 of 3 items passed, 452 s
    PASS  parasitics   3 of 3 items passed, 463 s
    PASS  electrical   13 of 13 items passed, 463 s
    PASS  slack        45 of 45 items passed, 467 s
    PASS  corners      11 of 11 items passed, 467 s
    PASS  lvs          7 of 7 items passed, 524 s
    PASS  bench        16 of 16 items passed, 530 s
    PASS  crossings    10 of 10 items passed, 531 s
    PASS  grid         7 of 7 items passed, 598 s
    PASS  macros       7 of 7 items passed, 773 s
    PASS  placement    4 of 4 items passed, 790 s
    PASS  constrained  19 of 19 items passed, 999 s
    PASS  clocks       16 of 16 items passed, 999 s
    PASS  exceptions   3 of 3 items passed, 999 s
    PASS  sdc          21 of 21 items passed, 1000 s
    PASS  power        4 of 4 items passed, 1009 s
    PASS  ir           2 of 2 items passed, 1254 s
    PASS  routing      6 of 6 items passed, 1544 s
    PASS  rtl          7 of 7 items passed, 1760 s
    PASS  gatesim      24 of 24 items passed, 1848 s
    PASS  drc          3 of 3 items passed, 2040 s
    PASS  mutants      2 of 2 items passed, 2118 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS natural_prd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    slack   hold/func/FF   0.007476 ns (at least 0), u_cancel.pb_addr[2]$_DFF_P_/QN to g_pb[0].u_pb.macro_addr[2]$_DFF_P_/D
    slack   setup/func/SS  0.029819 ns (at least 0), u_fft.operand_j[34]$_DFF_P_/QN to u_fft.g_butterfly[1].product_cr[31]$_DFF_P_/D
    goals   die_area_um2 : 42368 (at most 42400)
    goals   bench_root_cycles : 36672 (at most 40000)
    goals   bench_max_latency_per_root : 18494 (at most 40000)
    mutants note: survivor 7 (all): rtl/prd_fft.sv:104: rst stuck at 0 in 'tag_valid[d] <= tag_valid[d - 1]'
    mutants note: survivor 106 (control): rtl/prd_sequencer.sv:293: bit 1 of 'transform_tail - 3'd1' stuck at 1

The own checks of ``make signoff`` ended with::

    PASS  scan chains      9 chains of 1615 1615 1615 1616 1615 1615 1615 1616 704, clocks pure
    PASS  shift            1680 cycles at 10 ns, every scan_out as traced
    PASS  reset from X     446 clk and 209 hclk samples after release, no control output unknown
    PASS  SLVT share       4782 of 59033 cells, 8.1% (at most 28%)
    PASS  starting utilization 57.41% at the floorplan (window 52 to 58% around 54%)
    PASS  routed utilization   58.74% after routing (502162 fill and decap cells left out)

5. Release 1.1
==============

5.1 Build
---------

Release 1.1 is commit 08d6b88. Clean clones, with ``build/`` linked to
an empty folder and HOME empty, were rebuilt and signed off with::

    make gds eco-gds THREADS=8
    make signoff THREADS=8 SIGNOFF_JOBS=12 ECO_SIGNOFF_FLAGS=--release
    make handoff THREADS=8

``make signoff`` runs the two sign-offs side by side, 6 cores each, and
then the own checks of both. The ECO's run carries the release bars, so
that it is the ``--release`` run of the ECO's configuration as well.
Both flows repeat exactly at 8 threads: each clone rebuilt the work
tree's databases bit for bit, release 1.0's DEF f9073a9df00e (layout R9)
and the ECO's layout.

5.2 Runs
--------

**V3** and **V4** are the sign-off runs of a first clone, of commit
cf6753c. V3 ended ``SIGNOFF PASS natural_prd: 28 passed``. V4, on layout
X10, failed equiv and rtl on the 15 bits of the set-up's new alias_q
register, whose enable had been joined to a net of another function
(``eco.rst``); every other check of V4 passed, frozen, slack, electrical,
clocks, drc and the goals among them. The cones stage was mended (commit
08d6b88) and the ECO rebuilt as X11.

**V5** and **V6** are the sign-off runs of a clean clone of commit
08d6b88 (layouts R9 and X11), and **H2** is ``make handoff`` on it. V5
ended ``SIGNOFF PASS natural_prd: 28 passed``. V6, with the release
bars, passed 27 checks, frozen (1,786 cells added, 225 removed, none
resized or moved, 3,143 nets rerouted), slack (setup +29.8 ps at SS,
hold +7.9 ps at FF), rtl, drc and all 20 goals among them, and failed
two:

::

    ERROR equiv        5 of 6 items passed, 1891 s
            error registers: 362 of 13910 registers' next states are undecided:
            u_cancel.g_lane[0].u_lane.product_ii[10], ... and 357 more
    FAIL  record       17 of 18 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them):
            cells_moved_beyond_resized
    SIGNOFF FAIL natural_prd_eco (not signed off): 27 passed; failed: equiv, record

The undecided registers are the lane multipliers, which the ECO keeps
as release 1.0 built them while the resynthesized patched netlist that
equiv compares against holds multipliers that synthesis built anew; the
rtl check, against the patched RTL, passed, and the equivalence tool
proves the routed netlist equal to the patched RTL (Q1, ``make
eco-equiv``). The row stands in ``signoff/pending`` with a reason that
starts with ``tool:``. The recording run had left out the one goal
figure (``cells_moved_beyond_resized``) that only a whole run computes;
its value from V6, 0, was added to ``runs/signoff.csv``. Release 1.1 is
therefore not signed off. H2 ended with every view written and read
back within tolerance; its MANIFEST names the synthesized netlist
5f2f0c7d4d86, the DEF 0ea1a89319b2, commit 08d6b88 and a clean tree, and
it ran before V6 had ended, so its integration figures leave the power
out.

The own checks of release 1.0 all passed in that clone. Those of the
ECO were still running there when this record was written; in the work
tree, on the same layout X11, eco_frozen.py, the SLVT share (8.0%), the
utilization, the reset from X, the scan shift through all nine chains
and ``make eco-equiv`` passed, and the
floorplan check failed on one item, the balance of the scan chains
(``clk chains from 1615 to 1803 long``), because the new registers join
the chains of their nearest registers. That miss is open.

In these clones the folder beside the repository holds no lock, so the
lock check printed N/A. **L1** ran the lock check alone on clones of
commits cf6753c and 08d6b88 beside the project's lock folder, and it
passed for both configurations at both commits.

5.3 DRC windows
---------------

The sign-off DRC checks 93 of the die's 465 windows a run, drawn by the
run's seed. No run found a violation, as the following table shows; the
windows are those that ``scripts/drc_windows.py`` maps the runs' clips
to (two clips of seed 2 fall in one window by their centres).

=====  ===================  ===============  ==========  =============
Run    Layout (GDS)         Draw             Violations  Windows, new
=====  ===================  ===============  ==========  =============
V4     X10 (ab64994a93c3)   the run's own    0           93
D1     X10 (ab64994a93c3)   ``--seed 2``     0           55 of 92
D2     X10 (ab64994a93c3)   ``--seed 3``     0           32 of 92
V6     X11 (898070534d47)   the run's own    0           93
D3     X11 (898070534d47)   ``--seed 2``     0     55 of 92
=====  ===================  ===============  ==========  =============

On layout X10 the three runs covered 180 of the 465 windows (38.7%). On
release 1.1's own GDS (X11), which differs from X10's in the cells and
wires of the ECO around the re-joined enable of alias_q and in its hold
cells, V6 and D3 covered 148 of the 465 (31.8%). The draws overlap (seed 3 added 32
windows to the 148 of the two runs before it), and a run of 93 windows
takes about an hour on two or three cores, so covering the die would
take about fifteen further runs; they were not run in the time of the
release, and the rest of the die stays unchecked by the deck.

6. Release 1.1, layout X12
==========================

6.1 Runs
--------

**V7** and **V8** are the sign-off runs of ``make signoff`` on a clean
clone of commit c9ee786, which rebuilt release 1.0's DEF f9073a9df00e
(layout R9) and the ECO's DEF ea1f3db38d37 (layout X12) bit for bit; V8
carries the release bars. V7 ended ``SIGNOFF PASS natural_prd: 28
passed``. V8 passed 28 checks, frozen (1,738 cells added, 220 removed,
none resized or moved, 2,976 nets rerouted), slack (setup +29.8 ps at
SS, hold +7.9 ps at FF), rtl, drc, record and all 20 goals among them,
and failed one:

::

    OPEN  equiv        5 of 6 items passed, 666 s   (F6, the same check alone)
            error registers: 98 of 13910 registers' next states are undecided:
            u_cancel.g_lane[1].u_lane.product_ii[10], ... and 93 more
    SIGNOFF FAIL natural_prd_eco (not signed off): 28 passed; failed: equiv

The row stands in ``signoff/pending`` with a reason that starts with
``tool:``; under the release bars nothing may be open, so the verdict is
FAIL. The undecided registers are the products of cancellation lane 1
and FFT butterfly 1, whose operators synthesis of the patched copy built
anew although it was given release 1.0's operator record (``eco.rst``).
Release 1.1 is therefore not signed off. The own checks of both
releases ran in that clone after the two runs and all passed: the
exact-count case failed on release 1.0 in the step D and detected flags
alone and passed on the ECO, the equivalence tool proved X12's netlist
equal to the patched RTL (Q2), the frozen table named the 302 added
registers and 220 removed cells, the floorplan check passed with chains
of 1,651, 1,651 and six of 1,650 (and 704 on hclk), and the scan shift,
reset from X, SLVT share (8.0%) and utilization (59.30%) passed.
``make signoff`` exits 1 because V8 failed.

**H3** is ``make handoff`` on the same clone: every view was written and
read back within tolerance, and its MANIFEST names the synthesized
netlist 7f20ccda1ea4, the DEF ea1f3db38d37, commit c9ee786 and a clean
tree. ``doc/integration_figures.rst`` is its output.

6.2 DRC windows
---------------

On the GDS of X12 (4dea0bfef19e), the drc check ran alone on seeds 2 to
8, each in its own output folder, three or four side by side. No run
found a violation. The windows are those that ``scripts/drc_windows.py``
maps the runs' clips to.

=====  ===============  ==========  =============  ============
Run    Draw             Violations  Windows, new   Covered
=====  ===============  ==========  =============  ============
V8     the run's own    0           93             93
D4     ``--seed 2``     0           55 of 92       148
D5     ``--seed 3``     0           31 of 92       179
D6     ``--seed 4``     0           16 of 92       195
D7     ``--seed 5``     0           24 of 92       219
D8     ``--seed 6``     0           14 of 92       233
D9     ``--seed 7``     0           5 of 93        238
D10    ``--seed 8``     0           6 of 91        244
=====  ===============  ==========  =============  ============

Together they cover 244 of the 465 windows (52.5%). No draw took any of
the 96 windows that lie wholly over an SRAM, whose layout the deck does
not hold (the SRAMs are black boxes, taken as their LEF pins), so the
draws come from the other 369, of which they cover 66%. The last seeds
added 5 and 6 new windows each, so covering the remaining 125 by further
draws would take many more runs of about 16 minutes on three cores; they
were not run for this release, and those windows stay unchecked by the
deck.


7. Release 1.1, layout X13
==========================

7.1 Runs
--------

**V9** and **V10** are the sign-off runs of ``make signoff`` on a clean
clone of commit 8ddb9de, which rebuilt release 1.0's DEF f9073a9df00e
(layout R9) and the ECO's DEF 1a704e5a2f2b (layout X13) bit for bit; the
work tree's build gave the same DEF and GDS. V10 carries the release
bars. V9 ended ``SIGNOFF PASS natural_prd: 28 passed``. V10 passed 28
checks, frozen (1,781 cells added, 222 removed, none resized or moved,
3,060 nets rerouted), slack (setup +29.8 ps at SS, hold +7.8 ps at FF),
rtl, drc, record and all 20 goals among them, and failed one:

::

    ERROR equiv        5 of 6 items passed, 1642 s
            error registers: 54 of 13910 registers' next states are undecided:
            u_fft.g_butterfly[1].product_si[10], ... and 49 more
    SIGNOFF FAIL natural_prd_eco (not signed off): 28 passed; failed: equiv

The undecided registers are now only the two sine products of FFT
butterfly 1, ``product_si`` and ``product_sr`` (27 bits each). The three
products of cancellation lane 1, undecided on V8, were proved, as
synthesis built them from release 1.0's record lines (``eco.rst``).
The row stands in ``signoff/pending`` with a reason that starts with
``tool:``; under the release bars nothing may be open, so the verdict is
FAIL, and release 1.1 is still not signed off. ``make signoff`` exits 1
because V10 failed.

The own checks of both releases ran in that clone after the two runs
and all passed: the exact-count case failed on release 1.0 in the step D
and detected flags alone and passed on the ECO, the equivalence tool
proved X13's netlist equal to the patched RTL (Q3), the frozen table
named the 302 added registers and 222 removed cells, the floorplan check
passed with chains of 1,651, 1,651 and six of 1,650 (and 704 on hclk),
and the scan shift, reset from X, SLVT share (8.0%) and utilization
(59.30%) passed.

**H4** is ``make handoff`` on the same clone: every view was written and
read back within tolerance, and its MANIFEST names the synthesized
netlist a90f0f380028, the DEF 1a704e5a2f2b, commit 8ddb9de and a clean
tree. ``doc/integration_figures.rst`` is its output; against H3 the clock
insertion and the port budgets moved by up to 1.9 ps, and the block's
worst shift-mode hold at FF is now 8.0 ps at ``scan_in[6]`` (11.0 ps at
``ahb_hwdata[16]`` on H3).

7.2 DRC windows
---------------

On the GDS of X13 (6b5cb8a43945), the drc check ran alone on seeds 2 to
11, each in its own output folder: seeds 2 to 5 two side by side beside
the sign-off runs, seeds 6 to 11 three side by side at 3 threads each. The windows are those that ``scripts/drc_windows.py`` maps the
runs' clips to. The runs D4 to D10 of section 6.2 were on X12's GDS,
which differs from X13's in the cells and wires of the ECO, so they are
not counted here.

=====  ===============  ==========  =============  ============
Run    Draw             Violations  Windows, new   Covered
=====  ===============  ==========  =============  ============
V10    the run's own    0           93             93
D11    ``--seed 2``     0           55 of 92       148
D12    ``--seed 3``     0           32 of 92       180
D13    ``--seed 4``     0           16 of 92       196
D14    ``--seed 5``     0           23 of 92       219
D15    ``--seed 6``     0           14 of 92       233
D16    ``--seed 7``     0           4 of 93        237
D17    ``--seed 8``     0           6 of 92        243
D18    ``--seed 9``     0           4 of 93        247
D19    ``--seed 10``    0           3 of 93        250
D20    ``--seed 11``    0           3 of 93        253
=====  ===============  ==========  =============  ============

Together they cover 253 of the 465 windows (54.4%). Of the 212 windows
that stay unchecked, 64 lie wholly over an SRAM outline of the DEF, 90
partly over one and 58 clear of the SRAMs; no draw took a window wholly
over an SRAM, whose layout the deck does not hold. The last four seeds
added 3 to 6 windows each, so the draws have nearly stopped finding new
windows, and no further seeds were run. The 148 unchecked windows that
hold standard cells (partly over an SRAM or clear of one) stay unchecked
by the deck on X13. The count of 96 windows over the SRAMs in section
6.2 was an estimate; the SRAM outlines give the 64 above, and 104
windows that are at least 90% covered by one.


8. Release 1.1, commit b4aa601
==============================

8.1 Runs
--------

Commit b4aa601 adds the cases ``noise_count_tie`` and
``noise_count_five_losers`` to the patched copy, with the ``multiuser``
run of the patched testbench taking both, and ``make eco-units``, which
runs the copy's unit testbenches. The RTL, the scripts and the layouts
are those of commit 8ddb9de. **V11** and **V12** are the sign-off runs
of ``make signoff`` on a clean clone of b4aa601 (48 minutes at 8
threads, 14 sign-off cores), which rebuilt DEF f9073a9df00e (R9), DEF
1a704e5a2f2b and GDS 6b5cb8a43945 (X13) and netlist a90f0f380028 bit
for bit. V12 carries the release bars. V11 ended ``SIGNOFF PASS
natural_prd: 28 passed``. V12 passed 28 checks and all 20 goals and
failed equiv alone, on the same 54 registers as V10:

::

    ERROR equiv        5 of 6 items passed, 965 s
    PASS  mutants      2 of 2 items passed, 1780 s
    PASS  goals        20 of 20 items passed, 0 s
    SIGNOFF FAIL natural_prd_eco (not signed off): 28 passed; failed: equiv

The new cases kill the four mutants of the new logic that survived V10,
as the following table shows. The survivors of V12 are the transform's
valid tag reset and the sequencer's tail count, both release 1.0 logic
(``tb/README.rst``, section 8).

==============================  ==========  ==========
Figure                          V10         V12
==============================  ==========  ==========
Mutants, all                    93.3%       96.7%
Mutants, control                80.0%       95.0%
Line coverage                   99.37%      99.37%
Branch coverage                 99.16%      99.16%
Bench runs                      16 passed   16 passed
==============================  ==========  ==========

The own checks of both releases ran in that clone after the two runs and
all passed: ``make eco-noise-count`` (release 1.0 fails in the step D
and detected flags alone, the ECO passes), ``make eco-units`` (6, 14 and
6 passed), the equivalence tool's proof of X13 against the patched RTL
(**Q4**, EQUIVALENT), the frozen table (302 added registers, 222
removed cells), and the floorplan, scan shift, reset from X, SLVT share
and utilization checks of both layouts. ``make signoff`` exits 1 because
V12 failed. The DRC runs of section 7.2 hold for this GDS, which is the
same file.


8.2 Hand-off
------------

**H5** is ``make handoff`` on the same clone after V11 and V12 (8
minutes 46 seconds). Its MANIFEST names the synthesized netlist
a90f0f380028, the layout 1a704e5a2f2b and commit b4aa601 with a clean
tree. The views and figures are those of H4 but for the commit that the
integration figures name (``doc/integration_figures.rst``).


9. Release 1.1 again, commit 13dc7f8
====================================

The build folder of the work tree was lost with its machine, so every
result was rebuilt. **V13** and **V14** are the sign-off runs of ``make
signoff`` on a clean clone of commit 13dc7f8, which changes only
records over b4aa601 (115 minutes at 8 threads and 14 sign-off cores,
the two sign-offs side by side for about an hour of it).
The clone rebuilt DEF f9073a9df00e (R9), DEF 1a704e5a2f2b and GDS
6b5cb8a43945 (X13) and netlist a90f0f380028 bit for bit. V14 carries
the release bars and retried the pending equiv row with the same
sign-off version (1.6d). V13 ended ``SIGNOFF PASS natural_prd: 28
passed``; V14 passed 28 checks and all 20 goals and failed equiv alone,
on the same 54 registers as V10 and V12:

::

    ERROR equiv        5 of 6 items passed, 969 s
            error registers: 54 of 13910 registers' next states are undecided:
            u_fft.g_butterfly[1].product_si[10], ... and 49 more [open: tool: ...]
    PASS  goals        20 of 20 items passed, 0 s
    SIGNOFF FAIL natural_prd_eco (not signed off): 28 passed; failed: equiv

Every figure of V13 and V14 equals that of V11 and V12: setup +29.8 ps,
hold +7.5 ps (1.0) and +7.8 ps (1.1), power 82.4 and 82.8 mW, IR drop
0.97%, mutants 96.7% and 95.0% on both, cells added 1,781, removed 222,
resized and moved 0, nets rerouted 3,060, no DRC violation in the run's
draw. The own checks of both releases ran in the clone after the two
runs and all passed, **Q5** (the equivalence tool's proof of X13 against
the patched RTL, EQUIVALENT) among them; ``make eco-noise-count`` again
showed release 1.0 failing in the step D and detected flags alone.
``make signoff`` exits 1 because V14 failed. The probes of the
synthesis that ran beside this clone are in ``eco.rst``, section 2.

**H6** is ``make handoff`` on the same clone after V13 and V14 (21
minutes). Its MANIFEST names the synthesized netlist a90f0f380028, the
layout 1a704e5a2f2b and commit 13dc7f8 with a clean tree; the GDS is
6b5cb8a43945 again, and the figures are those of H5 but for the commit
that the integration figures name (``doc/integration_figures.rst``).
