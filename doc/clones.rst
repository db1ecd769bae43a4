.. =====================================================================
.. clones.rst   Register copies per lane pair
.. =====================================================================

==============================
Natural-PRD register copies
==============================

1. Rule
=======

The cancellation unit has registers that feed both lanes. Each of them
is a candidate for a copy in the other lane pair, made from placed timing
by the flow's copy stage (``flow/clone.tcl``). Lane 0 lies between PB0
and PB1 and lane 1 between PB2 and PB3, so the west edge of PB2 divides
the two pairs. A copy takes over the loads of its source that lie in the
far pair, on the source's own output or behind the inverter or buffer
that follows it, and is placed among them. Each copy is tried alone at
SS on placement wires and kept only if the worst setup slack through
source and copy gains at least 1 ps on that of the source alone and the
worst slack of the design does not fall. A copy that fails is taken
back, and every cell returns to where it stood. A kept copy enters the
scan chain right behind its source.

2. Candidates
=============

The candidates are the registers of ``prd_cancel`` that the RTL shares
between the lanes. The gains, the kernel values and their sums are held
per lane already (one kernel table a lane pair), and the fit's operand
reaches lane 0 only, so these are not candidates.

==================================  ================================================
Register                            Use
==================================  ================================================
``kernel_index[7:0]``               index of both kernel tables
``template_component[2:0]``         component of the template, to both lanes
``template_phase``                  phase of the template, to both lanes
``token_slot[4][1:0]``              sample slot at the lanes
``token_phase[4]``                  sample phase at the lanes
==================================  ================================================

3. Result
=========

No copy was made. In run R6 (placement DEF 261234dd409b, SS, ideal
clocks, placement wires) no candidate has loads in both lane pairs on
its own output or behind the inverter or buffer that follows it, so
there is no load to hand to a copy. The following table gives the loads
of each candidate on its own side and on the far side, and its worst
slack. The slack after is the same as before, because nothing was
changed. The worst slack of the whole design in the same placement is
+35.7 ps, so every candidate has at least 66 ps more than the critical
path.

==================================  =====  =====  ===============  ==============
Register                            Near   Far    Worst slack ps   After ps
==================================  =====  =====  ===============  ==============
``kernel_index[0]``                 0      18     235.4            235.4
``kernel_index[1]``                 0      6      224.2            224.2
``kernel_index[2]``                 0      28     230.6            230.6
``kernel_index[3]``                 0      4      241.3            241.3
``kernel_index[4]``                 0      3      204.5            204.5
``kernel_index[5]``                 0      1      336.4            336.4
``kernel_index[6]``                 0      20     247.3            247.3
``kernel_index[7]``                 0      15     305.2            305.2
``template_component[0]``           3      0      140.4            140.4
``template_component[1]``           4      0      115.2            115.2
``template_component[2]``           35     0      124.7            124.7
``template_phase``                  38     0      102.0            102.0
``token_phase[4]``                  9      0      245.9            245.9
``token_slot[4][0]``                6      0      265.6            265.6
``token_slot[4][1]``                6      0      255.5            255.5
==================================  =====  =====  ===============  ==============

The placer put both kernel tables, with their ``looked_*`` and
``kernel_*`` registers, together east of the lane pair boundary (x = 254
to 274 um), 59 to 79 um east of the median of the lane 0 registers
(x = 195 um), while the eight ``kernel_index`` registers stand west of
it (x = 202 to 204 um). Every load of the index lies in the far pair, so
the register's best place is there, and a copy cannot help it. The paths
from the kernel registers of lane 0 into the lane carry that distance
instead, and still meet timing with the margins above. The template and
token registers reach both lanes through shared gates on one side, which
a register copy does not split either. The earlier placements of R3 (DEF
5bdf7bb55c05) and R5 (DEF bf1a2dbc7387), on earlier RTL of the AHB
slave, gave the same result, with candidate slacks of 131 to 266 ps and
120 to 297 ps, when the stage still followed buffers four deep.

4. Trial of the stage
=====================

The stage was run once more on the placement of R5 in a scratch folder,
with 42 registers of the fit and decision units that do have loads in
both pairs named as candidates, to see its copies made, judged and taken
back. 10 copies stayed and 32 were taken back, either because the paths
through the copy came out slower or because the legalization around it
cost the design up to 54 ps, and the worst slack of the design stayed at
+20.4 ps. That layout was not used.

5. Not checked
==============

A copy of a gate cone, or a placement that holds each kernel table to its
lane, was not tried, since no candidate path is near the critical one.
The figures are from placement with ideal clocks, and the stage is not
run again after the tree.
