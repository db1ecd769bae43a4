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

5. Not checked
==============

T1 and K2 stopped at global routing. Y1's equiv, rtl and gatesim items
are not counted, for the reason above. The density trial was not
repeated with the wider channel.
