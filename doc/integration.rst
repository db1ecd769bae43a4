.. =====================================================================
.. integration.rst   Natural-PRD views and notes for SoC integration
.. =====================================================================

================================
Natural-PRD integration
================================

1. Views
========

Natural-PRD is delivered as one hard block, ``natural_prd``, on ASAP7. It
contains ten fakeram_256x128 SRAMs and about 60,000 placed standard cells,
and runs from two asynchronous clocks (``clk`` at 941 ps and ``hclk`` at
2.0 ns) in two modes, functional (``func``) and scan shift (``shift``,
both clocks at 10 ns). ``make handoff`` takes the final database
(``build/fast/final``) as it stands, writes the views under the 941 ps
constraints into ``build/handoff`` (``HANDOFF``) and reads every view
back. It never reruns the layout, so ``make fast-gds`` comes first. The
same layout is delivered as the 1.15 GHz grade too, with ``clk`` at
869 ps, and section 14 gives those views and what differs from releases
1.1 and 1.2. The views are listed in the following table.

=============================  ===============================================  ===========
File                           Contents                                         Kind
=============================  ===============================================  ===========
``natural_prd.gds``            layout, a copy of the final GDS                  exact
``natural_prd.lef``            abstract: size, pins, supply pins, obstruction   exact
``natural_prd.v``              netlist written from the final database          exact
``natural_prd.spef``           parasitics of the final layout, both corners     exact
``natural_prd_func_ss.lib``    timing model, functional mode, SS                model
``natural_prd_func_ff.lib``    timing model, functional mode, FF                model
``natural_prd_shift_ss.lib``   timing model, scan shift, SS                     model
``natural_prd_shift_ff.lib``   timing model, scan shift, FF                     model
``natural_prd_func_ss.sdc``    standalone constraints, functional mode, SS      generated
``natural_prd_func_ff.sdc``    standalone constraints, functional mode, FF      generated
``natural_prd_shift_ss.sdc``   standalone constraints, scan shift, SS           generated
``natural_prd_shift_ff.sdc``   standalone constraints, scan shift, FF           generated
``MANIFEST``                   run, layout, commit, size and SHA-256 of each    --
=============================  ===============================================  ===========

The clone list is given in Natural-PRD register copies. The netlist leaves
out the tap and filler cells and has no supply connections, and it must
equal the final stage's netlist byte for byte. Each timing model was
written in a session of its own with only its corner's libraries loaded,
because a session with both corners gives the FF model the SS
clock-to-output and hides hold misses at the top.

The tables of this document marked as generated are written by ``make
handoff`` (``scripts/check_views.py``) into an include file, so they are
rewritten from the final database with every run of the target. All of
them come from the run named below.

.. include:: integration_figures.rst
   :start-after: .. begin run
   :end-before: .. end run

2. Footprint
============

The outline follows Natural-PRD block specification, section 7. The die
and the core, as the final DEF gives them, are listed in the following
generated table. The core is the bounding box of the rows.

.. include:: integration_figures.rst
   :start-after: .. begin footprint
   :end-before: .. end footprint

3. Pins
=======

Every signal pin is a 0.024 um by 0.084 um shape that touches one die
edge. The pins by edge and layer, as the final DEF places them, are
counted in the following generated table. Positions run along the edge
from the lower left corner. The abstract gives the same count on every
edge and layer, or the target stops. The ports and their functions are
given in Natural-PRD interface, section 1.

.. include:: integration_figures.rst
   :start-after: .. begin pins
   :end-before: .. end pins

4. Supplies
===========

The grid is laid out as Natural-PRD block specification, section 7.2
describes. Its straps on M9 and M8, as the final DEF draws them, are
listed in the following generated table. The M9 straps are the supply
pins of the abstract. The M8 straps stop short of the SRAMs, so each of
their runs is cut into several segments.

.. include:: integration_figures.rst
   :start-after: .. begin supplies
   :end-before: .. end supplies

The abstract obstructs M1 to M9 over the whole die, the supply pins
included, so a top-level wire can neither cross the block nor reach a
strap on M9 from the side. The top joins the M9 straps from above, by
straps on the Pad layer across them and V9 vias onto the pin shapes. This
was not tried in a top-level layout.

5. Clocks
=========

Both clocks are rising-edge clocks with their own trees inside the block,
and every crossing between them is synchronized. The clock arrival at the
port registers, the flip-flops that take an input port or drive an output
port, is listed in the following generated table for the functional mode.
Early and late are the arrivals with the 5% derates of the constraints.
The mean is taken over every register of the clock, as the sign-off
procedure takes it, and the reference is the register nearest that mean,
from which the port budgets count (section 7). SRAMs and clock gates are
no sinks of the trees and are left out.

.. include:: integration_figures.rst
   :start-after: .. begin clocks
   :end-before: .. end clocks

The top must balance its own registers to these arrivals, because the
port budgets count from the block's mean arrival. The timing models carry
the insertion delay as clock tree arcs (``min_clock_tree_path`` and
``max_clock_tree_path``) without derates, so the top sees it only with
propagated clocks. The models also give a least period for each clock
(section 12). That of ``clk`` includes the SRAM paths and rests on the
typical-only SRAM view, so it is an estimate.

6. Resets and test controls
===========================

``rst_n`` belongs to ``clk`` and ``hresetn`` to ``hclk``. Both are active
low, asserted asynchronously and released through a synchronizer in their
own domain, as Natural-PRD block specification, section 3.2 describes.
The least width of each reset pulse and what a reset of one domain does
to the other are given in Natural-PRD interface, section 7. In functional
mode the wire of each reset is bounded to one period of its clock and has
no hold check, so the top must check that bound itself (section 8).

``scan_en`` and ``test_mode`` must be held low in functional operation.
In scan shift both are held high, and ``test_mode`` then takes the reset
ports around the synchronizers as plain inputs on their own clock.

7. Port budgets
===============

The block's own constraints count every port budget from the mean clock
arrival at its registers, through the sign-off procedures, so they cannot
be read outside this machine. The standalone constraints carry the same
budgets as plain numbers that count from the clock edge at the block's
clock port: the budget plus the reference register's arrival for an
input, less it for an output, with its late arrival for ``-max`` and its
early one for ``-min``, as the timer takes them. The numbers therefore
differ by corner, and each mode has one file for SS and one for FF. The
budgets and the plain numbers are listed in the following generated
table. Outputs are constrained with a load of 5 fF, and the inputs are
driven by a BUFx4 cell.

.. include:: integration_figures.rst
   :start-after: .. begin budgets
   :end-before: .. end budgets

In functional mode ``rst_n``, ``hresetn``, ``scan_in`` and ``scan_out``
carry no budget. Each is bounded by ``set_max_delay`` with
``-ignore_clock_latency`` to one period of its clock (941 ps or 2,000 ps)
from an input delay of 0 at the reference register, and has no hold
check. The timer ignores the latency at the end of such a path but not
the reference arrival at an input, so a bounded output keeps its budget
of 0 as its ``-max`` delay while a bounded input takes the reference
arrival. In scan shift every port has an input or output budget of
2,000 ps on its own clock, which leaves 8 ns of the 10 ns period to the
top.

8. Timing models
================

Each model was written from the block's own constraints of its mode
without the ``set_driving_cell`` line, because the model would otherwise
count the driver into every arc (25 ps at ASAP7) and the top's own drivers
come on top. The parasitics are those of section 9, and the clocks are
propagated. The delay arcs carry no derate and the checks carry the
derates of the constraints, so the top must apply its own 5% derates to
the block, as the standalone constraints do. The models carry no power
data.

A model cannot carry a bound that ignores clock latency, and the router
leaves out of the models the exceptions written with ``-to`` or
``-through``, with a warning. In functional mode the bounded ports of section 7 are
therefore timed in the models as ordinary paths on their clock, which
differ from the block as the following generated table shows. A positive
difference means that the model reads better than the block.

.. include:: integration_figures.rst
   :start-after: .. begin bounded
   :end-before: .. end bounded

The top must not rely on the models at these ports. It must hold the
wires of ``rst_n``, ``hresetn`` and ``scan_in`` to one period from the
port to the first register, counted from the reference arrival, and the
wires from the last register to ``scan_out`` to one period, which the
standalone constraints check on the netlist and SPEF.

In scan shift the clock gates are held open by ``scan_en``, and the open
timer passes no clock edge through an ICG cell whose test enable is held
at 1, so it leaves the registers behind the gates untimed. The router,
which writes the models, times them, so the shift models hold arcs at
every port. The ports whose registers all sit behind a gate (the streams
and most scan ports) could not be compared with the block's own timing
(section 12). For the same reason the mean clock arrival of ``clk`` in
shift mode is taken over the registers that the open timer clocks, in the
block's own constraints as in the standalone ones, and the shift files
count from a reference register of their own.

9. Parasitics
=============

``natural_prd.spef`` is the router's extraction of the final layout, the
same that the final stage times. The kit's extraction rules hold a single
model, so the router has one corner to extract and the file serves both
SS and FF. The sign-off run extracts on its own with the same single set
of rules (the same wire capacitance at every corner), and its parasitics
were not compared with these.

10. Scan chains
===============

The chains of the delivered netlist, traced from ``scan_in`` to
``scan_out`` through the scan inputs, buffers and inverters, are listed in
the following generated table. Every chain holds registers of one clock
only. An inverting chain delivers the complement of its input, because
the ASAP7 scan flip-flop has only an inverted output.

.. include:: integration_figures.rst
   :start-after: .. begin chains
   :end-before: .. end chains

11. Power
=========

The power of the sign-off run on the workload of the testbench is listed
in the following generated table, where a whole sign-off report of the
final DEF exists. The SRAMs' share is the power of their own typical
view on the workload plus the fixed allowance of 4 mW for each SRAM that
the specification sets for the IR drop, so their share and the total
are estimates. The standard cells' share is the sum of their own
internal, switching and leakage power, without the SRAMs. The figures
are at the sign-off's typical corner.

.. include:: integration_figures.rst
   :start-after: .. begin power
   :end-before: .. end power

The power of the layout at both clocks, from the two sign-off runs of
``make signoff`` (V22 at 941 ps and V23 at 869 ps), is listed with the
SRAMs' and the standard cells' shares apart in the following table,
which ``make power-table`` generates from those runs. The internal power
that the sign-off report gives holds the SRAMs' own view as well as the
standard cells' internal power; the table splits it by instance.

.. include:: power_releases.rst

12. Read-back
=============

Every view is read back by ``make handoff``, which stops on any figure out
of tolerance. The views as the tools read them are listed in the
following generated table.

.. include:: integration_figures.rst
   :start-after: .. begin views
   :end-before: .. end views

Each model must hold the cell ``natural_prd`` with exactly the abstract's
signal pins and timing arcs, carry the process, voltage and temperature
of its corner's cell libraries, and at FF have a largest clock-to-output
below that at SS. The models as read back are listed in the following
generated table.

.. include:: integration_figures.rst
   :start-after: .. begin models
   :end-before: .. end models

The port slacks are compared at each mode and corner against the block's
own timing, which is the delivered netlist and SPEF under the block's own
constraints in the open timer that sign-off runs, one corner a session.
The standalone constraints are read in a fresh session without the
sign-off procedures, where they must load without a single warning and
give every port within 1 ps of the block. Each model is read by OpenSTA
in a wrapper with the block's ports, under the standalone constraints of
its mode and corner, and may read at most 1 ps better and 20 ps worse
than the block at any port outside the bounded ones. Optimism would hide
a miss at the top. The pessimistic limit covers the difference between
the router, which writes the models, and the open timer: on an earlier
layout (run ``3f7c224b56eb``, DEF ``f00aca3f01c9``) the router read the
hold at ``ahb_hready`` 10.0 ps tighter than the open timer at SS. The
results are listed in the following generated table, where a side is
the setup or hold check of one port and "untimed" counts the sides that
only the model times.

.. include:: integration_figures.rst
   :start-after: .. begin readback
   :end-before: .. end readback

The worst port slacks of the block and of each model are listed in the
following generated table. No path from a port runs through an SRAM,
because every SRAM input and output is registered in its wrapper, so
these figures do not rest on the typical-only SRAM view.

.. include:: integration_figures.rst
   :start-after: .. begin worst
   :end-before: .. end worst

13. What the top must check
===========================

The views cannot carry the following, which the top must check itself:

* antennas on every net that crosses the block's edge, on the top's GDS,
  because neither the abstract nor the kit's cell abstracts carry antenna
  data;
* the SRAM layout, because the GDS holds an empty ``fakeram_256x128``
  cell (the kit ships no layout for it), which the top must fill before
  its own DRC and LVS;
* the bounds on ``rst_n``, ``hresetn``, ``scan_in`` and ``scan_out`` in
  functional mode (section 8);
* clock balance against the arrivals of section 5, and flat timing of the
  block in the top where the hold margins at FF are small (section 12):
  inside the block, sign-off's worst FF hold is +8.1 ps beyond the 8 ps
  uncertainty in functional mode (``u_cancel.u_decision.noise_den[4]``
  to ``u_root_setup.dividend[21]``) and +5.2 ps in scan shift (removal
  at the second stage of the core reset synchronizer from ``rst_n``),
  both in runs V22 and V23, and a flat top can read a block's inner hold
  a few ps worse than the block alone;
* scan shift at the ports behind clock gates, which the open timer leaves
  untimed (section 8);
* the supply connection from the Pad layer (section 4), crosstalk and
  power, which no view carries.

No top-level place and route, LVS or flat timing with these views was run
here.

14. Release 1.3
===============

Release 1.3 is one layout, L3 (netlist dc495ec4aef7, DEF 57b03df6d172,
GDS f2725911f7e5, 59,396 cells, 11.3% SLVT), laid out by the grade's
flow at 869 ps and signed off twice on the same files: at the
specification's 941 ps in run V22 (SIGNOFF PASS) and as the 1.15 GHz
grade at 869 ps in run V23 (SIGNOFF PASS). ``make handoff`` writes
the views at 941 ps, as sections 1 to 13 describe, for the slot of
release 1.1. ``make fast-handoff`` writes those at 869 ps into
``build/handoff_fast``, in the same set and form, for the slot of
release 1.2. The 869 ps views carry ``clk`` at 869 ps with the same
30 ps setup and 8 ps hold uncertainty, and the bounds of one core period
(``rst_n``, the scan ports in functional mode and the clock crossings)
at 869 ps.

For an integrator of release 1.1 or 1.2 the following is identical:

* the function, except at the two port behaviours listed below, the
  register map, the record format and the latency of 18,494 cycles for
  every root count;
* the ports, the pin shapes and their order, the outline and the supply
  pins, so a top that placed release 1.1 or 1.2 needs no change of
  floorplan (the floorplan places the pins of ``flow/frozen_pins.tcl``,
  which ``make check-frozen-pins`` compares with the final DEF);
* the port budgets of section 7 (330 ps west, 470 ps east, 900 ps
  north), the scan-shift mode at 10 ns and the ``hclk`` period;
* no register copy in the layout (Natural-PRD register copies,
  section 6).

The following differs:

* the netlist and every view of the new layout: GDS, LEF obstructions,
  SPEF, timing models, standalone SDC and the clock arrivals from which
  the port budgets count;
* the scan order, because the chains of the new netlist link the
  flip-flops in another order (lengths in section 10), so the scan
  patterns of releases 1.1 and 1.2 do not apply;
* the power (section 11, and the generated table below at 869 ps);
* the ports after an AHB reset: a transfer taken in the first ``hclk``
  cycles after ``hresetn`` rises gets wait states until the internal
  reset ends and then takes effect (Natural-PRD interface, section 7),
  where releases 1.1 and 1.2 completed it at once with OKAY and lost it
  after a reset of nine ``hclk`` cycles or more;
* the ports when a commit meets the first beat of a frame:
  ``s_axis_tready`` stays high from the frame's first beat to its end
  (Natural-PRD interface, section 2), where releases 1.1 and 1.2 lowered
  it for one cycle inside the frame when the commit request reached the
  core in the cycle that took the first beat or the cycle before.

The clock arrivals at 869 ps at the port registers are listed in the
following generated table.

.. include:: integration_figures_fast.rst
   :start-after: .. begin clocks
   :end-before: .. end clocks

The power of the sign-off run at 869 ps on the workload is listed in the
following generated table.

.. include:: integration_figures_fast.rst
   :start-after: .. begin power
   :end-before: .. end power

The worst port slacks of the block and models at 869 ps are listed in
the following generated table.

.. include:: integration_figures_fast.rst
   :start-after: .. begin worst
   :end-before: .. end worst

All of the generated tables at 869 ps come from the run named below.

.. include:: integration_figures_fast.rst
   :start-after: .. begin run
   :end-before: .. end run
