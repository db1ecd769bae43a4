.. =====================================================================
.. integration.rst   Natural-PRD views and notes for SoC integration
.. =====================================================================

================================
Natural-PRD integration
================================

1. Views
========

Natural-PRD is delivered as one hard block, ``natural_prd``, on ASAP7.
It contains ten fakeram_256x128 SRAMs and about 50,000 standard cells,
and runs from two clocks (``clk`` at 941 ps and ``hclk`` at 2.0 ns).
``make handoff`` builds the views from the final stage of the flow into
``build/handoff``. The views are listed in the following table.

=========================  ==============================================  ===========
File                       Contents                                        Kind
=========================  ==============================================  ===========
``natural_prd.gds``        layout, a copy of the signed-off GDS            exact
``natural_prd.lef``        abstract: size, pins, supply pins, obstruction  exact
``natural_prd.v``          netlist written from the final database         exact
``natural_prd_ss.lib``     timing model at SS                              estimate
``natural_prd_ff.lib``     timing model at FF                              estimate
``natural_prd_ss.spef``    parasitics of the final layout, SS name         estimate
``natural_prd_ff.spef``    parasitics of the final layout, FF name         estimate
``natural_prd_func.sdc``   constraints of the functional mode              exact
``natural_prd_shift.sdc``  constraints of the scan shift mode              exact
``MANIFEST``               size and SHA-256 of each view, run and layout   --
=========================  ==============================================  ===========

The netlist leaves out the tap and filler cells and has no supply
connections. It must equal the netlist of the final stage byte for byte,
or the target stops. The two SDC files are the block's own and source the
port-budget procedures of the sign-off tools, so they need those
procedures to be read.

The figures in this document come from the final database of run R6
(DEF ``f00aca3f01c9``, synthesized netlist ``3f7c224b56eb``), on which
the whole sign-off run W5 passed.

2. Footprint and pins
=====================

The block measures 302.346 um by 140.130 um. Its 316 signal pins lie on
three edges, each pin a 0.024 um by 0.084 um shape on the edge, as the
following table shows. Positions run along the edge from the lower left
corner.

=====  =====  =====  ===================  ==================================================
Edge   Layer  Pins   Position (um)        Ports
=====  =====  =====  ===================  ==================================================
West   M4     131    y 90.3 to 102.7      sample stream (``s_axis_*``)
East   M4     67     y 105.8 to 116.8     detection stream (``m_axis_*``)
North  M5     118    x 0.8 to 301.5       AHB-Lite (``ahb_*``), ``clk``, ``hclk``,
                                          ``rst_n``, ``hresetn``, ``scan_en``,
                                          ``test_mode``, ``scan_in[8:0]``,
                                          ``scan_out[8:0]``
South  --     0      --                   none
=====  =====  =====  ===================  ==================================================

The ports and their functions are given in Natural-PRD interface,
section 1. Of the 316 pins, 206 are inputs and 110 are outputs.

3. Supplies and obstruction
===========================

The supply pins are the block's M9 straps, as listed in the following
table. Each net has 56 straps, which run north to south over the
whole core.

=====  =====  ======  ==========  ==========  =====================
Pin    Layer  Straps  Width (um)  Pitch (um)  Extent (um)
=====  =====  ======  ==========  ==========  =====================
VDD    M9     56      1.6         5.4         y 2.151 to 138.010
VSS    M9     56      1.6         5.4         y 2.120 to 137.979
=====  =====  ======  ==========  ==========  =====================

The VSS straps lie 2.7 um from the VDD straps. The top must join them on
M9. The abstract blocks M1 to M9 and the threshold implant layers over
the whole block, so no top-level wire may cross it. The abstract carries
no antenna values, so the nets that cross the block's edge must be
checked for antennas on the top's GDS.

4. Clocks and resets
====================

Both clocks are rising-edge clocks with their own trees inside the
block. The insertion delays of the trees, as the timing models give them
at the smallest input slew and at the largest of the table (about
320 ps), are listed in the following table. They are figures of run R6.

=====  ======  ======================  ======================  =====================
Clock  Period  SS insertion (ps)       FF insertion (ps)       Least period at SS
=====  ======  ======================  ======================  =====================
clk    941 ps  200 to 275              118 to 173              917 ps
hclk   2.0 ns  68 to 115               42 to 67                1,078 ps
=====  ======  ======================  ======================  =====================

The two clocks are asynchronous to each other, and every crossing inside
the block is synchronized. The top must balance its registers to the
insertion delays above, because the port budgets are counted from the
mean clock arrival at the block's registers.

Both resets are active low and asserted asynchronously. ``rst_n``
belongs to ``clk`` and ``hresetn`` to ``hclk``. Each is synchronized
inside the block, and its wire is bounded to one period of its clock
with no hold check. ``test_mode`` bypasses the synchronizers and must be
held low in functional operation, as must ``scan_en``.

5. Port budgets
===============

In functional mode the block takes the share of each clock period in the
following table. The top has the rest of the period for its own logic
and wires. Minimum delays are 0 on every port, and the outputs are
constrained with a load of 5 fF.

==========================  =====  =====  ==============  ===============
Interface                   Edge   Clock  Input max (ps)  Output max (ps)
==========================  =====  =====  ==============  ===============
Sample stream               West   clk    330             330
Detection stream            East   clk    470             470
AHB-Lite                    North  hclk   900             900
``rst_n``                   North  clk    941 (bound)     --
``hresetn``                 North  hclk   2,000 (bound)   --
``scan_in``, ``scan_out``   North  both   941 (bound)     941 (bound)
==========================  =====  =====  ==============  ===============

Scan chains 0 to 7 run on ``clk`` and chain 8 on ``hclk``. In scan shift
both clocks run at 10 ns, and every port has an input or output budget
of 2,000 ps.

6. Timing models
================

Each model was written in a session of its own with only its corner's
libraries loaded, because a session with both corners gives the FF
model the SS clock-to-output and hides hold misses at the top. The
session reads the functional SDC without its ``set_driving_cell`` line,
so the input arcs carry no driver delay and the top's own drivers come
on top. The parasitics are those of section 7, and the clocks are
propagated.

The models describe functional mode only, with ``scan_en`` and
``test_mode`` held at 0. The SRAM has a typical view only, which serves
both corners. The timer leaves out exceptions written with ``-to``
(message LPN-0006), so the ``scan_out`` bound is not in the models and
their arcs to ``scan_out`` may be tighter than the block's constraints.

The read-back of run R6 gave the figures in the following table.

=====================  ==========  ==========
Figure                 SS          FF
=====================  ==========  ==========
Pins                   316         316
Arc sets               589         589
Arcs                   1,178       1,178
Clock-to-output, max   582.75 ps   304.82 ps
Worst setup slack      +24.3 ps    +287.0 ps
Worst hold slack       +24.5 ps    +5.7 ps
=====================  ==========  ==========

The slacks are the block's own, in the session that wrote each model.
They agree with the final stage's report, except the FF setup slack
(+283.9 ps there), which the missing input drivers change.

7. Parasitics
=============

Both SPEF files are the router's extraction of the final layout, which
the final stage also times. The kit's extraction rules have one corner,
so the SS and FF files are the same file under two names. The sign-off
run extracts on its own, and its parasitics were not compared with these.

8. Checks
=========

``make handoff`` stops if any view is missing or empty, if the netlist
differs from the final stage's, or if the read-back fails. The read-back
runs in a fresh OpenROAD session, which reads the technology LEF, the
abstract and both models, and requires the following:

* the macro size equals the final DEF's die area;
* the pin count equals the final DEF's (316 signal, VDD and VSS);
* every signal pin touches exactly one edge;
* VDD and VSS have M9 shapes, and M1 to M9 are obstructed;
* each model holds a cell ``natural_prd`` with exactly the abstract's
  signal pins and at least one timing arc;
* the largest FF clock-to-output is below the SS one.

The read-back was seen to fail on three damaged views: an abstract cut
short (the LEF reader refuses it), an FF model replaced by the SS model
under the FF library name (FF clock-to-output not below SS), and an empty
SDC copy. The models were not compared against the sign-off timing of
the block, and the abstract was not used in a top-level place and route
or LVS.

On run R6 the whole target took 7.3 s at 4 threads and wrote 227 MB,
nearly all of it GDS (114 MB) and SPEF (57 MB each).
