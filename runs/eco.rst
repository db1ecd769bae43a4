.. =====================================================================
.. eco.rst   Functional ECO of release 1.1 on the release 1.0 layout
.. =====================================================================

=============================================
Release 1.1 ECO on the release 1.0 layout
=============================================

1. Inputs
=========

Every run below starts from the final database of release 1.0 (layout
R9, DEF f9073a9df00e, commit add06da), which ``make gds`` rebuilds from
the frozen sources, and applies the patches of ``eco/`` to a copy of the
sources (specification, section 10). The synthesized netlist of the
patched copy is named by its own SHA-256 prefix, the result by its DEF.
Timing is the router's own extraction at SS (setup) and FF (hold) unless
a sign-off run is named. Every run used 8 threads, and a rebuild from a
clean checkout gave the same DEF and GDS bit for bit.

2. Runs
=======

**X2** took a trial patch, one constant of the decision, through every
stage: 4 registers rewired, 44 gates added and 15 removed, no router
violation, and the sign-off's frozen check found only the 15 removals
(138 nets rerouted). It showed the stages work. Synthesis of the patched
RTL restructures logic far from a change, so the cones stage compares the
netlists by simulation: structurally, that one constant had changed the
cones of 5,526 registers.

**X3** was the first RTL of the exact count (174 new registers). Its new
paths ran 16-bit and 17-bit sums, a 29-bit three-input sum and a 39-bit
subtraction in single steps, and the copied cells had only synthesis
behind them:

::

    extracted    slow  setup  worst   -348.5 ps  tns   -14225.0 ps  failing    102
    repaired     slow  setup  worst   -128.1 ps  tns    -4412.7 ps  failing     69

The decision was rewritten with steps of at most 12 bits, and NoiseNum
was taken through the existing window total, so that the 39-bit
subtraction of release 1.0 stays as it was (**X4**: -163.0 ps routed,
+1.2 ps after repair). **X5** added a setup repair of the new cells at
the place stage, with every cell and net of release 1.0 that the change
does not touch held, and routed at +20.0 ps.

**W7**, the first sign-off run of the ECO's configuration, on X5, failed
four checks:

::

    FAIL  design       13 of 14 items passed
            fail bench/runs: 13 runs (at most 12)
    ERROR power        power.workload is plusargs, or one of the bench's runs: test=workload,case_dir=cases, ...
    FAIL  frozen       5 of 6 items passed
            fail placement: 4 changes: _065177_ (was 180.144 110.43 MX, is 180.09 110.43 MX), ...
    FAIL  equiv        5 of 6 items passed
            fail registers: 17 of 13942 registers' next states differ from the synthesised netlist:
            u_cancel.u_decision.lower_position[9], u_cancel.u_decision.upper_position[9],
            u_root_setup.alias_q[0], ...

The new cases joined the multiuser run instead of a run of their own,
and the copy's testbench reads the copy's cases without a plusarg, so
the run names stay those of the power workload. The four cells had been
moved by a site when buffer insertion legalized its neighbours, so the
repair stages now lock every placed cell before they repair. The 17
registers were the real find: the cones stage had joined copied gates to
routed nets on random values alone, and a net that equals the reset
register except where a wide counter holds one value had matched a net
of the input framing. Every join is now proved on all combinations of
both cones' inputs (16 or fewer) or tested on 16 further sets of biased
values, and the sign-off's equivalence check proves the result.

**X6** proved its joins and met timing (+21.7 ps), but added 1,853 cells
against the ECO's goal of at most 1,800, set before the first run. The
walk and position operands were taken through registered selects
instead of 36 copies of held values, and joins were allowed on nets of
up to 12 loads. In **X7** the place-stage repair took its own work back,
because an estimated FF hold end read worse, and the routed layout
missed setup by 160.3 ps. **X8** repairs at SS alone at the place stage
(the hold ends are repaired on the routed wires at both corners later)
and routed at +21.7 ps with 1,709 cells added.

**W8**, the sign-off run on X8, passed 14 checks, frozen and slack among
them, and failed electrical:

::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 80 pins over; worst u_cancel.u_decision.start_fraction[2]$_DFFE_PP_/SE
            0.4157 ns (at most 0.32)

The new registers had taken the scan enable leaf of their nearest
register, and the leaves could not drive them all. W8 was then ended by
the kernel for lack of memory, with three sign-off runs on the machine
at once. **X9** gave each group of at most 12 new registers a new scan
enable leaf, a copy of the leaf's driver on the same input net (43
leaves). **F4** ran the frozen, electrical and clocks checks alone on
X9: frozen and electrical passed, and clocks found the same fault on the
clock leaves:

::

    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 74.586 ps (at most 60), u_cancel.u_decision.move_down$_DFF_P_/CLK;
            268 of 13910 pins over

A limit of three new registers a leaf moved them onto leaves that also
clock the output registers, and 19 ports of the detection stream then
missed FF hold in shift mode by up to 3.2 ps, so that was not kept.
**X10** gives the new registers new clock leaves as well, each group of
at most 20 on one leaf (28 clock and 34 scan enable leaves), and is the
layout that was released first: DEF 2ca04f312a77. **F5** ran the frozen,
electrical and clocks checks alone on X10, and all passed.

The release run on a clean clone of commit cf6753c (``runs/release.rst``)
then signed off release 1.0 (**V3**, SIGNOFF PASS) but failed the ECO
(**V4**) in two checks:

::

    FAIL  equiv        5 of 6 items passed
            fail registers: 15 of 13910 registers' next states differ from the synthesised netlist:
            u_root_setup.alias_q[0], u_root_setup.alias_q[10], ...
    FAIL  rtl          5 of 6 items passed
            fail registers: 15 of 13978 registers' next states differ from the RTL: u_root_setup.alias_q[0], ...

The enable of the set-up's new alias_q register had been joined to a
routed net that agreed with it on every random and biased value but read
the input framing's registers beside the reset: the two differ only
where a wide condition holds, which no sample reached. A join that no
proof covers now needs both cones to read exactly the same inputs.
**X11** is the layout of release 1.1 with that rule: DEF 0ea1a89319b2,
GDS 898070534d47, 1,786 cells added. **Q1** proved its netlist equal to
the patched RTL with the equivalence tool in 2 minutes (mode replace,
scan_en held at 0); the sign-off's own equiv and rtl checks ran in the
release run V6.

V6 left 362 registers of the lane multipliers undecided in equiv: the
routed netlist keeps release 1.0's products, while synthesis of the
patched copy built them anew. The ECO's synthesis now first rebuilds
the frozen sources, records how each operator was built, takes that
record only if the rebuild equals release 1.0's netlist byte for byte
(195 operators), and builds the patched copy with it: 185 of its 208
operators follow the record (netlist 7f20ccda1ea4, 54,045 cells). The
ECO placement also spreads the new scan registers over the eight
functional chains by room (a chain's share of the total less its
length), joining each chain's new registers west to east, where X11 had
put them beside their nearest register. **X12** is that layout: DEF
ea1f3db38d37, GDS 4dea0bfef19e, 302 registers added and 22 removed,
1,218 copied gates, 295 joins (274 proved), 95 delay cells of the hold
repair, no router violation. **F6** ran equiv alone on X12: 98
registers stayed undecided, the products ``product_ii`` and
``product_rr`` of cancellation lane 1 (22 bits each) and ``product_si``
and ``product_sr`` of FFT butterfly 1 (27 bits each), whose operators
are among the 23 that synthesis built anew in spite of the record.
**Q2** is the equivalence tool's proof of X12's netlist against the
patched RTL (``make eco-equiv``, in the own checks of the release run),
which passed.

The first build of the patched copy keeps the order in which synthesis
meets the operators: its record lists them in release 1.0's order, with
the new ones of the change inserted. The five lane and butterfly
products that it built anew sit exactly at the places of five release
1.0 operators of the same shape, whose identity no longer matches.
``tools/like_map.py`` gives each such operator the record lines of its
counterpart, and a second build with that record follows 191 of the 208
operators (netlist a90f0f380028, 53,988 cells). Of the new products, the
three of lane 1 then keep release 1.0's structure; the two butterfly
products ``product_si`` and ``product_sr`` still take the twiddle sine
into radix-4 digits where release 1.0 takes the data word, which no
record line changed (``tools/README.rst``, section 6). **X13** is the
layout of that netlist: DEF 1a704e5a2f2b, GDS 6b5cb8a43945, 302
registers added and 22 removed, 1,223 copied gates, 274 joins (255
proved), 107 delay cells of the hold repair, no router violation. Its
router figures are +21.3 ps of setup at SS and +8.2 ps of hold at FF,
where the four ends under the 10 ps margin are output ports, which the
repair leaves to their budget, as on X12.

**F7** ran equiv alone on X13 with ``patience = 4`` in a scratch copy of
the ECO's configuration, to see whether the proof of the two butterfly
products only ran out of time. Its SAT step ran for 40 minutes, four
times as long as in V10, and the same 54 registers stayed undecided
(2,458 s in all), so the configuration keeps the default patience.

Probes of the synthesis on 2026-12-23 then showed what decides the
operand that the butterfly 1 sine products take into radix-4 digits.
Each probe is a build without a record of a scratch copy of the RTL,
and the operand is read off the fan-out of the two operand registers
into the product's cone (the operand in digits feeds about 140 gates,
the other about 440). The following table lists them.

=====================================================  =========  ==================
RTL                                                    Operators  Operand in digits
=====================================================  =========  ==================
Frozen (release 1.0)                                   194        data word
Frozen, top module renamed (every identity new)        194        data word
Frozen, NoiseDen constant or changed constants         191, 194   data word
Frozen with 1 to 5 added 10-bit sums                   195 to 199 data word
Frozen with 3 added sums of 7, 9 and 11 bits           197        data word
Frozen with 5 added 10-bit compares                    199        data word
Frozen with 6 to 30 added 10-bit sums                  200 to 224 twiddle sine
Frozen with 6 or 8 added compares                      200, 202   twiddle sine
Frozen with 6 or 9 added sums of 4 to 12 bits          200, 202   twiddle sine
Patched, all new logic held constant                   191        data word
Patched, parts of the new logic held constant          195 to 208 twiddle sine
Patched (the ECO), also with the decision unit kept    208, 210   twiddle sine
=====================================================  =========  ==================

Later probes on 2026-12-23 built the patched copy with release 1.0's
operator record as the ECO does, and changed one thing each, read in
the same way (fan-out of the twiddle sine registers of butterfly 1 into
the cone: about 390 where they are taken whole, under 120 where they
are in digits):

=====================================================  =========  ==================
Patched copy with the record, and                      Followed   Operand in digits
=====================================================  =========  ==================
nothing else (the ECO's netlist)                       191        twiddle sine (75)
the FFT kept as a module built apart                   152        twiddle sine (113)
the FFT kept as a module in place                      147        twiddle sine (88)
the clock tree estimated as for release 1.0            191        twiddle sine (87, 104)
the lowest effort of synthesis                         185        twiddle sine (81)
the two sine products' operands written in turn        191        twiddle sine (75)
=====================================================  =========  ==================

"Followed" is the count of the 208 operators that synthesis builds as
the record tells. The clock tree probe answers the one figure of the
layout estimate that differs between release 1.0's build and the
patched copy's (a tree of 160 against 161 ps, from the 280 registers
more), at two settings that bring it back to 160 ps. Keeping the FFT
apart gives its operators new identities, so fewer follow the record. With
the operands of both sine products written the other way round, the
patched copy gives netlist a90f0f380028 byte for byte and the frozen
RTL release 1.0's netlist 334214be9c8f byte for byte (data word), so the
order in the text does not decide either.
The records of these builds list every operator twice, under two
kinds, where release 1.0's lists each once, but for the build with the
FFT in place, which lists each once and still takes the twiddle sine;
the second kind is therefore not what decides the operand.

The choice therefore follows the design as a whole. No setting of the
operator record moved it (``tools/README.rst``, section 6), and the
patched copy takes the twiddle sine even with parts of the new logic
removed, down to 195 operators, so no form of the change is known that
keeps release 1.0's choice. The routed products of release 1.0 and the
resynthesized ones keep different radix-4 operands, and the equivalence
of their 54 bits stays with Q3.

3. Figures
==========

The following table gives the ECO's figures before and after, from the
sign-off's frozen check of the release runs V8 (X12) and V10 (X13) and
the stage reports of the layouts.

==============================  ================  ==================  ==================
Figure                          Release 1.0 (R9)  X12 (run V8)        Release 1.1 (X13, V10)
==============================  ================  ==================  ==================
Registers                       13,630            13,910 (+302, -22)  13,910 (+302, -22)
Cells, taps and SRAMs aside     59,033            60,551              60,592
Cells added                     --                1,738 (goal 1,800)  1,781 (goal 1,800)
Cells removed                   --                220 (goal 500)      222 (goal 500)
Cells resized, moved            --                0, 0                0, 0
Nets rerouted                   --                2,976 (goal 4,000)  3,060 (goal 4,000)
Setup at SS, router             +21.7 ps          +21.7 ps            +21.3 ps
Hold at FF, router              +10.0 ps          +10.0 ps            +8.2 ps (ports)
Setup at SS, sign-off           +29.8 ps          +29.8 ps            +29.8 ps
Hold, sign-off (worst)          +7.5 ps           +7.9 ps             +7.8 ps
Router violations               0                 0                   0
Scan chains                     1,615 to 1,616    1,650 to 1,651      1,650 to 1,651
Equiv, undecided registers      0                 98                  54
==============================  ================  ==================  ==================

On X13 the cells added are 1,223 copied gates, 302 registers, the clock
and scan enable leaves, the buffers of the place-stage repair and 107
delay cells of the hold repair. The cells removed are the 22 registers
of Wb, which the decision no longer reads, and the gates that the change
left without a load, among them delay cells of release 1.0. X13 has 43
cells more than X12 and 84 more rerouted nets; five of them are copied
gates and 12 delay cells (107 against 95), and the rest was not broken
down. On X11 (V6, 1,786 cells added,
3,143 nets rerouted) the new registers joined the chains beside their
nearest register, so chains 3, 4 and 5 grew by 35, 188 and 58
flip-flops; from X12 on every functional chain took 34 to 54 of them
and holds 1,650 or 1,651.

4. Not checked
==============

The cones stage finds changed registers by simulation, so a register
whose next state changes only at a rare input would be left as it was;
the sign-off's equivalence check is what rules that out, and it leaves
54 registers undecided on X13 (V10 and F7; 98 on X12), where the
equivalence tool's proof against the patched RTL (Q3) stands in. The
tie Pm = Pp of an unrestricted root is run by the case
``noise_count_tie`` and the full ring of five loser records by
``noise_count_five_losers``; no unit dump holds either (design review,
findings N3 and N5 and section 4).
