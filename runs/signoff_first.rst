.. =====================================================================
.. signoff_first.rst   First whole sign-off runs and their fixes
.. =====================================================================

========================================
First whole sign-off runs and fixes
========================================

1. Run W1
=========

W1 is the whole sign-off run (``signoff run signoff/natural_prd.toml``)
on the first routed layout, R1 (DEF c85d5ff36f95, netlist
f816277d1297). It took 11 minutes at ``-j 8`` and ended with SIGNOFF
FAIL: 24 checks passed, and structure, crossings, slack, electrical and
record failed. The failing items were these:

::

    FAIL  structure    5 of 6 items passed
        fail unread_input: 16 unread inputs not listed under [[allow]] what = "unread_input":
          ahb_hburst[0], ahb_hburst[1], ahb_hburst[2], ahb_hmastlock, ahb_hprot[0] and 11 more
    FAIL  electrical   10 of 13 items passed
        fail slew/func/SS: 24 pins over; worst scan_enable_l1_13/A 0.3971 ns (at most 0.32)
        fail slew/shift/SS: 24 pins over; worst scan_enable_l1_13/A 0.3971 ns (at most 0.32)
        fail port_buffers: 151 ports meet logic with no buffer or pad between: ahb_haddr[0], ...
    FAIL  slack        39 of 45 items passed
        fail removal/shift/SS: -0.07414 ns (at least 0), rst_n to u_core_reset_sync.stage1$_DFF_PN0_/RESETN
        fail hold/shift/SS: -0.052367 ns (at least 0), scan_in[0] to u_axis_in.beat_data[89]$_DFF_P_/SI
        (the same two at TT and FF, down to -0.040 and -0.043 ns)
    FAIL  crossings    9 of 10 items passed
        fail reset/hresetn#2: hresetn to hrst_early: stage 1 of 2 (hrst_early) must feed one
          flip-flop of its own clock and nothing else, and feeds hrst, u_ahb_regs.phase[0],
          u_ahb_regs.phase[1] and 1 more
    ERROR record       runs/signoff.csv has no row for natural_prd

Functional setup and hold passed at all three corners (setup +28.8 ps at
SS, hold +4.4 ps at FF), as did routing, DRC, LVS, IR drop, clocks and
the function checks.

2. Causes and fixes
===================

**Unread inputs.** The burst, protection and lock inputs of AHB-Lite,
``ahb_htrans[0]`` and the write-data bits that fall in no register field
drive nothing. They are now listed under ``[[allow]]`` with that reason.

**scan_en slew.** The scan stitch marks the whole scan_en tree
dont_touch, its port net too, which drives the 23 first-level buffers
across the die. The clock-tree stage now opens the port net before the
design repair, which buffers it. W2 reads 0 slew misses.

**Port buffers.** The ports met logic directly. The clock-tree stage
puts a buffer on every switching port before the tree (185 input and 110
output buffers). The test inputs under case analysis keep none.

**Shift hold and removal.** Functional mode bounds the scan inputs and
the resets by a maximum delay with no hold check, while shift mode times
their hold and removal against the tree, and the flow had repaired only
functional timing. A new stage after the clock tree repairs hold in a
session with the shift constraints (5 to 6 ends, from -65.8 ps at SS to
+21.0 ps on R2). On the routed layout of R3 the sign-off then read one
shift hold end at -3.1 ps (``scan_in[8]`` to
``u_ahb_regs.held_config[183]``) where the router's extraction read
+0.6 ps, so the repair on the routed database now runs once with the
shift constraints and once with the functional ones, and gives every
end under 5 ps one delay cell.

**Router markers.** The last check of detailed routing left four M4
spacing markers in R1 where SRAM pairs stand back to back 0.02 um apart
(the site grid). The floorplan keeps such macros at least 0.072 um
apart, the M4 wide-metal spacing, from R3 on, and the router then ends
with none. Sign-off's routing check had passed on R1.

**Reset crossing.** Through the test bypass of the bus reset
synchronizer, ``hresetn`` reaches ``hrst_early`` in ``natural_prd``
directly, so that flip-flop is the first stage of a reset chain and must
feed ``hrst`` alone. It also fed the entry pulse ``hrst_entry`` of the
AHB slave. The item stood in ``signoff/pending`` for W2 and W3. The RTL
of commit 42de97c forms the pulse from ``hrst`` and a third flip-flop
``hrst_late`` (section 5), and W4 found the crossing clean.

**Record.** W2, W3 and W4 ran with ``--record``, and the figures of W4
stand in ``runs/signoff.csv``, which that option writes.

All misses but the reset crossing were mended in the flow before the
next run, so ``signoff/pending`` was written with that one row, which
made W2 end OPEN.

3. Global routing overflow in R4
================================

R4 is the flow with the fixes above on the RTL of commit 00285a4 (AHB
reset wait as a thermometer code, netlist 08ed68ef651e). Its global route
of the repaired placement ended without an error but with two M6 edges
one track over the adjusted capacity, beside a clock trunk net
(``tools/log_excerpts.rst``, section 8). Detailed routing then ended with
no marker. A fixed number of rounds (100) did not change the result, and
nor did a trunk rule of double spacing at single width (4 tracks over).
M6 and M7 lose 33% of their tracks in global routing against 25 to 29% on
M2 to M5, because the grid's stacks are counted as blockages on top of
the adjustment, and they hold no pins or rails. Their adjustment is now
0.20 in the routing stages, the make step stops on any overflow in the
last congestion table, and detailed routing reads the guides of the
global-route stage instead of routing again. R5 is R4 with that change,
and both of its global routes end with no overflow.

4. Before and after
===================

The whole runs compare as follows. F1 is a run of structure, crossings,
slack, electrical and clocks alone on R3. W3 failed the rtl check only
because commit 42de97c changed the RTL of ``natural_prd`` while W3 ran
(the layout was older than the RTL, and ``hrst_late`` had no partner).
R6 is the flow on that RTL, and W4 passed every check but the pending
row, under which nothing failed any more. W5 is the same layout with the
row removed.

================================  ============  ============  ============  ============  ============
Figure                            W1 on R1      F1 on R3      W2 on R4      W3 on R5      W4 on R6
================================  ============  ============  ============  ============  ============
Verdict                           FAIL          FAIL, part    OPEN          FAIL          FAIL
Checks passed                     24            3 of 5        27            26            27
Failed or open                    5             2             1 open        1, 1 open     1 (the row)
Setup, func, SS                   +28.8 ps      +33.7 ps      +35.6 ps      +31.7 ps      +28.2 ps
Hold, func, FF                    +4.4 ps       +3.8 ps       +4.1 ps       +4.4 ps       +5.1 ps
Removal, shift, SS                -74.1 ps      +45.6 ps      +33.7 ps      +33.6 ps      +33.3 ps
Hold, shift, SS                   -52.4 ps      -3.1 ps       +22.5 ps      +22.5 ps      +23.5 ps
Slew misses at SS                 24            0             0             0             0
Ports without buffer              151           0             0             0             0
Router markers (flow's check)     4             0             0             0             0
Global route overflow             0             0             2             0             0
Clock skew                        25.1 ps       24.8 ps       27.3 ps       28.3 ps       26.7 ps
Port skew                         10.8 ps       11.4 ps       13.9 ps       14.0 ps       10.8 ps
Power                             81.5 mW       --            81.7 mW       81.7 mW       81.5 mW
Static IR drop                    0.78%         --            0.71%         0.70%         1.04%
Placed cells                      56,118        57,268        55,775        55,891        56,045
================================  ============  ============  ============  ============  ============

W5 ran on R6 with the pending row taken out, after which the pending
list held nothing and ``signoff/pending`` was removed. It ended with
SIGNOFF PASS: 29 checks passed and frozen, antenna, rebuilt, levels and
faults had nothing to judge. Its figures equal W4's, and the record
check found all 18 within 2% of ``runs/signoff.csv``. It took 13.4
minutes at ``-j 8``. The project's own checks of ``make signoff``
(floorplan, scan shift, reset from X, SLVT share and utilization) all
passed on R6, with 8.0% SLVT cells and 57.4% utilization. The GDS merge
then lost its time stamps, so that the same DEF always gives the same
file (GDS 348dc9d8f66e), and F2, a run of drc and lvs alone on that
file, passed both.

The stages of R6, the layout that W4 and W5 judged, ended with the
following figures of the flow's own timing (ps). The shift stage and the
first routed-database repair time the shift constraints, the other rows
the functional ones.

=============================  =========  =========  =========  =========  ========  ====  ======
Stage of R6                    SS setup   SS hold    FF setup   FF hold    Overflow  DRC   Cells
=============================  =========  =========  =========  =========  ========  ====  ======
Placement, ideal clocks        +35.7      +20.5      +342.3     -9.6       0         --    52,178
Clock trees and repair         +26.2      +25.1      +277.9     +3.7       --        --    55,678
Shift hold, before repair      +7463.0    -57.6      +7675.5    -35.3      --        --    55,678
Shift hold, after repair       +7463.0    +25.6      +7675.5    +8.0       --        --    55,752
Global route, first            +22.7      +20.3      +274.4     -14.8      0         --    55,752
Global route, repaired         +20.2      +24.2      +275.0     +5.0       0         --    56,043
Detailed route, extracted      +24.3      +24.5      +283.9     +5.7       --        0     56,043
Routed repair, shift           +7525.7    +4.6       +7717.6    -3.0       --        0     56,043
Routed repair, shift, after    +7525.7    +24.5      +7717.6    +5.7       --        0     56,045
Final, functional              +24.3      +24.5      +283.9     +5.7       --        0     56,045
=============================  =========  =========  =========  =========  ========  ====  ======

The routed repair in shift mode gave two scan inputs (SI pins at
``u_cancel.u_decision.product_high[3]`` and
``u_ahb_regs.held_config[216]``) one HB1 delay cell each. The functional
repair found no end under 5 ps and changed nothing.

5. Reset entry pulse
====================

The change first proposed here for W1 put a flip-flop between
``hrst_early`` and ``hrst``, which would have delayed the internal AHB
reset by a cycle. The RTL of commit 42de97c keeps the reset latency and
forms the pulse one cycle later instead, from ``hrst`` and a new
``hrst_late``:

::

    always_ff @(posedge hclk) begin
      hrst_early <= !bus_reset_synced_n;
      hrst       <= hrst_early;
      hrst_late  <= hrst;
    end

    assign hrst_entry = hrst && !hrst_late;

Why an open data phase cannot complete in the added cycle is given in
``runs/reset_from_x.rst``, section 5, with the testbench runs that cover
it. The core side feeds ``core_reset_early`` to ``rst`` alone and passed
throughout.

6. Not checked
==============

The IR drop feeds each net at all of its M9 pin shapes, which shows
little. The bump plan of the SoC is not known here, so ``[power]`` names
no sources. The SRAM has typical views and no layout, so power, IR drop
and every path that touches an SRAM are estimates, and DRC and LVS take
it as a black box with its LEF pins. DRC ran on 93 of the 465 windows of
the die, as sign-off draws them, and its 53,000 or so stock markers in
each run were not judged. In W5 the rtl check rested 704 of its 39,989
compare points (the lane multiplier products) on random runs, not on a
proof, and power counts no glitches. Sign-off's routing check held the
clock trunk nets to the LEF's spacing, not to their double rule.
Crosstalk is not analysed by any check. The functional hold at FF is
met by 5.1 ps only.
