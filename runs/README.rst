.. =====================================================================
.. README.rst   Natural-PRD run table
.. =====================================================================

==================
Natural-PRD runs
==================

1. Runs
=======

Every run below was made on 2026-12-21 with the tools of
``tools/README.rst``: S1 to E2 from RTL commit 2ba3007, S3 and P2 from the
commit that sets ``CANCEL_LANES`` to 2, at 6 threads, and P3 on from the
same RTL at 8 threads (P5 to W3 from commit 00285a4, which changed the
AHB slave's reset wait, P6 to F2 from commit 42de97c, and P7 on from
the restricted-set RTL of commit ba06e64 on the locked outline). A run is named by
the SHA-256 prefix of its synthesized netlist
(``build/flow/synth/natural_prd.v``), and a layout also by that of its
DEF. Runs made on earlier, unfinished RTL decided nothing that is kept
and are left out.

The following table gives the figures of each run. Timing is at SS in
functional mode with the scan flip-flops and clock gates in place, 5%
derates and 30 ps of setup uncertainty, under ideal clocks up to
placement. From R1 on the clocks are propagated, the WNS is the setup
slack at SS and the hold the worst of SS and FF, on the router's own
extraction of the final layout. For the W and F runs both are sign-off's
figures, and the hold is the worst hold or removal slack of either mode.
Synthesis slack is the synthesis tool's estimate of the layout. Areas
count the standard cells and the SRAMs (by their Liberty area in
synthesis, by their LEF area in layout), and the cell counts leave out
taps and SRAMs.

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
P3     aa7ec4c2aa25 (DEF)  detailed place   +15.1    0        +20.9    0         --    22,961     52,790  ``routing.rst``
R1     c85d5ff36f95 (DEF)  GDS              +22.1    0        +4.3     0         4     23,252     56,118  ``routing.rst``
W1     c85d5ff36f95 (DEF)  whole sign-off   +28.8    0        -74.1    --        0     23,095     56,118  ``signoff_first.rst``
R2     not kept            GDS              +30.4    0        +3.9     0         4     --         55,915  ``signoff_first.rst``
P4     5bdf7bb55c05 (DEF)  detailed place   +20.7    0        +20.6    0         --    22,960     52,736  ``signoff_first.rst``
R3     0a1592f7b201 (DEF)  GDS              +26.1    0        +3.6     0         0     23,320     57,268  ``signoff_first.rst``
F1     0a1592f7b201 (DEF)  sign-off, part   +33.7    0        -3.4     --        --    --         --      ``signoff_first.rst``
X1     0a1592f7b201 (DEF)  ECO at 895 ps    +0.3     0        +3.6     --        0     --         --      ``signoff_first.rst``
P5     bf1a2dbc7387 (DEF)  detailed place   +20.4    0        +20.4    0         --    22,930     52,455  ``signoff_first.rst``
R4     739a694e7395 (DEF)  GDS              +29.1    0        +5.3     2         0     23,223     55,775  ``signoff_first.rst``
W2     739a694e7395 (DEF)  whole sign-off   +35.6    0        +4.1     --        0     23,066     55,775  ``signoff_first.rst``
R5     9e465f0bc4fa (DEF)  GDS              +25.9    0        +5.6     0         0     23,227     55,891  ``signoff_first.rst``
W3     9e465f0bc4fa (DEF)  whole sign-off   +31.7    0        +4.4     --        0     23,070     55,891  ``signoff_first.rst``
P6     261234dd409b (DEF)  detailed place   +35.7    0        +20.5    0         --    22,922     52,178  ``signoff_first.rst``
R6     f00aca3f01c9 (DEF)  GDS              +24.3    0        +5.7     0         0     23,239     56,045  ``signoff_first.rst``
W4     f00aca3f01c9 (DEF)  whole sign-off   +28.2    0        +5.1     --        0     23,082     56,045  ``signoff_first.rst``
W5     f00aca3f01c9 (DEF)  whole sign-off   +28.2    0        +5.1     --        0     23,082     56,045  ``signoff_first.rst``
F2     f00aca3f01c9 (DEF)  sign-off, part   --       --       --       --        0     --         --      ``signoff_first.rst``
P7     3e4024047e83 (DEF)  detailed place   +32.4    0        +21.7    0         --    23,443     55,075  ``closure.rst``
R7     not kept            global route     --       --       --       1         --    --         --      ``closure.rst``
R8     74bb61414f03 (DEF)  GDS              +21.7    0        +5.1     0         0     23,765     58,856  ``closure.rst``
W6     74bb61414f03 (DEF)  whole sign-off   +29.8    0        +4.5     --        0     23,608     58,856  ``closure.rst``
R9     f9073a9df00e (DEF)  GDS              +21.7    0        +10.0    0         0     23,775     59,033  ``closure.rst``
F3     f9073a9df00e (DEF)  sign-off, part   +29.8    0        +7.5     --        --    --         --      ``closure.rst``
V1     f9073a9df00e (DEF)  whole sign-off   +29.8    0        +7.5     --        0     23,618     59,033  ``release.rst``
V2     f9073a9df00e (DEF)  release          +29.8    0        +7.5     --        0     23,618     59,033  ``release.rst``
X2     trial patch         GDS              +21.7    0        +10.0    --        0     23,778     59,064  ``eco.rst``
X3     not kept            ECO repair       -128.1   -4412.7  +10.0    --        0     --         --      ``eco.rst``
X4     not kept            ECO repair       +1.2     0        +10.0    --        0     --         --      ``eco.rst``
X5     not kept            GDS              +19.9    0        +10.0    --        0     24,008     60,585  ``eco.rst``
W7     not kept            whole sign-off   --       --       --       --        --    --         60,585  ``eco.rst``
X6     not kept            GDS              +21.7    0        +10.0    --        0     24,014     60,641  ``eco.rst``
X7     not kept            GDS              -160.3   -1244.0  +10.0    --        0     --         60,475  ``eco.rst``
X8     bf3ace5e3132 (DEF)  GDS              +21.7    0        +10.0    --        0     --         60,517  ``eco.rst``
W8     bf3ace5e3132 (DEF)  sign-off, part   --       --       --       --        --    --         60,517  ``eco.rst``
X9     39bc7e823292 (DEF)  GDS              +21.7    0        +10.0    --        0     23,998     60,559  ``eco.rst``
F4     39bc7e823292 (DEF)  sign-off, part   --       --       --       --        --    --         60,559  ``eco.rst``
X10    2ca04f312a77 (DEF)  GDS              +21.7    0        +10.0    --        0     24,003     60,602  ``eco.rst``
F5     2ca04f312a77 (DEF)  sign-off, part   --       --       --       --        --    --         60,602  ``eco.rst``
V3     f9073a9df00e (DEF)  whole sign-off   +29.8    0        +7.5     --        0     23,618     59,033  ``release.rst``
V4     2ca04f312a77 (DEF)  release          +29.8    0        +7.0     --        0     --         60,602  ``eco.rst``
X11    0ea1a89319b2 (DEF)  GDS              +21.7    0        +10.0    --        0     24,002     60,594  ``eco.rst``
Q1     0ea1a89319b2 (DEF)  equivalence      --       --       --       --        --    --         60,594  ``eco.rst``
V5     f9073a9df00e (DEF)  whole sign-off   +29.8    0        +7.5     --        0     23,618     59,033  ``release.rst``
V6     0ea1a89319b2 (DEF)  release          +29.8    0        +7.9     --        0     23,846     60,594  ``release.rst``
X12    ea1f3db38d37 (DEF)  GDS              +21.7    0        +10.0    --        0     24,000     60,551  ``eco.rst``
F6     ea1f3db38d37 (DEF)  sign-off, part   --       --       --       --        --    --         60,551  ``eco.rst``
V7     f9073a9df00e (DEF)  whole sign-off   +29.8    0        +7.5     --        0     23,618     59,033  ``release.rst``
V8     ea1f3db38d37 (DEF)  release          +29.8    0        +7.9     --        0     23,843     60,551  ``release.rst``
Q2     ea1f3db38d37 (DEF)  equivalence      --       --       --       --        --    --         60,551  ``eco.rst``
X13    1a704e5a2f2b (DEF)  GDS              +21.3    0        +8.2     --        0     24,002     60,592  ``eco.rst``
V9     f9073a9df00e (DEF)  whole sign-off   +29.8    0        +7.5     --        0     23,618     59,033  ``release.rst``
V10    1a704e5a2f2b (DEF)  release          +29.8    0        +7.8     --        0     23,846     60,592  ``release.rst``
Q3     1a704e5a2f2b (DEF)  equivalence      --       --       --       --        --    --         60,592  ``eco.rst``
F7     1a704e5a2f2b (DEF)  sign-off, part   --       --       --       --        --    --         60,592  ``eco.rst``
V11    f9073a9df00e (DEF)  whole sign-off   +29.8    0        +7.5     --        0     23,618     59,033  ``release.rst``
V12    1a704e5a2f2b (DEF)  release          +29.8    0        +7.8     --        0     23,846     60,592  ``release.rst``
Q4     1a704e5a2f2b (DEF)  equivalence      --       --       --       --        --    --         60,592  ``release.rst``
V13    f9073a9df00e (DEF)  whole sign-off   +29.8    0        +7.5     --        0     23,618     59,033  ``release.rst``
V14    1a704e5a2f2b (DEF)  release          +29.8    0        +7.8     --        0     23,846     60,592  ``release.rst``
Q5     1a704e5a2f2b (DEF)  equivalence      --       --       --       --        --    --         60,592  ``release.rst``
K1     c7c198d3b5fb (DEF)  GDS              +22.8    0        +10.0    0         0     24,094     61,635  ``grade.rst``
Y1     c7c198d3b5fb (DEF)  whole sign-off   --       --       --       --        0     --         61,635  ``grade.rst``
K2     not kept            global route     +17.6    0        --       1         --    23,605     55,755  ``grade.rst``
T1     not kept            global route     +18.9    0        --       1         --    23,612     55,914  ``grade.rst``
K3     f8635c9b90bd (DEF)  GDS              +22.1    0        +10.0    0         0     23,923     59,592  ``grade.rst``
K4     977a26dbfe15 (DEF)  GDS              +24.2    0        +10.1    0         0     --         59,903  ``grade.rst``
F8     977a26dbfe15 (DEF)  sign-off, part   +29.2    0        +7.9     --        --    --         59,903  ``grade.rst``
K5     aa0bfeb35a8d (DEF)  GDS              +23.8    0        +10.1    0         0     23,947     59,905  ``grade.rst``
F9     aa0bfeb35a8d (DEF)  sign-off, part   +29.1    0        +8.2     --        --    --         59,905  ``grade.rst``
Y2     aa0bfeb35a8d (DEF)  whole sign-off   +29.1    0        +8.2     --        0     23,790     59,905  ``grade.rst``
V15    f9073a9df00e (DEF)  whole sign-off   --       --       --       --        --    --         59,033  ``grade.rst``
V16    1a704e5a2f2b (DEF)  release          +29.8    0        +7.8     --        0     23,846     60,592  ``grade.rst``
V17    aa0bfeb35a8d (DEF)  release          +29.1    0        +8.2     --        0     23,790     59,905  ``grade.rst``
D21    aa0bfeb35a8d (DEF)  drc, seeds 2-11  --       --       --       --        0     --         59,905  ``grade.rst``
V18    f9073a9df00e (DEF)  whole sign-off   +29.8    0        +7.5     --        0     23,618     59,033  ``grade.rst``
V19    1a704e5a2f2b (DEF)  release          --       --       --       --        --    --         60,592  ``grade.rst``
V20    aa0bfeb35a8d (DEF)  release          +29.1    0        +8.2     --        0     23,790     59,905  ``grade.rst``
V21    1a704e5a2f2b (DEF)  release          +29.8    0        +7.8     --        0     23,846     60,592  ``grade.rst``
L1     not kept            GDS              +21.4    0        +10.0    0         --    23,941     59,561  ``port_faults.rst``
F10    not kept            sign-off, part   +27.1    0        +7.8     --        --    --         59,561  ``port_faults.rst``
L2     not kept            global route     +27.3    0        --       1         --    23,596     55,441  ``port_faults.rst``
L3     57b03df6d172 (DEF)  GDS              +23.8    0        +10.0    0         0     23,934     59,396  ``port_faults.rst``
F11    57b03df6d172 (DEF)  sign-off, part   +29.6    0        +5.2     --        --    --         59,396  ``port_faults.rst``
Y3     57b03df6d172 (DEF)  sign-off, part   +101.6   0        +5.2     --        --    23,777     59,396  ``port_faults.rst``
Y4     57b03df6d172 (DEF)  sign-off, part   +29.6    0        +5.2     --        --    23,777     59,396  ``port_faults.rst``
V22    57b03df6d172 (DEF)  release          +101.6   0        +5.2     --        0     23,777     59,396  ``port_faults.rst``
V23    57b03df6d172 (DEF)  release          +29.6    0        +5.2     --        0     23,777     59,396  ``port_faults.rst``
D31    57b03df6d172 (DEF)  drc, seeds 2-6   --       --       --       --        0     --         59,396  ``port_faults.rst``
=====  ==================  ===============  =======  =======  =======  ========  ====  =========  ======  ==================

S2 is a scratch copy of the RTL with the default of ``CANCEL_LANES`` set
to 2, which decided the lane count; S3 is the same netlist from the
committed RTL, and P2 its placement with the profile channels narrowed
to 23 um. P1 is the four-lane placement, kept for reference. G1 is the
power grid as first planned, which the router's grid generator refused.
E1 ran the early sign-off on P1 with port budgets on the scan ports in
functional mode, E2 with the constraints as committed.

P3 is P2's flow at 8 threads, which places differently (+15.1 ps against
+23.5 ps). R1 took P3 through the clock trees, routing and the GDS, and
W1 is the first whole sign-off, on R1. R2 added port buffers, the repair
of the scan_en port net and the shift-mode hold stage, and was not kept.
P4 and R3 add the spacing of back-to-back SRAMs, and F1 is the sign-off
of structure, crossings, slack, electrical and clocks alone on R3. X1
ran the routed-database repair on R3 under a clock of 895 ps, as a trial
of that stage only: 98 setup ends at -19.9 ps became +0.3 ps with no
router marker. P5, R4 and W2 are the same flow on the RTL of commit
00285a4 with that repair in place, and R5 and W3 add the routing
adjustment of M6 and M7 that removed R4's overflow. P6, R6, W4 and W5
are the same flow on commit 42de97c, whose bus reset entry pulse cleared
the last open crossing. The verdicts were FAIL for W1, OPEN for W2, FAIL
for W3 (rtl, because the RTL changed during the run) and W4 (a pending
row under which nothing failed), and PASS for W5. F2 ran drc and lvs
alone on R6's GDS as it is now streamed, without time stamps.
P7 to R9 are the restricted-set RTL on the locked outline: P7 holds
the kernel tables to their lanes, R7 stopped after global routing on one
M6 edge over its adjusted capacity, R8 eases the M6 and M7 adjustment,
and W6, the whole sign-off run on R8, failed only record, whose figures
had moved with the RTL. R9 raises the routed hold repair to 10 ps, and
F3 is the slack check alone on R9. V1 and V2 are the whole sign-off
run and the ``--release`` run on the clean checkout of release 1.0
(commit add06da), whose rebuilt layout equals R9; both ended SIGNOFF
PASS. ``signoff.csv`` beside this file
holds the figures of W4, as ``signoff run --record`` wrote them, with
those of size, placement, routing and constrained renewed from R8. The DRC column counts the router's markers
for the R runs and sign-off's DRC items for the W runs, and the W areas
are sign-off's (standard cells and SRAMs, fill and taps aside). From R1
on, the overflow is that of the last global route of the run.
X2 to X11 are the functional ECO of release 1.1 on layout R9 (patched
netlist 5f2f0c7d4d86 from X8 on), whose global routing is incremental
and reports no overflow table; X3 and X4 ran as far as the routed repair.
W7 (on X5) and W8 (on X8) are sign-off runs of the ECO's configuration,
W7 stopped by hand once its failures were known and W8 ended by the
kernel for lack of memory, and F4 and F5 ran the frozen, electrical and
clocks checks alone on X9 and X10. V3 and V4 are the two sign-off runs of
``make signoff`` on a clean clone of commit cf6753c: V3 passed, V4 failed
equiv and rtl. Q1 is the equivalence tool's proof of X11's netlist
against the patched RTL, and V5 and V6 the two sign-off runs of ``make signoff`` on a clean clone of
the release commit of 1.1, the ECO's with the release bars.

2. Records
==========

Each run that decided something has a record beside this file, as the
following table lists.

============================  ====================================================
Record                        Decision
============================  ====================================================
``synthesis.rst``             ``CANCEL_LANES`` stays at 4, and the channel widths
                              follow from the unit areas
``power_grid.rst``            M8 straps on their own rails, drawn outside the grid
                              generator, and M9 straps every 2.7 um
``constraints.rst``           the scan ports are bounded by a maximum delay in
                              functional mode instead of a port budget
``placement.rst``             the placement meets the functional clock before the
                              tree, and the tightest paths are listed by unit
``routing.rst``               each SRAM is clocked by a buffer of its own from the
                              net ahead of its wrapper's input gate, and the
                              repair on routed wires pads only ends that miss
``signoff_first.rst``         port buffers, the scan_en port net, shift-mode hold
                              repair, the SRAM pair spacing and the M6 and M7
                              routing adjustment, up to SIGNOFF PASS on R6
``restricted_windows.rst``    the restricted set type A windows: the cases run
                              through the frozen model and RTL, and each RTL
                              change after freeze with its finding
``closure.rst``               the kernel tables held to their lanes, the M6 and
                              M7 adjustment eased to 0.15, the renewed sign-off
                              figures and the routed hold repair to 10 ps
``release.rst``               release 1.0 rebuilt from a clean checkout and
                              signed off
``eco.rst``                   the exact noise count of release 1.1 as an ECO on
                              layout R9: narrow RTL steps, proved cone joins,
                              new-cell repair and new scan enable leaves
``grade.rst``                 the 1.15 GHz grade laid out afresh: high synthesis
                              effort, a 40 um work-bank channel, release 1.1's
                              pins and the scan_en top nets opened for repair,
                              up to SIGNOFF PASS of release 1.2 with the
                              release bars, and its DRC windows
``port_faults.rst``           release 1.3: the two port faults mended and tested,
                              the one layout at 869 ps with six loads a buffer in
                              the upper scan_en tree and a 44 um work-bank
                              channel, signed off at 941 ps and 869 ps
============================  ====================================================

X12 is the layout of release 1.1 (commit c9ee786): the patched copy
synthesized with release 1.0's operator record (netlist 7f20ccda1ea4)
and the new scan registers spread over the chains. F6 ran equiv alone on
X12, and Q2 is the equivalence tool's proof of X12's netlist against the
patched RTL. V7 and V8 are the two sign-off runs of ``make signoff`` on a
clean clone of commit c9ee786, V8 with the release bars; H3 is ``make
handoff`` and D4 to D10 are drc runs alone on further seeds, all on that
clone's layouts, which equal the work tree's bit for bit
(``release.rst``). These runs were made on 2026-12-22 at 8 threads.

X13 is the layout of the ECO after the second synthesis of the patched
copy, whose operator record pairs the products built anew with release
1.0's (netlist a90f0f380028, commit 8ddb9de). V9 and V10 are the two
sign-off runs of ``make signoff`` on a clean clone of commit 8ddb9de, V10
with the release bars, and Q3 the equivalence tool's proof of X13 among
that clone's own checks, H4 ``make handoff`` on that clone; D11 to D14 are drc runs alone on seeds 2 to 5
of X13's GDS (``release.rst``, section 7). These runs were made on
2026-12-22 at 8 threads. On 2026-12-23, F7 ran equiv alone on X13 with
four times the sign-off's time-outs, and D15 to D20 are drc runs alone
on seeds 6 to 11 of the same GDS, at 3 threads each. V11 and V12 are
the sign-off runs of ``make signoff`` on a clean clone of commit
b4aa601, which adds two cases to the patched copy and rebuilt the same
layouts bit for bit, V12 with the release bars; Q4 is the equivalence
tool's proof among that clone's own checks and H5 ``make handoff`` on
that clone (``release.rst``, section 8). V13 and V14 are the sign-off runs of ``make
signoff`` on a clean clone of commit 13dc7f8 on 2026-12-23, after the
build folder was lost with its machine; they rebuilt the same layouts
bit for bit, V14 with the release bars, which retried the pending equiv
row. Q5 is the equivalence tool's proof among that clone's own checks
and H6 ``make handoff`` on that clone (``release.rst``, section 9).

K1 to F9 are the 1.15 GHz grade, laid out afresh from the patched copy
at 869 ps on 2026-12-23 (``grade.rst``): K1 at the default synthesis
effort, K2 at high effort, T1 a trial of lower placement density and K3
the wider transform channel, K4 the pins of release 1.1 and K5 the
scan_en tree opened for repair, which is the grade's layout. For K2 and
T1, which stopped at global routing on one overflowing edge, the WNS is
that of the placement with ideal clocks. Y1 is a whole sign-off run on
K1, whose synthesized netlist was rebuilt while it ran, and F8 and F9
ran the frozen, electrical and slack checks alone on K4 and K5.

Y2 is the whole sign-off run on K5 in the work tree, with ``--record``.
V15 to V17 are the three sign-off runs of ``make signoff`` on a clean
clone of commit 93d9cbf, which rebuilt R9, X13 and K5 bit for bit: the
kernel ended V15 (release 1.0) for lack of memory while drc runs ran
beside it, V16 (release 1.1, release bars) failed equiv alone once more,
and V17 (the grade, release bars) passed. The row D21 stands for the ten
drc runs alone on K5's GDS, D21 to D30 with seeds 2 to 11, all without
a violation. V18 to V20 are the three sign-off runs of ``make signoff``
on a clean clone of commit 7fcff29, release 1.2: V18 on release 1.0
passed, the kernel ended V19 (release 1.1, release bars) for lack of
memory, and V20 (the grade, release bars) passed. V21 is release 1.1's
sign-off with the release bars alone in the same clone. H7 is ``make fast-handoff`` on K5 in the work tree, which
found the one model side that the grade waives, and H8 and H9 are
``make fast-handoff`` and ``make handoff`` on the clean clone of V18 to
V20 (``grade.rst``, section 5).

L1 to V23 are release 1.3, made on 2026-12-24 at 8 threads from the
mended patched copy (netlist dc495ec4aef7), laid out by the grade's
flow at 869 ps (``port_faults.rst``). The WNS of L1 to L3 is the
router's, at 869 ps; for the F, Y and V runs it is sign-off's, at 869 ps
but for Y3 and V22, which judge L3 at 941 ps. L1 kept the grade's
settings and F10 found the slew on the upper scan_en net; L2 gave a
buffer above the leaves six loads and overflowed one edge in the
work-bank channel; L3 widened that channel to 44 um and is the layout
of release 1.3. F11 ran the frozen, electrical, slack and clocks checks
on L3, and Y3 and Y4 recorded its figures at 941 and 869 ps. V22 (941
ps) and V23 (869 ps) are the two sign-off runs of ``make signoff`` with
the release bars on a clean clone of commit f6ac27b, which rebuilt L3
bit for bit; both passed. H10 and H11b are ``make handoff`` and ``make
fast-handoff`` on that clone (H11 stopped on a waiver that L3 no longer
needs). The row D31 stands for five drc runs alone on L3's GDS in that
clone, with seeds 2 to 6, all without a violation.
