.. =====================================================================
.. routing.rst   Clock trees, routing and GDS of the first routed run
.. =====================================================================

==========================================
Clock trees, routing and the first GDS
==========================================

1. Run R1
=========

R1 continues placement P3 (netlist f816277d1297, DEF aa7ec4c2aa25, made
at 8 threads) through the clock trees, global and detailed routing, fill
and the GDS. Every stage loads the SS and FF libraries in one session and
reads the functional constraints again with the tree built, so that the
port budgets count from the mean arrival of the registers. Timing below
is that of the flow (placement or global-route estimates, then the
router's own extraction), not sign-off's.

2. Clock trees
==============

Both trees start at their ports on the north edge (``clk`` at the centre)
and are built with LVT buffers (BUFx4, BUFx8 and BUFx12f, a BUFx16f at
the root), a skew bound of 35 ps and a slew aim of 55 ps. The trunk nets,
those that feed only tree cells, are routed on M6 and M7, which have the
lowest resistance of the signal layers (11.9 and 12.5 ohm/um against 19
to 46 below), under a rule of double width and spacing. The tree builder
reported the following.

=======  ==========  =========  ===========  ==========  ========
Clock    Sinks       Buffers    Latency ps   Skew ps     Wire um
=======  ==========  =========  ===========  ==========  ========
clk      12,104      532        225.7-245.3  19.7        16,518
hclk     701         15         98.3-100.4   2.1         812
=======  ==========  =========  ===========  ==========  ========

The SRAM clock pins were taken off ``clk`` before the tree and joined to
it afterwards. Four ways of joining them were tried on this placement,
each judged by hold at FF before any repair, as the following table
shows (ends under 0 ps).

======================================  =========================  ======================
SRAM clock pin joined to                SRAM inputs, FF hold       Other ends, FF hold
======================================  =========================  ======================
nearest leaf buffer                     1,269 ends, -5 to -45 ps   324 ends, worst -38 ps
free leaf with the most wrapper         1,358 ends, -5 to -75 ps   326 ends, worst -45 ps
registers (1 of 138 inputs free)
net ahead of the wrapper's input gate   541 ends, -5 to -90 ps     893 ends, worst -119 ps
same net, through a BUFx8 at the pin    837 ends, -5 to -45 ps     307 ends, worst -38 ps
======================================  =========================  ======================

137 of the 138 wrapper registers that drive an SRAM sit behind the
wrapper's input clock gate, so the SRAM shares the tree with them down to
that gate. The SRAM pin takes 25 fF, and hung on the gate's input net
directly it slowed the clock gates on those nets by 44 to 91 ps, so each
SRAM has a buffer of its own at its pin (the last row), which the flow
keeps.

3. Repair at both corners
=========================

Each SRAM input that missed hold at FF got one delay cell in front of its
pin, the smallest of HB1 to HB4 that covers the miss (1,158 cells: 579
HB1, 292 HB2, 196 HB3, 91 HB4). The general hold repair then added 1,329
cells, most of them on the port inputs, whose hold counts from the mean
arrival, and on scan paths between neighbouring leaves.

On the global routes, a hold repair with a margin of 0 added 2,395 delay
cells for 4 failing ends, and one with 8 ps added 2,555
(``tools/log_excerpts.rst``, section 7). The repair on routed wires now
runs with a margin of -1 ps, which pads only the ends that miss.

4. Results
==========

The stages of R1 ended with the following figures.

===================  =========  =========  =========  =========  ========  ======  ======
Stage                SS setup   SS hold    FF setup   FF hold    Overflow  DRC     Cells
===================  =========  =========  =========  =========  ========  ======  ======
Placement (ideal)    +15.1      +20.9      +343.1     -6.6       0         --      52,790
Clock tree           +25.5      +21.9      +254.9     +6.2       --        --      55,942
Global route         +19.9      +22.0      +250.4     -0.1       0         --      56,118
Detailed route       +22.1      +22.6      +266.4     +4.3       --        4       56,118
===================  =========  =========  =========  =========  ========  ======  ======

Slacks are worst slacks in ps, and the TNS was 0 at every stage but
global route, where two FF hold ends missed by 0.2 ps in all. The
picture ``doc/congestion.png`` shows the guides of R1's last global
route, each gcell coloured by the share of its tracks that they take on
its fullest layer, as ``make congestion-picture`` draws it with
``scripts/congestion_map.py``. The share reaches 1.6 in single gcells of
the north strip and the WB0 to WB1 channel, where a guide one gcell wide
stands for wires that detailed routing spreads over the neighbours. The
router itself counted no overflow. Global
routing used 12.3% of the tracks, with its tightest area at 85% of what
detailed routing can fill and 441,501 um of wire. Detailed routing took
under 10 s at 8 threads. The four markers left are the M4 obstructions
of SRAM pairs that stand back to back 0.02 um apart (section 9 of the
excerpts), which the floorplan now keeps 0.072 um or more apart, the
wide-metal spacing of M4.

5. GDS
======

The routed DEF is merged with the kit's cell layouts (RVT, LVT and SLVT)
by ``scripts/stream_gds.py`` in KLayout, with the kit's layer map, so
that pins lie on datatype 251 as in the cells. The technology file names
its LEF by a path relative to the DEF's folder, which the script
replaces by the absolute paths, and it stops if any routing or via layer
of M1 to M9 is empty or a cell other than the SRAM has no layout. The kit
ships no layout for ``fakeram_256x128``, so its cell stays empty and the
sign-off takes it as a black box with its LEF pins. LVS of W1 passed on
all seven items, ports included.

6. Checks of the new stages
===========================

Each check that the new stages add was seen to fail once on a damaged
input, as the following table shows.

===============================  ============================================  =====================================
Check                            Damage                                        Result
===============================  ============================================  =====================================
Overflow of the last route       the log of R4's global route (2 over)         stops: overflow 2
Overflow of the last route       a log with no congestion table                stops: no congestion table
Constraint check after the tree  the m_axis output delays left out, on R6      stops: 66 outputs without a delay
GDS merge                        only the RVT cell layouts given, on R6        stops: 148 cells have no layout
===============================  ============================================  =====================================

7. Not checked
==============

The flow's timing uses the router's own extraction, which read shift
hold 3.7 ps better than sign-off's on R3. Crosstalk is not analysed. The
SRAM views are typical only, so every figure that touches an SRAM is an
estimate.
