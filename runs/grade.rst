.. =====================================================================
.. grade.rst   Layout of the 1.15 GHz grade
.. =====================================================================

==================================
The 1.15 GHz grade
==================================

1. Inputs
=========

The grade is release 1.1's function, the patched copy that make builds
under ``build/eco``, laid out afresh with ``clk`` at 869 ps
(``constraints/natural_prd_fast_func.sdc``, which differs from the
functional constraints of release 1.0 in the period and in the bounds
that count one core period). The flow is that of release 1.0, run by
``make fast-TARGET`` into ``build/fast`` with the settings of
``flow/config_fast.tcl`` read last. Every run below was made on
2026-12-23 at 8 threads, but for K2 and T1 (6 and 3 threads to global
routing); K3 at 3 and at 8 threads gave the same DEF byte for byte. The
path classes are the worst setup slack at SS of ``make fast-path-classes``
(``flow/path_classes.tcl``): on the detailed placement with ideal clocks
and placement wires, and on the final database with the built tree and
the router's extraction.

2. Runs
=======

**K1** is the flow unchanged at 869 ps: synthesis at the default effort
(netlist ebda609f0740, 55,294 cells, met with 2 ps to spare by the
synthesis estimate), +16.8 ps placed, +19.0 ps after repair on global
routes and +22.8 ps on the final database (DEF c7c198d3b5fb, 61,635
cells, 9.7% SLVT). Its starting utilization was 58.18%, over the
window of 52 to 58% that ``make check-utilization`` holds the locked
outline to, because the netlist is 103 um2 larger than release 1.1's
at 941 ps.

**Y1** was a whole sign-off run on K1. It failed three checks. Its pins
and pin order were not release 1.1's (202 pins moved), since the
floorplan placed the pins afresh for the new netlist. The slew at SS on
the inputs of the second level of the scan_en tree was up to 0.44 ns
against the limit of 0.32 ns. ``record`` had no row for the grade.
Every other check passed, slack among them. The synthesized netlist was
rebuilt for K2 while Y1 still ran, so its equiv, rtl and gatesim items
read a mix of two netlists, and Y1 is kept only for these three faults.

**K2** builds the netlist at high effort (``SYNTH_EFFORT=high``, netlist
27e808fe6e77): 53,324 cells and 153 um2 less, met with 4 ps to spare,
and +17.6 ps placed. Its global routing ended one track over the
capacity of one edge in the transform's channel (130.0, 34.8 um), where
the congestion map shows two round hot spots of the butterflies'
products. **T1** lowered the placement density from 0.62 to 0.58 and
moved the overflow to the mouth of the PB0 and PB1 channel instead, so
it was not kept.

**K3** widens the channel between the work banks from 36 to 40 um,
which the east margin of 24.4 um can give. Global routing ends without
overflow, the tightest area at 99% of what detailed routing can fill,
and the final database reads +22.1 ps (DEF f8635c9b90bd, 59,592 cells,
14.2% SLVT), with 57.80% starting utilization.

**K4** places the pin shapes of release 1.1 from ``flow/frozen_pins.tcl``,
which ``scripts/frozen_pins.py`` writes from the final DEF of release
1.1 (``make check-frozen-pins`` writes it again and compares). The
placement with ideal clocks read -18.8 ps on a squarer of lane 1, which
the repair after the tree closed; the final database reads +24.2 ps
(DEF 977a26dbfe15). **F8**, the frozen, electrical and slack checks
alone, passed the frozen pins and order and the slack (+29.2 ps setup
at SS, +7.9 ps hold), and failed on the same slew into the scan_en tree
(0.40 ns). The two top nets of that tree each reach about twelve
buffers across the die, and they were held from repair with the rest of
the tree.

**K5** opens those two nets for the repair after the tree
(``scan_enable_open_upper``), which put one buffer on each. **F9**
passed frozen, electrical and slack: setup +29.1 ps at SS, hold
+8.2 ps. K5 is the grade's layout (netlist 27e808fe6e77, DEF
aa0bfeb35a8d, GDS 3e0f8bd500d8, 59,905 cells, 11.9% SLVT, 59.2%
utilization routed).

3. Path classes
===============

The worst setup slack of each class at 869 ps is listed in the following
table, in ps. The placed columns have ideal clocks, the final ones the
built tree; lane fan-out starts at the registers that feed the lanes
(template, kernel, token and the lanes' gain registers).

==========================  ========  ========  ========  ========  ========  ========  ========
Class                       K1 placed K1 final  K2 placed K3 placed K3 final  K4 placed K5 final
==========================  ========  ========  ========  ========  ========  ========  ========
SRAM read to first register 552.6     527.4     535.1     533.5     524.1     534.4     540.9
Read data to logic          341.8     291.3     352.0     388.4     345.4     325.6     352.5
Register to SRAM input      567.2     505.6     563.0     556.5     486.5     573.1     480.2
Correlator products         19.2      23.6      21.8      20.9      22.7      29.0      24.0
Butterfly products          20.1      24.3      17.6      20.0      22.5      22.6      23.8
Lane template products      16.8      22.8      23.3      21.5      22.1      37.5      25.6
Squarers                    34.3      32.7      34.3      32.4      44.0      -18.8     33.6
Running maximum             156.4     129.6     159.2     141.0     71.0      119.2     93.4
Lane fan-out                16.8      22.8      23.3      21.5      22.1      37.5      25.6
Input ports                 176.5     91.8      176.4     175.4     144.3     157.2     76.7
Output ports                235.5     205.2     212.7     218.7     182.5     223.2     161.2
Whole design                16.8      22.8      17.6      20.0      22.1      -18.8     23.8
==========================  ========  ========  ========  ========  ========  ========  ========

The SRAM paths keep more than 480 ps, because every read is registered
at the macro and every input comes from a register beside it. The three
product classes end within 2 ps of each other on every final database,
so no single class sets the clock. The running maximum keeps 93 ps or
more, in one cycle as the architecture fixes it. No RTL change was made,
because no class missed after the layout changes.

4. Means not used
=================

No register copy was made (``doc/clones.rst``, section 6). Useful skew
was not built into the trees: on K5 the capture registers of the 30
worst endpoints have at least 77 ps of setup slack on the paths that
they start, so a later clock at those registers could move slack to the
product classes, but the grade meets its clock with 29 ps at sign-off
without it, and the hold cells and clock checks that it would cost were
not weighed. The SLVT share rose from 9.7% (K1) to 11.9% (K5), within
the 28% of the specification.

5. Release 1.2
==============

5.1 Sign-off on K5
------------------

**Y2** is the whole sign-off run of ``signoff/natural_prd_fast.toml`` on
K5 in the work tree, with ``--record``, which wrote the grade's rows of
``signoff.csv``. It ended ``SIGNOFF PASS natural_prd_fast: 29 passed``
(record had no row to compare, so it passed on the rows that it wrote).
Its figures are those of V17 and V20 below. The power on the
workload at 869 ps was 86.2 mW: 72.3 mW in the SRAMs (the fixed
allowance of 40.0 mW and 32.3 mW of their own view) and 13.9 mW in the
standard cells (9.3 internal, 4.5 switching, 0.1 leakage, 3.2 of it in
the clock network), against 12.9 mW in release 1.1's standard cells at
941 ps (V21) (``doc/power_releases.rst`` gives the three releases from V18 to
V20). The IR drop was 1.09% (7.6 mV) and the SLVT share 11.9%.

5.2 Clean checkouts
-------------------

**V15**, **V16** and **V17** are the three sign-off runs of ``make
signoff THREADS=8 SIGNOFF_JOBS=14 ECO_SIGNOFF_FLAGS=--release
GRADE_SIGNOFF_FLAGS=--release`` on a clean clone of commit 93d9cbf. The
clone rebuilt release 1.0 (netlist 334214be9c8f, DEF f9073a9df00e),
release 1.1 (netlist a90f0f380028, DEF 1a704e5a2f2b, GDS 6b5cb8a43945)
and the grade (netlist 27e808fe6e77, DEF aa0bfeb35a8d, GDS
3e0f8bd500d8) bit for bit, in 20 minutes. The drc runs of section 5.3
ran beside the three sign-offs, and the kernel ended V15, release 1.0's
run, for lack of memory 20 minutes in, after its equiv had passed.
V16, with the release bars, retried the pending equiv row with sign-off
1.6d and failed it again, on the same 54 registers, with every other
check passed (``SIGNOFF FAIL natural_prd_eco: 28 passed; failed:
equiv``). V17, with the release bars, ended ``SIGNOFF PASS
natural_prd_fast: 29 passed; not applicable: lock, antenna, rebuilt,
levels, faults`` after 91 minutes (V16 took 94); lock had nothing to compare from that clone's
location, and ``signoff lock`` in the work tree at the same commit
ended ``LOCK PASS`` (23 locked files, no pending row beyond the list).

**V18**, **V19** and **V20** are the three sign-off runs of the same
``make signoff`` command line on a clean clone of commit 7fcff29,
release 1.2, which adds ``make power-table`` and its script to 93d9cbf
and changes nothing that the flows read. That clone lay where sign-off finds the locked files, so lock had
them to compare. It
rebuilt the three layouts bit for bit again (20 minutes), and nothing
ran beside the three sign-offs but the end of V15 to V17's own checks.
The kernel ended V19, release 1.1's run, for lack of memory 9 minutes
in, after size, structure and design had passed. V18 ended ``SIGNOFF
PASS natural_prd: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults`` (setup +29.8 ps, hold +7.5 ps, 82.4 mW, IR drop
0.97%). V20, with the release bars, ended ``SIGNOFF PASS
natural_prd_fast: 30 passed; not applicable: antenna, rebuilt, levels,
faults`` in 72 minutes, with the figures of V17:

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 419 s
    PASS  frozen       4 of 4 items passed, 430 s
    PASS  slack        45 of 45 items passed, 920 s
    PASS  drc          3 of 3 items passed, 4149 s
    PASS  mutants      2 of 2 items passed, 4349 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS natural_prd_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

Setup +29.1 ps at SS and +217.5 ps at FF, hold +8.2 ps at FF and
+24.6 ps at SS, shift setup 7.53 ns, 53,314 synthesized and 59,905
placed cells, 59.17% utilization, IR drop 1.09%, 86.2 mW, mutants 96.7%
and 95.0%, coverage 99.4% of lines and 99.2% of branches, 36,680 cycles
from root to root across occasions and 18,494 cycles of latency for
every root count. The own checks of the three releases ran after V18
and V20 in the same ``make signoff``: all passed. For the grade: the floorplan and scan check (locked
outline, 59.2% of the core routed, every row piece with a tap, signals
on M2 to M7, SLVT 7,121 of 59,893 cells, 11.9%, nine chains of 1,650,
1,650, 1,650, 1,651, 1,650, 1,650, 1,650, 1,651 and 704 with pure
clocks), the scan shift through all nine chains (1,715 cycles at 10 ns,
every ``scan_out`` as traced), the four-state reset (446 ``clk`` and 209
``hclk`` samples, no control output unknown, ``ID`` read as 0x50524431),
the SLVT share (11.9%), the utilization (57.80% at the floorplan within
the window of 52 to 58%, 59.17% routed) and ``make check-frozen-pins``
(316 pins, as in release 1.1's final DEF). For release 1.1: the
equivalence tool's proof of X13 against the patched RTL (EQUIVALENT),
the frozen table (302 added registers, 222 removed cells), ``make
eco-noise-count`` (release 1.0 fails in the step D and detected flags
alone), ``make eco-units`` and the floorplan, scan shift, reset, SLVT
and utilization checks; for release 1.0 the same five. ``make signoff``
exited 1, because V19 had been ended.

**V21** is release 1.1's sign-off alone in the same clone, with the
command line that ``make signoff`` gives it but 4 jobs (``signoff run
signoff/natural_prd_eco.toml --release --out
build/signoff/natural_prd_eco -j 4``), started when V18 and V20 were in
their last checks. It ended ``SIGNOFF FAIL natural_prd_eco (not signed
off): 29 passed; failed: equiv; not applicable: antenna, rebuilt,
levels, faults`` after 100 minutes: lock passed, equiv left the same 54
product registers of FFT butterfly 1 undecided as V10 to V16 (the
pending row, retried with sign-off 1.6d), and every other check and all
20 goals passed, drc and mutants among them.

Three sign-offs side by side at 5 jobs each, with anything else
running, need more than the 47 GB of this host: each run's own process
held 7 to 10 GB, and its timing and routing tools up to 6 GB each.
``make signoff`` runs them side by side as committed; with less memory,
the runs that the kernel ends must be run again alone, as V21 was.


5.3 DRC windows
---------------

On the GDS of K5 (3e0f8bd500d8), the drc check ran alone on seeds 2 to
11, the seeds of release 1.1, each in its own output folder
(``signoff run signoff/natural_prd_fast.toml --only drc --seed N --out
build/signoff/fast_DN -j 2``): seeds 2 to 4 three side by side, seeds 5
to 7 three side by side beside V15 to V17, and seeds 8 to 11 four side
by side. Each took 45 to 68 minutes. The windows are those that
``scripts/drc_windows.py`` maps the runs' clips to; V17 stands for the
draw of a whole run, which is the same in every run.

=====  ===============  ==========  =============  ============
Run    Draw             Violations  Windows, new   Covered
=====  ===============  ==========  =============  ============
V17    the run's own    0           93             93
D21    ``--seed 2``     0           52 of 93       145
D22    ``--seed 3``     0           32 of 92       177
D23    ``--seed 4``     0           12 of 92       189
D24    ``--seed 5``     0           24 of 92       213
D25    ``--seed 6``     0           10 of 92       223
D26    ``--seed 7``     0           8 of 92        231
D27    ``--seed 8``     0           5 of 91        236
D28    ``--seed 9``     0           4 of 93        240
D29    ``--seed 10``    0           6 of 92        246
D30    ``--seed 11``    0           4 of 92        250
=====  ===============  ==========  =============  ============

Together they cover 250 of the 465 windows (53.8%), against 253 on
release 1.1's GDS with the same seeds. Of the 215 windows that stay
unchecked, 48 lie wholly over an SRAM outline of K5's DEF, 110 partly
over one and 57 clear of the SRAMs (the share of each window's area
under the outlines, computed from the DEF and the SRAM's LEF size). No
run found a violation; the deck's markers in the rules that stock
blocks break too (about 56,000 a run) are not judged.

5.4 Hand-off
------------

**H7** is ``make fast-handoff`` on K5 in the work tree (4 threads),
which found the grade's SS model of scan shift reading the hold at
``scan_in[7]`` 1.01 ps better than the block (72.52 ps against
71.51 ps, 0.01 ps over the tolerance of 1.0 ps); that side is waived by
name (``GRADE_MODEL_WAIVERS`` in the Makefile) and listed as waived in
the read-back and the integration figures. **H8** is ``make
fast-handoff THREADS=4`` on the clean clone of V18 to V20, after V20
(26 minutes, beside V21): it passed its read-back with that one waived
side, and its MANIFEST names the synthesized netlist 27e808fe6e77, the
layout aa0bfeb35a8d and commit 7fcff29 with a clean tree; the GDS is
3e0f8bd500d8. The models give a least period of 845 ps for ``clk`` in
the functional mode at SS. **H9** is ``make handoff THREADS=4`` of
release 1.1 on the same clone, whose read-back
was run again once V21 had written release 1.1's sign-off report (17
minutes; the first pass, beside V21, found no whole report of the ECO's
DEF). Its MANIFEST names the synthesized netlist a90f0f380028, the
layout 1a704e5a2f2b and commit 7fcff29 with a modified tree: the one
modified file is ``doc/integration_figures.rst``, which the first pass
of the same hand-off had written. The GDS is 6b5cb8a43945, and the
power table of the integration figures now gives the SRAMs' and the
standard cells' shares apart (12.9 mW in the standard cells of 82.8 mW).
``make power-table`` then wrote ``doc/power_releases.rst`` from V18,
V21 and V20.


6. Not checked
==============

T1 and K2 stopped at global routing. Y1's equiv, rtl and gatesim items
are not counted, for the reason above. The density trial was not
repeated with the wider channel. The 57 windows clear of the SRAMs and
the 110 partly over one that no draw took stay unchecked by the deck.
