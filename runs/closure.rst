.. =====================================================================
.. closure.rst   Closure of the restricted-set RTL on the locked outline
.. =====================================================================

==============================================
Closure on the locked outline
==============================================

1. Inputs
=========

The RTL of commit ba06e64 (restricted set type A windows, recorded in
``restricted_windows.rst``) synthesizes to 52,676 cells (netlist
334214be9c8f), against 49,903 at the freeze. The floorplan takes the
locked core of 298.026 x 135.81 um (die 302.346 x 140.13 um,
42,368 um2 against the goal of at most 42,400 um2) instead of sizing it
from the netlist, so the added logic raises the starting utilization
from 56.2% to 57.41% (``make check-utilization``). Every run below was
made at 8 threads.

2. Runs
=======

**P7** is the placement with each kernel table held to its lane
(``doc/clones.rst``): +32.4 ps at SS with ideal clocks, hold +21.7 ps,
55,075 cells, 58% utilization. The tables stand within 3 um of their
lanes' medians.

**R7** took P7 on with the M6 and M7 routing adjustment of 0.20 and
stopped after global routing: the last route left one M6 edge over IB1
(32.5, 6.3 um) one track over the adjusted capacity, with free tracks
left, and the flow stops on any overflow. M6 used 15% of its adjusted
tracks over the whole block.

**R8** is the same flow with that adjustment at 0.15, the only change.
Global routing ends with no overflow, detailed routing with no
violation, and the final database reads setup +21.7 ps at SS and hold
+5.1 ps at FF on the router's extraction, 58,856 cells (DEF
74bb61414f03). The routed-database repair padded 4 shift-mode hold ends.

**W6** is the whole sign-off run on R8 (``make signoff``, 42 minutes at
``-j 8``). Every check passed but ``record``, whose figures moved with
the RTL change beyond 2% of those recorded for the first pass:

::

    FAIL  record       14 of 18 items passed, 0 s
            fail cell_area_um2: 9563.3, recorded as 9037.2 (within 181)
            fail synth_cells: 52676, recorded as 49903 (within 998)
            fail timed_endpoints: 57540, recorded as 54260 (within 1.09e+03)
            fail wire_length_um: 3.5679e+05, recorded as 3.2838e+05 (within 6.57e+03)
    SIGNOFF FAIL natural_prd (not signed off): 28 passed; failed: record

The four checks that own those figures (size, placement, routing and
constrained) were run again on R8 with ``--record``, which renews their
figures in ``signoff.csv``. The project's own checks all passed on R8.

W6 read these figures:

==========================  ===============================================
Figure                      W6 on R8
==========================  ===============================================
Setup, SS (30 ps unc.)      +29.8 ps, ``u_fft.operand_j[34]`` to a butterfly
                            product register
Hold, FF (8 ps unc.)        +4.5 ps, ``u_cancel.u_peak_search.run_sums``
                            to a scan input in the root set-up
Hold, SS                    +22.1 ps
Port-register skew          12.3 ps at SS (at most 47.05 ps)
IR drop                     0.97% VDD, 0.89% VSS (fed at every M9 strap)
Power, workload run         82.4 mW, 69.9 mW of it in the SRAMs (estimate)
DRC                         0 on the 93 of 465 windows the deck ran on
Mutants                     29 of 30 and 19 of 20 caught
Coverage                    99.34% of lines, 99.18% of branches
Throughput, latency         36,672 cycles a root, 18,494 cycles, spread 0
==========================  ===============================================

3. Hold margin at FF
====================

W6's FF hold of +4.5 ps lies beyond the 8 ps uncertainty, but the router
read the same end at +5.1 ps, and the routed-database repair padded only
ends under 5 ps. A block's inner hold can read a few ps worse in the
top's flat timing than alone, so the repair's margin was raised to
10 ps. **R9** is the flow with that change alone: the repair adds 181
delay cells on the routed database and routes them with no violation,
and the final database reads setup +21.7 ps at SS (unchanged) and hold
+10.0 ps at FF on the router's extraction, 59,033 cells.
The sign-off timer, run on R9 for the slack check alone (``--only
slack``), reads the FF hold at +7.5 ps, from ``u_cancel.pb_addr[2]`` to
the address register of PB0's wrapper, against +4.5 ps on R8; setup at
SS stays at +29.8 ps. The router's extraction reads hold 2.5 ps better
than the sign-off's on this end. The margin was not raised further.
