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

3. Kernel tables
================

In run R6 the placer put both kernel tables, with their ``looked_*`` and
``kernel_*`` registers, together east of the lane pair boundary (x = 254
to 274 um), 59 to 79 um east of the median of the lane 0 registers
(x = 195 um). Lane 0 then reached its own table across the boundary.

Global placement now holds each table to its lane
(``flow/global_place.tcl``). The profile banks of the lane and the
registers of the table are found by query (``profile_bank_pattern`` and
``kernel_table_patterns`` in ``flow/config.tcl``); table t serves the
lane that reads banks 2t and 2t + 1. Its registers form a group in a
region that spans the channel between the halos of those two banks and
reaches across their north edge, ``kernel_table_rows`` rows high. The
gates of the lookup cone, which synthesis builds once for both tables,
are padded by ``kernel_gate_padding`` sites a side so that the cone
spreads between the lane pairs. Detailed placement checks that every
table register stands inside its region and writes the medians to
``tables.rpt``, which for placement P7 (DEF 3e4024047e83, netlist
334214be9c8f) reads:

==================  ==========  ==================  =============
Group               Registers   Region x um         Median x um
==================  ==========  ==================  =============
kernel table 0      81          181.476 to 200.500  198.045
kernel table 1      81          238.014 to 257.038  246.429
lane 0              593         --                  196.209
lane 1              593         --                  243.513
==================  ==========  ==================  =============

Each table now stands within 3 um of the median of its lane.

4. Copies
=========

No copy was made. The copy stage runs on placement with ideal clocks,
and ``make clone-report`` (``flow/clone_report.tcl``) lists the same
candidates on the routed database, after the clock trees, at SS with
propagated clocks on the router's extraction. A candidate gets a copy
only if it has loads in both lane pairs; with the tables next to their
lanes, no candidate has. ``kernel_index[5]`` and ``kernel_index[7]``
have all their loads on the far side of the boundary, where a copy has
nothing to take over. The before column is the copy stage on placement
P7, the after column the report on the final database of release 1.0's
layout R9 (DEF f9073a9df00e, rebuilt from the clean checkout of release
1.0), at SS on the router's extraction. The worst slack of the whole
design is +32.4 ps in P7 and +21.7 ps in R9 on that extraction, so every
candidate has at least 58 ps more than the critical path after routing.

==================================  =====  =====  ===============  ==============
Register                            Near   Far    Before ps (P7)   After ps (R9)
==================================  =====  =====  ===============  ==============
``kernel_index[0]``                 10     0      164.5            125.9
``kernel_index[1]``                 14     0      179.8            128.0
``kernel_index[2]``                 29     0      221.9            198.0
``kernel_index[3]``                 16     0      204.1            168.5
``kernel_index[4]``                 12     0      208.4            174.2
``kernel_index[5]``                 0      15     202.9            189.3
``kernel_index[6]``                 1      0      197.9            170.3
``kernel_index[7]``                 0      2      249.1            253.6
``template_component[0]``           3      0      109.5            94.1
``template_component[1]``           2      0      92.7             85.9
``template_component[2]``           4      0      96.1             88.3
``template_phase``                  9      0      92.8             80.4
``token_slot[4][0]``                9      0      232.5            223.8
``token_slot[4][1]``                10     0      201.4            198.6
``token_phase[4]``                  9      0      250.2            223.2
==================================  =====  =====  ===============  ==============

The load counts are those of the routed database. On placement P7 they
differ by up to four for ``kernel_index[0]``, ``[1]`` and ``[4]``, and
every load was near there too except those of ``kernel_index[5]`` and
``[7]``. The routed report counts 66 drivers without extracted wires;
the report stops if a candidate or copy is one of them, and it did not.

5. Trial of the stage
=====================

The stage was run once on the placement of R5 in a scratch folder, with
42 registers of the fit and decision units that do have loads in both
pairs named as candidates, to see its copies made, judged and taken
back. 10 copies stayed and 32 were taken back, either because the paths
through the copy came out slower or because the legalization around it
cost the design up to 54 ps, and the worst slack of the design stayed at
+20.4 ps. That layout was not used.

6. The 1.15 GHz grade
=====================

The layout of release 1.3 is laid out by the grade's flow at 869 ps,
which runs the same copy stage on its own placement with the same
candidates. The stage kept no copy, because every candidate has all its
loads in one lane pair. ``kernel_index[3]`` to ``[7]`` have all their
loads in the far pair, so a copy would take over every load and gain
nothing. The before column is the copy stage on the placement of layout
L3 (ideal clocks, placement wires), the after column ``make
fast-clone-report`` on its final database (DEF 57b03df6d172), at SS with
propagated clocks on the router's extraction, where the worst slack of
the whole design is +23.8 ps. There every candidate has at least 32 ps
more than the critical path.

==================================  =====  =====  ===============  ==============
Register                            Near   Far    Before ps (L3)   After ps (L3)
==================================  =====  =====  ===============  ==============
``kernel_index[0]``                 32     0      144.7            119.2
``kernel_index[1]``                 16     0      150.0            93.1
``kernel_index[2]``                 37     0      149.0            90.9
``kernel_index[3]``                 0      31     166.3            79.7
``kernel_index[4]``                 0      37     144.6            99.7
``kernel_index[5]``                 0      11     169.7            118.3
``kernel_index[6]``                 0      36     161.4            134.6
``kernel_index[7]``                 0      34     175.6            136.6
``template_component[0]``           3      0      84.7             85.1
``template_component[1]``           5      0      68.8             82.6
``template_component[2]``           9      0      37.5             58.3
``template_phase``                  8      0      54.3             56.0
``token_slot[4][0]``                7      0      223.9            223.3
``token_slot[4][1]``                9      0      201.5            179.5
``token_phase[4]``                  8      0      235.7            178.9
==================================  =====  =====  ===============  ==============

The load counts are those of the routed database. On the placement they
differ by up to ten (``kernel_index[2]``), and every load lay in the same
pair there too. The routed report counts 66 drivers without extracted
wires, none of them a candidate. L3 is the layout of release 1.3, signed
off in runs V22 (941 ps) and V23 (869 ps), so the list above is that of
the release: it holds no copy.

The gain registers are held per lane, so they feed one lane each and are
no candidates of this rule. Inside a lane each gain bit drives about 17
partial-product gates of the template multiply. On the final database of
L3 that class ends at +26.3 ps (``make fast-path-classes
CLASS_STAGE=final``), 2.5 ps above the worst path of the design (a
butterfly product, +23.8 ps), so a copy of a gain bit could raise the
design's slack by no more than that and was not made.

7. Not checked
==============

A copy of a gate cone was not tried, since no candidate path is near the
critical one.
