.. =====================================================================
.. README.rst   Natural-PRD run table
.. =====================================================================

==================
Natural-PRD runs
==================

1. Runs
=======

Every run below was made on 2026-12-21, S1 to E2 from RTL commit 2ba3007
and S3 and P2 from the commit that sets ``CANCEL_LANES`` to 2, with the
tools of ``tools/README.rst``, at 6 threads. A run is named by the SHA-256
prefix of its synthesized netlist (``build/flow/synth/natural_prd.v``),
and a placement also by that of its DEF. Runs made on earlier, unfinished
RTL decided nothing that is kept and are left out.

The following table gives the figures of each run. Timing is at SS in
functional mode with the scan flip-flops and clock gates in place, 5%
derates and 30 ps of setup uncertainty, under ideal clocks. Synthesis
slack is the synthesis tool's estimate of the layout. Areas count the
standard cells and the SRAMs (by their Liberty area in synthesis, by
their LEF area in layout), and the cell counts leave out taps and SRAMs.

=====  ==================  ===============  =======  =======  =======  ========  ====  =========  ======  ==================
Run    Netlist / DEF       Stage reached    WNS ps   TNS ps   Hold ps  Overflow  DRC   Area um2   Cells   Record
=====  ==================  ===============  =======  =======  =======  ========  ====  =========  ======  ==================
S1     c63d07def065        synthesis        0        --       --       --        --    22,284     56,571  ``synthesis.rst``
S2     f816277d1297        synthesis        +6       --       --       --        --    21,419     50,619  ``synthesis.rst``
G1     c63d07def065        power grid       --       --       --       --        --    --         --      ``power_grid.rst``
P1     c63d07def065        global place     -44.3    -410.0   --       --        --    23,928     --      ``placement.rst``
P1     c63d07def065        repair           +44.8    0        --       --        --    23,946     --      ``placement.rst``
P1     172ed98b169d (DEF)  detailed place   +43.2    0        +21.2    0         --    23,946     59,278  ``placement.rst``
E1     172ed98b169d (DEF)  early sign-off   --       --       --       --        --    --         --      ``constraints.rst``
E2     172ed98b169d (DEF)  early sign-off   --       --       --       --        --    --         --      ``constraints.rst``
=====  ==================  ===============  =======  =======  =======  ========  ====  =========  ======  ==================

No run has been routed yet, so no DRC count exists. S2 is a scratch copy
of the RTL with the default of ``CANCEL_LANES`` set to 2, which decided the
lane count; S3 is the same netlist from the committed RTL, and P2 its
placement with the profile channels narrowed to 23 um. P1 is the
four-lane placement, kept for reference. G1 is the power grid as first planned, which the router's
grid generator refused. E1 ran the early sign-off on P1 with port budgets
on the scan ports in functional mode, E2 with the constraints as
committed.

2. Records
==========

Each run that decided something has a record beside this file, as the
following table lists.

=====================  ====================================================
Record                 Decision
=====================  ====================================================
``synthesis.rst``      ``CANCEL_LANES`` stays at 4, and the channel widths
                       follow from the unit areas
``power_grid.rst``     M8 straps on their own rails, drawn outside the grid
                       generator, and M9 straps every 2.7 um
``constraints.rst``    the scan ports are bounded by a maximum delay in
                       functional mode instead of a port budget
``placement.rst``      the placement meets the functional clock before the
                       tree, and the tightest paths are listed by unit
=====================  ====================================================
