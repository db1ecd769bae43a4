.. =====================================================================
.. power_grid.rst   Power grid on M1, M2, M8 and M9
.. =====================================================================

================================
Power grid on M1, M2, M8 and M9
================================

1. Run G1
=========

The grid was first built as planned in one pass of the grid generator:
rails on M1 and M2, straps of 1.6 um on M8 (horizontal, every 10.8 um)
and M9 (vertical), stacked vias from the rails to M9, from M8 to M9 and
from each SRAM's M4 stripes to M9. On the floorplan of netlist
c63d07def065 the generator stopped with 90 channels it could not repair
and an error (``tools/log_excerpts.rst``, section 3).

2. Cause
========

M8 runs parallel to the rails. An M8 strap 1.6 um wide covers six rails,
three of the other net, and a stack from such a rail to M9 would short to
the strap, so those rails have no way up. The generator then counts every
rail near an M8 strap as cut off and tries to add straps of its own,
which it cannot place.

3. Fix
======

``flow/pdn.tcl`` now builds the grid in two passes.

* The first pass lays the rails, the M9 straps and the SRAM connections.
  The M9 straps are 1.6 um wide, with VDD and VSS 2.7 um apart, so that
  both nets cross every row piece 7 um wide or more (the input channels
  have rows of 9.9 um) and every SRAM lies under several straps of each.
* The M8 straps are then drawn by odb, 0.32 um wide and each centred on a
  rail of its own net. VSS rails lie on even multiples of 0.27 um from the
  core edge, so a pitch of 11.34 um (42 rows) with the VDD strap 21 rows
  above the VSS strap keeps every strap on its own rail. The stacks of the
  neighbouring rails, whose M8 pads reach 0.04 um from their rail, pass
  0.07 um beside the strap.
* The second pass joins M8 to M9 on the existing wires.

Each stack is held to two cuts across. A stack as wide as its 1.6 um M9
strap closes the vertical tracks of M3, M5 and M7 under the strap at every
rail. The M8 straps also stop 2 um short of every SRAM: its M4 stripes
rise to M9 every 0.384 um under each M9 strap, and a trial with the M8
straps run across the SRAMs shorted 340 times (section 3 of the
excerpts).

4. After
========

The following figures come from the floorplan of netlist c63d07def065.

==========================================  ===============================
Figure                                      Value
==========================================  ===============================
Grid generator                              no error, no short reported
check_power_grid, VDD and VSS               all shapes connected
Supply wire layers (floorplan check)        M1, M2, M8, M9
M9 straps over each SRAM                    at least one VDD and one VSS
M8 strap pieces                             84
Routing resources kept, M2 to M5            71 to 75 %
Routing resources kept, M6 and M7           67 to 68 %
==========================================  ===============================

M3 to M7 carry only the landing pads and the fill patches of the stacks.
The grid generator's report of vias that it left out lists 1,425: 222
from rails and the rest from SRAM stripes, 109 to 219 an SRAM. The grid
check still finds both nets whole and every supply pin joined; where the
left-out vias lie was not examined.
The router's global routing takes 25% off every layer by the flow's
setting, and nothing but the grid lies on M6 and M7, so the further 7 to
8% taken there is the stacks' share.

5. Not checked
==============

No DRC has been run on the grid. The cut pitches follow the known limits
of the kit's deck for V6 and V8, but the stacks are unrouted and untried
by the router's checker. Static IR drop and current density are judged
only after routing.
