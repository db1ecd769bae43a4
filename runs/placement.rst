.. =====================================================================
.. placement.rst   Placement of the first full netlist
.. =====================================================================

=====================================
Placement of the first full netlist
=====================================

1. Run P1
=========

P1 is ``make place`` on netlist c63d07def065 (RTL commit 2ba3007): the
floorplan with its power grid and scan swap, timing-driven global
placement with the scan stitch, repair of slew, load and setup, and
detailed placement. The detailed placement was written as DEF
172ed98b169d. Timing is at SS in functional mode under ideal clocks, with
every flip-flop but the four reset-synchronizer stages a scan flip-flop,
the 30 clock gates in place, 5% derates and 30 ps of setup uncertainty.

2. Floorplan
============

The floorplan report of the run gives the following figures.

==========================================  =================================
Figure                                      Value
==========================================  =================================
Core                                        304.18 x 138.78 um (2.19:1)
Die                                         308.50 x 143.10 um
Synthesized cells and SRAMs                 8,524 + 14,045 um2, sized at 54%
Taps                                        5,242
Utilization after scan swap and taps        56.2 %
Utilization after detailed placement        56.9 %
SRAM row                                    IB0 to PB3, flush south, MY|R0
Channels (with the shared remainder)        13.7, 13.7, 37.7, 35.7, 35.7 um
==========================================  =================================

3. Timing, routing estimate and cells
=====================================

Each stage of the run ended with the figures below. The hold slack is
that of ideal clocks and says little before the tree.

=====================  =======  =======  =======  ============  ===========
Stage                  WNS ps   TNS ps   Hold ps  Area um2      Time s
=====================  =======  =======  =======  ============  ===========
Global placement       -44.3    -410.0   --       23,928        6
Repair                 +44.8    0        --       23,946        6
Detailed placement     +43.2    0        +21.2    23,946        2
=====================  =======  =======  =======  ============  ===========

The target of -47 ps at placement is met with 90 ps to spare. Global
routing of the detailed placement ended with no overflow on any layer,
12.9% of the tracks in use and its tightest area at 83% of what detailed
routing can fill (``tools/log_excerpts.rst``, section 4). The 59,278
cells (taps and SRAMs aside) are 68.1% RVT, 21.5% LVT and 10.4% SLVT.

4. Tightest paths
=================

No path misses, but the tightest ones below are where the clock tree and
the routed wires will take their margin first. They are listed by unit
and stage for the RTL owners.

=====  ======================  ================================================  ==========================================
Slack  Unit                    Stage                                             Start and end
=====  ======================  ================================================  ==========================================
43.2   ``prd_cancel_lane`` 2   gain multiply, first stage                        ``gain[2]`` to ``product_rr[29]``
46.0   ``prd_fft``             butterfly 0, rounding and saturation after        ``g_butterfly[0].product_cr[0]`` to
                               the products                                      ``result_i[0][0]``
47.8   ``prd_correlator``      Zadoff-Chu product, first stage                   ``sample_i[2]`` to ``product_ic[18]``
47.8   ``prd_fft``             butterfly 0 complex multiply, first stage         ``operand_j[1]`` to
                                                                                 ``g_butterfly[0].product_cr[14]``
52.3   ``prd_cancel_lane`` 0   squarer, first stage                              ``residual_imag[1]`` to ``square_imag[30]``
53.2   ``prd_cancel_lane`` 0   template multiply, first stage                    ``gain_sum[5]`` to ``product_sum[32]``
59.4   ``prd_fit`` to          neighbour power into the decision compare         ``u_fit.neighbour_power[2]`` to
       ``prd_decision``                                                          ``u_decision.compare_sum[25]``
60.8   ``prd_cancel``, lanes   shared kernel register into the lanes'            ``kernel_real`` to
                               template multiply                                 ``g_lane[3].u_lane.product_rr[20]``
=====  ======================  ================================================  ==========================================

The last row is the case that the specification's timing plan (section
8) foresees for registers that feed all lanes: the kernel registers of
``prd_cancel`` reach all four lanes and are the first candidates for a
copy per lane pair once the clock tree is in.

5. Scan
=======

The nine chains hold 1,605 or 1,606 ``clk`` flip-flops each (chains 0 to
7) and 699 ``hclk`` flip-flops (chain 8). Their scan wire is 2.4 to 3.4 mm
a chain (1.2 mm for chain 8), measured from cell to cell. Six first
stages of synchronizers were found and none ends a chain.

Left to itself, the timing-driven global placement buffered ``scan_en``
although the port is held by case analysis: 772 buffers and inverters in
17 levels, up to 46 loads a net. The net is now held out of the placer
and gets its tree by location in the stitch: 590 buffers in 2 levels, at
most 24 loads a net. Setup repair then took that tree apart as well and
left 735 buffers in 8 levels with up to 46 loads a net, so the stitch
marks the tree dont_touch; after detailed placement it is still 590
buffers in 2 levels. Only this last change separates the DEF of P1 from
the first one of the same netlist, whose WNS was +45.8 ps.

6. Checks
=========

The flow's checks and the floorplan check were each seen to fail once on
a damaged copy of P1, as the following table shows.

=============================  =============================================  ==========================================
Check                          Damage                                         Result
=============================  =============================================  ==========================================
``check_floorplan.py``         WB0 turned from MY to R0 in the DEF            FAIL on macro placement, exit 1
Macro check                    IB0 moved 10 um east                           stops: off the row grid
Supply check                   one flip-flop's VDD pin cut                    stops: 1 supply pin unconnected
Constraint check               the m_axis output delays left out              stops: 66 outputs without a delay
Unmatched constraint           a false path from a port that does not exist   synthesis and the router both stop
=============================  =============================================  ==========================================

``make ci-flow`` ran from an empty build folder in 29 to 40 s over four
runs, one of them in a copy of the work tree; the last took 5 s for
synthesis, 5 s for the floorplan, 5 s for global placement, 12 s for the
equivalence check and 2 s for the floorplan check. Each run of the same
inputs gave the same netlist and DEF. ``make early`` takes 65 to 95 s
more.

7. Run P2 at two lanes
======================

P2 is ``make place`` on netlist f816277d1297, the committed RTL with
``CANCEL_LANES`` at 2, with the profile-pair channels narrowed from 34 to
23 um for the one lane that each pair now holds. Its figures are the
following.

==========================================  =================================
Figure                                      Value
==========================================  =================================
Core                                        298.78 x 135.81 um (2.20:1)
Die                                         303.10 x 140.13 um
Synthesized cells and SRAMs                 7,660 + 14,045 um2, sized at 54%
East margin beside PB3                      25.4 um
Utilization after detailed placement        56.6 %
WNS and TNS at global placement             +18.6 ps, 0
WNS and TNS after detailed placement        +23.5 ps, 0
Hold slack, ideal clocks                    +21.1 ps
Global routing                              no overflow, tightest area at 83%
Cells (taps and SRAMs aside)                53,047, 6.8% SLVT
==========================================  =================================

The tightest path is now the correlator's Zadoff-Chu product, first stage
(``u_correlator.sample_i[2]`` to ``product_is[30]``, +23.5 ps), with 20
levels of which three are full adders. The floorplan check passes on the
detailed placement, and the placed netlist is equivalent to the RTL. The
east margin of 25.4 um holds no SRAM and is left to the logic of the
north strip; the profile channels were sized before this placement and
their density has not been measured.

8. Not checked
==============

The run has no clock tree, so neither skew nor hold nor the SRAM hold
delays are judged, and the wires are estimates. The equivalence check
covers the netlist after global placement only; repair then rebuilt 324
cones of logic, which only the sign-off equivalence will cover. That
check ran with the control rule off (two clocks), so glitches and
crossings are not checked, and with every x value of the RTL reference
free to take any value, because the reference writer reported x values in
the flattened design (one constant, one index) that were not traced to
their source here. Static IR drop and DRC were not run.
