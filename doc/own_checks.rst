.. =====================================================================
.. own_checks.rst   Project checks beside the sign-off command
.. =====================================================================

==================================
Natural-PRD own checks
==================================

1. Checks
=========

Most targets of the specification are judged by the sign-off command. The
scripts in ``scripts/`` cover what it does not simulate or count. The
clock skew and insertion delay at the port registers and the static IR
drop per rail are judged by the sign-off command's own clocks and ir
checks (the latter with the specification's 3% in the locked limits), so
no script of the project repeats them; their figures are taken from the
sign-off report. Every script prints one line for each item and a closing line that
starts with ``VERDICT: PASS`` or ``VERDICT: FAIL``, and exits with 1 on a
miss. A missing tool, file or report section, a line that cannot be read,
a crash or a time-out is a miss, never a pass.

The checks are listed in the following table.

==========================  ===========================================  ==========================================  ===========================
Script                      Measures                                     Bound                                       Input
==========================  ===========================================  ==========================================  ===========================
``check_scan_shift.py``     shift through all nine scan chains           every ``scan_out`` repeats its ``scan_in``  netlist, chain report
                                                                         after exactly the traced length
``check_reset_x.py``        control outputs after both resets from X     no X or Z at any sample after the release   RTL or netlist
``check_slvt.py``           SLVT share of the standard cells             at most 28%                                 DEF or netlist
``check_utilization.py``    utilization at the floorplan and after       52 to 58% at the floorplan, routed value    DEFs and LEFs
                            routing                                      reported
==========================  ===========================================  ==========================================  ===========================

``make signoff`` runs its own checks on the layout after both sign-off
runs, as the following table shows. Every one runs, and a failure of any
fails the target. The layout's checks (``make fast-check-*``) run the
scripts above and ``check_floorplan.py`` on the final views under
``build/fast``, with the chain report of the same run's global placement.

===============================  ===========================================  ==========================================  ===========================
Target                           Measures                                     Bound                                       Input
===============================  ===========================================  ==========================================  ===========================
``fast-check-floorplan-final``   outline, SRAMs, pins, layers, cells and      floorplan and scan targets of the flow's    final DEF, LEFs
                                 scan chains of the final layout              settings and then the grade's
``fast-check-scan-shift``        ``check_scan_shift.py``                      table above                                 final netlist, chain report
``fast-check-reset-x``           ``check_reset_x.py``                         table above                                 final netlist
``fast-check-slvt``              ``check_slvt.py``                            table above                                 final DEF
``fast-check-utilization``       ``check_utilization.py``                     table above                                 floorplan and final DEFs
``check-frozen-pins``            pins of the final DEF, written again by      equal to ``flow/frozen_pins.tcl``, which    final DEF
                                 ``scripts/frozen_pins.py``                   the floorplan places, comment lines aside
``eco-noise-count``              the two noise-count cases on the unpatched   the unpatched RTL fails in the step D and   patched testbench and
                                 RTL of ``rtl/`` and on the patched copy      detected flags of record 0 alone, the       cases, both RTLs
                                                                              patched copy passes
``smoke-resets``                 the smoke testbench's ``resets`` run on      every check passes                          patched copy
                                 the patched copy, without its lint
===============================  ===========================================  ==========================================  ===========================

``make ci`` runs ``make smoke-resets`` as well, together with ``make
eco-units``, which runs the unit testbenches of the patched copy (front
end, cancellation, sequencer) on the patched RTL and unit dumps: every
run and dump set must pass, and every corrupted dump must be caught.

The checks that belong to the functional ECO of release 1.1 run at
commit c4da6a1 only, by ``make signoff`` there: ``eco_frozen.py --check``
on the frozen table of the ECO's sign-off configuration, the ECO
operator record (a rebuild of release 1.0's sources that must give its
synthesized netlist exactly), ``make eco-equiv``, and the scripts above
on the ECO's final views (``make eco-check-*``).

``make power-table`` (``scripts/power_table.py``) writes the power of
the layout at 941 ps and at 869 ps from the two whole sign-off runs of
``make signoff`` with the SRAMs' and the standard cells' shares apart,
and stops if a run is not whole, a file or figure is missing, or the
shares of a run do not add up to its total and to its internal, switching and leakage figures
within 0.05 mW. It was seen to fail on the folder of a drc-only run (not
a whole run) and on an argument without a folder.

The simulator commands of the first two checks are in ``tools/scan_sim.sh``
and ``tools/reset_sim.sh``. The cell models are the kit's own, read from
``$FLOW_HOME/platforms/asap7/verilog/stdcell`` where they lie. The kit
ships RVT models only, so ``scripts/cell_models.py`` writes a module for
every LVT and SLVT master in use into the build folder, each holding the
RVT cell of the same function. The SRAM model is
``tb/models/fakeram_256x128.sv``.

2. Scan shift
=============

2.1 Chain trace
---------------

Each chain is followed in the netlist from ``scan_in[i]`` to an SI pin,
from that flip-flop's QN to the next SI pin, and so on to ``scan_out[i]``,
through any buffers and inverters on the way. The clock of every
flip-flop is traced back through buffers, inverters and clock gates to a
port. The trace fails when a chain forks, runs into a flip-flop twice,
ends anywhere but on its own ``scan_out``, or holds a flip-flop of another
clock (chains 0 to 7 are ``clk``, chain 8 is ``hclk``), and when a scan
flip-flop lies in no chain. With ``--chains`` the traced lengths must also
equal those of the flow's ``scan_chains.rpt``.

The SDFH cells have QN only, so every stage inverts. The expected
polarity of a chain is the parity of its stages plus the inverters on its
path: a chain of 1,512 stages without inverters shows its input as it was
shifted in, one of 1,513 shows it inverted.

2.2 Simulation
--------------

The netlist runs in four states from X with the cell models' specify
blocks off, under ``scripts/scan_shift_tb.sv``. Both clocks run at 10 ns
in phase, with ``scan_en`` and ``test_mode`` high. Both resets are held
low for four cycles and then released, which in test mode reaches the
logic through the synchronizer bypass. Every ``scan_in`` then gets its own
pseudo-random sequence (xorshift, one seed for each chain) for the length
of the longest chain plus 64 cycles, and every ``scan_out`` is sampled
1 ns after each rising edge.

For each chain the shortest delay under which ``scan_out`` repeats
``scan_in``, or its complement, over at least 32 compared bits is
measured. It must equal the traced length and the traced polarity. A
chain that is cut, runs through a flip-flop that does not shift, or has
the wrong length therefore shows no match or another delay.

Verilator was tried first and is not used here. With the kit's
sequential primitives it lets data pass through several flip-flops in one
time step, even on a single clock net, so a chain of 1,512 stages showed
a delay of 753 cycles.

3. Reset from X
===============

``tests/reset_x_tb.sv`` drives the block as shown in the following
table. The clocks run at 0.94 ns (``clk``) and 2.0 ns (``hclk``).

==================  ===============================================================================
Phase               Inputs
==================  ===============================================================================
Reset, 16 hclk      ``rst_n`` and ``hresetn`` low, every other input X
Release             at a falling ``hclk`` edge ``hresetn`` rises, ``scan_en`` and ``test_mode`` go
                    low, ``s_axis_tvalid`` low, ``m_axis_tready`` high, ``ahb_hsel`` low, and
                    ``ahb_hready`` follows ``ahb_hreadyout`` as on a bus with one slave. ``rst_n``
                    rises at the next falling ``clk`` edge
After 12 hclk       one read of ``ID``, whose address phase is driven and then set back to X
Then 400 clk        idle
==================  ===============================================================================

Data, address, attributes and ``scan_in`` stay X throughout. From the
release of ``rst_n`` on, ``s_axis_tready``, ``m_axis_tvalid`` and
``m_axis_tlast`` are sampled at every falling ``clk`` edge, and
``ahb_hreadyout`` and ``ahb_hresp`` at every falling ``hclk`` edge. The
run fails on any sample that is X or Z, on a transfer that gets no
HREADY within 64 ``hclk`` cycles, and when no sample was taken. The
testbench prints, for each output, how often and from when to when it
was unknown.

A netlist runs with ``+protocol_reset``. Its test pins are then low from
the start, and during the reset the handshakes hold the values that the
protocols require (``s_axis_tvalid`` low, ``ahb_htrans`` IDLE), with
``ahb_hsel`` low and ``ahb_hready`` high. This is needed because in the
netlist ``scan_en`` selects the input of every flip-flop, and an X on it
keeps every register X whatever the reset does.

4. SLVT share
=============

Cells are counted by the flavour suffix of their master (``_R``, ``_L``,
``_SL``). Taps, fill and decap cells (``TAPCELL``, ``FILLER``, ``DECAP``)
and the SRAMs are left out. A master that is neither a kit cell nor a
listed macro fails the check, and so does a count of zero. The bound is
28% of the remaining cells.

5. Utilization
==============

Utilization is the area of the standard cells, taps and macros, by their
LEF sizes, over the core. The core is the box of the placement rows, and
fill and decap cells are not counted. The floorplan script sizes the core
for 54% from the synthesized cells and SRAMs. The scan swap then
replaces every DFFHQN by the larger SDFH and the taps are added, which
raises the figure by about two points (56.2% at the floorplan of run P1),
so the floorplan must lie between 52 and 58%. After routing the figure
is reported, and when the floorplan is given too, the routed core must
be the same as the floorplan's.

6. Results
==========

The checks of ``make signoff`` ran on layout L3 (netlist dc495ec4aef7,
final DEF 57b03df6d172) after its sign-off runs V22 (941 ps) and V23
(869 ps), in a clean clone of commit f6ac27b. The results are given in
the following table.

=====================  ===============================  ========  ================================================================
Check                  Input                            Result    Figures
=====================  ===============================  ========  ================================================================
Floorplan              final DEF                        pass      14 items, nine chains of 1,650 to 1,651 and 704
Scan shift             final netlist, chain report      pass      1,715 cycles at 10 ns, every ``scan_out`` as traced
Reset from X           final netlist                    pass      446 ``clk`` and 209 ``hclk`` samples, none unknown
SLVT share             final DEF                        pass      6,694 of 59,396 cells, 11.3%
Utilization            floorplan and final DEF          pass      57.72% at the floorplan, 59.13% routed
Frozen pins            final DEF                        pass      316 pins equal ``flow/frozen_pins.tcl``
Exact count            both RTLs                        pass      unpatched RTL fails in step D and detected alone, patched passes
Smoke resets           patched copy                     pass      ``resets`` run passed, lint not run
=====================  ===============================  ========  ================================================================

7. Failure tests
================

Each check was seen to fail on a damaged input made in the build folder,
as the following table shows.

=====================  ==================================================================  ==============================================
Check                  Damaged input                                                       Result
=====================  ==================================================================  ==============================================
Scan shift             SE of one chain 5 flip-flop tied low                                trace passes, shift fails: chain 5 no match
Scan shift             CLK of one chain 1 flip-flop moved to ``hclk``                      trace fails: chain 1 clocked by clk and hclk
Scan shift             chain report with chain 3 one longer                                fails: chain 3 1,513 against 1,514
Reset from X           ``tready_q`` ORed with ``s_axis_tlast`` in a copy of the RTL        fails: 441 unknown samples
SLVT share             every RVT master of the routed netlist renamed SLVT                 fails: 81.4%
Utilization            floorplan DEF with the top fifth of the rows removed                fails: 70.29%
Utilization            floorplan DEF without rows                                          fails: no ROW statements
Frozen pins            copy of the pin file with the first pin's x moved to 1.000 um        fails: the copy differs from the final DEF
Exact count            the patched RTL on the unpatched side of the check                  fails: the unpatched side did not fail
=====================  ==================================================================  ==============================================

8. Not checked
==============

The following is not covered by these scripts.

* The scan shift runs without timing, so shift-mode hold and the clock
  tree's skew in shift are left to static timing.
* The reset check samples five outputs for about 0.4 us after one reset
  of both domains. A reset of one domain alone is not run here.
