# Natural-PRD

Natural-PRD is a PRACH detector for a 5G distributed-unit baseband SoC. It
detects NR long preambles (839 subcarriers, unrestricted set and restricted
set type A) on four receive antennas for up to eight roots per occasion,
with joint multi-user timing and channel estimation: each root's profile is
searched and cancelled over eight iterations, each of which fits one user's
fractional delay and per-antenna gains together with its two Doppler
aliases. The block is hardened flat on ASAP7 as `natural_prd`, with a
941 ps core clock, a 2.0 ns AHB-Lite clock, ten `fakeram_256x128` SRAMs and
about 50,000 standard cells (`CANCEL_LANES` = 2).

![Routed layout of natural_prd](doc/layout.png)

The picture is the routed layout of release 1.1 (layout X13 of
`runs/eco.rst`, DEF `1a704e5a2f2b`). Release 1.1 changes the step D noise
reference so that it counts exactly the bins that it sums
(specification, sections 5.9 and 5.10), as a functional ECO on the routed
database of release 1.0. Rebuilt from a clean checkout of commit
`13dc7f8`, release 1.0 signed off again (run V13, **SIGNOFF PASS**), and
the ECO's run V14, with the release bars, ended **SIGNOFF FAIL** in one
check: equiv left 54 registers undecided, the two sine products of FFT
butterfly 1, between the routed netlist, whose products are release
1.0's, and the resynthesized one (a pending row whose reason starts with
`tool:`; the equivalence tool proves the netlist equal to the patched
RTL, runs Q3 to Q5). Every other check of V14 passed, frozen, slack,
rtl, drc, mutants, record and the ECO's goals among them
(`runs/release.rst`, section 9; V11 and V12 at commit `b4aa601` gave the
same figures). **Release 1.1 is not signed off** until a run of its
configuration ends without that failure. The block is
one flat level, so its flat timing is the sign-off timing itself.

## Release 1.1

Release 1.1 is commit `13dc7f8`, which differs from `b4aa601` in
records alone and rebuilds the same layouts bit for bit. The frozen RTL, model, cases,
testbench and layout scripts of release 1.0 are unchanged, and `make
signoff` still rebuilds layout R9 and signs it off. The change is the
patches of `eco/`, which make applies to a copy under `build/eco`: the
reference model, two new cases (`noise_count_restricted` and
`noise_count_unrestricted`, in which the exact count decides step D) and
two more for the new logic's corners (`noise_count_tie`, Pm = Pp, and
`noise_count_five_losers`, a full ring of loser records), the
unit dumps, the RTL and the testbench. The ECO's scripted stages
(`flow/eco_*.tcl`, `scripts/eco_cones.py`) copy the changed registers'
cones into the routed database of release 1.0, place the new cells with
every other cell held, route only the touched nets and repair by the
margins of release 1.0 (`runs/eco.rst`). Its sign-off configuration is
`signoff/natural_prd_eco.toml`, with the locked limits, a frozen table
that keeps the pins, their order, the outline, the placement and the
clock tree of release 1.0 but for the cells that the change adds or
removes, and the ECO's own goals. `make handoff` writes the views of
release 1.1 from the ECO's database (run H6 on layout X13, whose
MANIFEST names the run, the layout and commit `13dc7f8`). The integration notes (`doc/integration.rst`,
section 14) say what changed for the integrator: the function of step
D, the registers and scan chains, and the rewritten timing models and
power; ports, pins and outline are those of release 1.0.

Release 1.0 is commit `add06da`. A clone carries no tag, so each release
is named by its commit.

## Targets and results

The figures below come from the clean checkout of commit `13dc7f8`:
release 1.1 from the ECO's sign-off run V14 on layout X13, release 1.0
from run V13 on layout R9, both made by `make signoff` in one clean clone.
The SRAMs have a typical-only abstract view and no layout, so every
figure that involves them (their timing with a 10% derate, IR drop,
power) is an estimate.

| Target | Specification | Release 1.1 (V14) | Release 1.0 (V13) |
|---|---|---|---|
| Core clock `clk`, setup | 941 ps at SS, 30 ps uncertainty | +29.8 ps (SS), +298.1 ps (FF) | +29.8 ps (SS) |
| Hold | at SS and FF, 8 ps uncertainty | +7.8 ps (FF), +25.4 ps (SS) | +7.5 ps (FF) |
| Bus clock `hclk` | 2.0 ns, asynchronous | met in both modes | met |
| Scan shift | both clocks at 10 ns | setup 7.54 ns; nine chains shift at their lengths | setup 7.54 ns |
| Cells | about 50,000 | 53,978 synthesized, 60,592 placed | 52,676, 59,033 |
| Throughput | one root per 40,000 cycles | 36,672 (`root_cycles`) | 36,672 |
| Latency | fixed per root count, at most 40,000 per root | 18,494 cycles for every root count, spread 0 | 18,494, spread 0 |
| Die area | at most 42,400 um2 (locked outline) | 42,368 um2, die 302.346 x 140.13 um | 42,368 um2 |
| Utilization | 54% starting | 57.41% at the floorplan, 59.30% routed | 58.74% routed |
| Static IR drop | 3% per rail, 4 mW per SRAM | 0.97% (6.8 mV), fed at every M9 strap | 0.97% |
| SLVT share | at most 28% of cells | 8.0% (router report of X13) | 8.1% |
| Power | (input to the IR drop) | 82.8 mW on the workload run, 69.9 mW of it in the SRAMs | 82.4 mW |
| DRC, LVS | no marker beyond a stock block's | 0 violations on the 93 of 465 windows of the run's draw, 0 on 253 windows with seeds 2 to 11; LVS by tracing, SRAMs as black boxes | 0 |
| Mutants | 26 of 30 and 14 of 20 | 96.7% and 95.0% caught | 96.7%, 95.0% |
| Coverage | 90% of lines and branches | 99.4% of lines, 99.2% of branches | 99.3%, 99.2% |
| ECO: cells added, removed | at most 1,800 and 500 | 1,781 and 222 | -- |
| ECO: cells resized, moved | at most 100; none beyond the resized | 0 and 0 | -- |
| ECO: nets rerouted | at most 4,000 | 3,060 | -- |
| ECO: frozen pins, order, outline, placement, clock tree | unchanged but for the cells excepted | frozen check passed | -- |
| Equivalence | netlist equal to the RTL | rtl check passed; equiv left 54 product registers undecided (pending, tool); the equivalence tool proves the netlist equal to the patched RTL (Q3 to Q5, `make eco-equiv`) | passed |

## Status

Closed: the specification, interface and review documents (with the
reviews of the first full pass, C1 to C6, of the restricted-set change,
V1 to V6, and of the noise-count change, N1 to N8), the bit-exact
reference models of both releases with their cases, the whole RTL, the
self-checking testbench, constraints for the functional and scan-shift
modes, synthesis, floorplan on the locked outline, power grid, scan
insertion, clock trees, routing, the GDS, the functional ECO of release
1.1 with its frozen table and goals (met in run V14), release 1.0's
sign-off (V13, SIGNOFF PASS), the balance of the scan chains after the
ECO (1,650 or 1,651 each), the hand-off views of release 1.1 (H6),
the integration notes and the clone list.

Open:

- release 1.1's sign-off: V14 failed equiv alone, as V10 and V12 did (54
  undecided product registers of FFT butterfly 1, `signoff/pending`, with `make eco-equiv`
  standing in); synthesis of the patched copy follows release 1.0's
  operator record for 191 of its 208 operators, these two products
  among them, but takes the twiddle sine of both into radix-4 digits
  where release 1.0 takes the data word. Probes showed that synthesis
  picks that operand by the design as a whole (the frozen RTL with 200
  operators or more takes the twiddle sine too), which no record line
  changes, nor did keeping the FFT as a module, the clock tree estimate
  of release 1.0 or the lowest effort; F7, with four times the time-outs,
  left the same 54 undecided (`runs/eco.rst`, `tools/README.rst`,
  section 6); no run has
  yet ended SIGNOFF PASS or OPEN on the ECO's configuration;

- one transform mutant survives (the valid tag reset in `prd_fft`): it
  is not seen at the ports or the SRAM requests, and no proof of
  equivalence was reached (`tb/README.rst`, section 8); the sequencer
  tail mutant is caught by the sequencer unit test, which the sign-off's
  mutant check does not run;
- the four mutants of the new logic of release 1.1 that survived V10
  are now caught by the two new cases in the bench's `multiuser` run
  (V12 and V14: 29 of 30 and 19 of 20); the kill of the inverted ring step in
  `loser_held` rests on the loser ring starting at zero, as the
  two-state build does, so a simulator that starts it at random values
  can miss it (`tb/README.rst`, section 8);
- no case shows that the fit's centring on the preamble's own position
  changes a decision, and the record does not say whether the peak was
  an alias (`doc/design_review.rst`, section 3);
- no unit dump holds the tie Pm = Pp or a full ring of five loser
  records (the cases `noise_count_tie` and `noise_count_five_losers` run
  both through the RTL); the ECO's cones stage finds changed
  registers by simulation, and the sign-off's equivalence check is what
  proves that none was missed (`doc/design_review.rst`, section 4);
- the IR drop is fed at every M9 strap, because the SoC's bump plan is
  not known, so the figure is optimistic;
- the sign-off DRC runs on 93 of 465 windows a run; with seeds 2 to 11,
  253 windows (54.4%) were checked on the GDS of X13, all without a
  violation; no draw takes the 64 windows wholly over an SRAM, the last
  seeds added 3 to 6 windows each, and the other 148 stay unchecked
  (`runs/release.rst`, section 7.2);
- the hand-off SPEF is one extraction for SS and FF (the kit has one RC
  corner), the shift-mode models could not be compared with the block's
  own timing at the port sides that the open timer leaves untimed behind
  clock gates, and the LEF carries no antenna data (`doc/integration.rst`);
- no register copies were made (`doc/clones.rst`).

## Building and testing

The test command, which CI runs, is

    make ci

It runs the model's self-test, the unit testbenches, the sign-off
command's lock, design, bench, mutant and coverage checks, the flow
through global placement with the equivalence check and the floorplan
check, the early sign-off of the constraints on the placed layout, the
patched model's tests, the patched copy's unit testbenches and the ECO
configuration's lock, design and bench checks, in three parts side by
side (the sign-off checks; the model and unit tests; the flow and the
early sign-off), each part printed when it ends. `make signoff` rebuilds release 1.0 and then the ECO from a
clean checkout to both GDS, runs both sign-offs side by side
(`ECO_SIGNOFF_FLAGS=--release` applies the release bars to the ECO's)
and the project's own checks on both (`doc/own_checks.rst`), the check
that the two new cases fail on release 1.0 and pass on release 1.1
(`make eco-noise-count`) among them. `make handoff` writes the views for
the SoC integrator (GDS, LEF, SS and FF Liberty of the functional and
scan-shift modes, netlist, SPEF, standalone SDC) into `build/handoff/`
from the final database of `make eco-gds`. `make clone-report` lists the
register copy candidates on the routed database (`doc/clones.rst`). `make bench` runs the testbench in both
simulators.

Required tools: the sign-off command `signoff`, the synthesis, place and
route, simulation and equivalence tools of `tools/README.rst`, Verilator,
OpenROAD and KLayout (pictures and the GDS merge), Python 3 with NumPy,
and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, microarchitecture, design review, own checks, clone list, integration notes |
| `model/` | bit-exact reference model and generators of the ROM tables and cases (release 1.0; release 1.1's is patched in by `eco/`) |
| `eco/` | the change of release 1.1, as patches to the frozen sources |
| `rtl/` | the RTL, one module per file (`rtl/files.f`) |
| `tb/` | the top-level testbench and the unit testbenches |
| `tests/` | the model's self-test, the reset check's testbench and the test cases |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and final scripts, and the ECO's stages |
| `tools/` | everything specific to the installed tools |
| `scripts/` | the project's own checks, the GDS merge and pictures |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table, run records and the recorded sign-off figures |
