# Natural-PRD

Natural-PRD is a PRACH detector for a 5G distributed-unit baseband SoC. It
detects NR long preambles (839 subcarriers, unrestricted set and restricted
set type A) on four receive antennas for up to eight roots per occasion,
with joint multi-user timing and channel estimation: each root's profile is
searched and cancelled over eight iterations, each of which fits one user's
fractional delay and per-antenna gains together with its two Doppler
aliases. The block is hardened flat on ASAP7 as `natural_prd`, with a
2.0 ns AHB-Lite clock, ten `fakeram_256x128` SRAMs and about 50,000
standard cells (`CANCEL_LANES` = 2).

**Release 1.3** is one layout, laid out at 869 ps and signed off twice on
the same files: at the specification's 941 ps (1.0625 GHz) in run V22 and
as the 1.15 GHz grade at 869 ps in run V23, both with the release bars.
Both ended **SIGNOFF PASS**.

![Routed layout of release 1.3](doc/layout.png)

The picture is the routed layout L3 of `runs/port_faults.rst` (DEF
`57b03df6d172`). The block is one flat level, so its flat timing is the
sign-off timing itself.

## Release 1.3

Release 1.3 mends two port faults that releases 1.0, 1.1 and 1.2 carry:
an AHB transfer taken in the first `hclk` cycles after `hresetn` rises
now gets wait states and takes effect, and `s_axis_tready` stays high
from a frame's first beat to its end when a commit request reaches the
core as the frame starts (Natural-PRD interface, sections 2 and 7). The
top-level testbench tests both, and both tests fail on the earlier RTL
(`tb/README.rst`, sections 4.4 and 4.5). The function is otherwise
release 1.1's: the sources of `rtl/`, `model/`, `tests/` and `tb/` with
the patches of `eco/`, which make applies to a copy under `build/eco`.

The mend changes the RTL of every release, so the patched copy is laid
out once, afresh, by the grade's flow at 869 ps (`make fast-gds`, into
`build/fast`, with `constraints/natural_prd_fast_func.sdc` and
`flow/config_fast.tcl` read last) in the outline, ports, pin shapes and
pin order of releases 1.1 and 1.2. `make signoff` signs that layout off
at 941 ps (`signoff/natural_prd.toml`) and at 869 ps
(`signoff/natural_prd_fast.toml`) side by side, then runs the project's
own checks (`doc/own_checks.rst`). The layout is L3 (netlist
`dc495ec4aef7`, DEF `57b03df6d172`, GDS `f2725911f7e5`);
`runs/port_faults.rst` gives the faults, the layouts L1 to L3 that led to
it and the sign-off runs.

Release 1.3 is commit `f879f9c`; the commits after it add records,
documents and generated tables alone. Its figures come from a clean
clone of commit `f6ac27b`, which differs from it only in the hand-off's
list of waived model sides (none now). On that clone `make signoff
THREADS=8 SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--release
GRADE_SIGNOFF_FLAGS=--release` rebuilt L3 bit for bit and ran V22, V23
and every own check, and `make handoff` wrote the views at 941 ps (run
H10); pulled to `f879f9c`, it ran `make fast-handoff` for the views at
869 ps (run H11b). Their MANIFESTs name the run, the layout and those
commits.

Earlier releases are named by their commits: 1.0 is `add06da`, 1.1
`13dc7f8` (a functional ECO on 1.0's routed database, never signed off:
its equiv check left 54 product registers undecided) and 1.2 `7fcff29`
(the 1.15 GHz grade of 1.1). Their layouts are no longer built. The
ECO's stages and checks (`flow/eco_*.tcl`, `scripts/eco_cones.py`,
`scripts/eco_frozen.py`, `signoff/natural_prd_eco*.toml`) stay in the
tree and run at commit `c4da6a1`, where `make eco-gds` and `make
eco-equiv` run them and `make signoff` rebuilds all three releases and
runs their sign-offs.

## Targets and results

The figures below come from runs V22 and V23 on layout L3. The SRAMs
have a typical-only abstract view and no layout, so every figure that
involves them (their timing with a 10% derate, IR drop, power) is an
estimate. The power at each clock with the SRAMs' and the standard
cells' shares apart is in `doc/power_releases.rst`, written by `make
power-table` from the same two runs.

| Target | Specification | At 941 ps (V22) | At 869 ps, the grade (V23) |
|---|---|---|---|
| Core clock `clk`, setup | 941 ps at SS (the grade: 869 ps), 30 ps uncertainty, 5% OCV | +101.6 ps (SS), +301.0 ps (FF) | +29.6 ps (SS), +229.0 ps (FF) |
| Hold | at SS and FF, 8 ps uncertainty | +8.1 ps (FF) and +18.2 ps (SS) in functional mode, +5.2 ps (FF) in scan shift | the same |
| Bus clock `hclk` | 2.0 ns, asynchronous | met in both modes | met in both modes |
| Clocks | port registers within 5% of the period or 30 ps of the mean arrival | skew 23.0 ps, port-register skew 9.6 ps, latency 224 ps | the same |
| Scan shift | both clocks at 10 ns | setup 7.55 ns; nine chains (1,650 or 1,651 flip-flops, 704 on `hclk`) shift at their lengths | the same |
| Cells | about 50,000 | 52,781 synthesized, 59,396 placed | the same |
| Throughput | one root per 40,000 cycles | 36,672 (`root_cycles`, across occasions), 35,815 within an occasion | 36,680 across occasions, 35,815 within one |
| Latency | fixed per root count, at most 40,000 per root | 18,494 cycles for every root count, spread 0 | the same |
| Die area | at most 42,400 um2 (locked outline) | 42,368 um2, die 302.346 x 140.13 um | the same |
| Ports, pins, pin order | those of releases 1.1 and 1.2 | frozen check from the floorplan passed at 869 ps; the final pins equal `flow/frozen_pins.tcl` (316 pins, own check) | the same |
| Utilization | 54% starting | 57.72% at the floorplan, 59.13% routed | the same |
| Static IR drop | 3% per rail, 4 mW per SRAM | 0.62% (4.3 mV), fed at every M9 strap | 0.67% (4.7 mV) |
| SLVT share | at most 28% of cells | 11.3% | the same |
| Power | (input to the IR drop) | 82.8 mW on the workload run: SRAMs 69.9 (40.0 fixed allowance, 29.9 own view), standard cells 12.9 | 86.2 mW: SRAMs 72.3 (40.0 and 32.3), standard cells 13.9 |
| DRC, LVS | no marker beyond a stock block's | 0 violations on the run's 93 windows of 465, and 0 on 230 windows with seeds 2 to 6 (run D31); LVS by tracing, SRAMs as black boxes | the same |
| Mutants | 26 of 30 and 14 of 20 | 96.7% and 95.0% caught | the same |
| Coverage | 90% of lines and branches | 99.4% of lines, 99.2% of branches | the same |
| Equivalence | netlist equal to the RTL | equiv and rtl passed | equiv and rtl passed |

## Status

Closed: the specification, interface and review documents, the
bit-exact reference models with their cases, the whole RTL with both
port faults mended, the self-checking testbench with the first-cycle and
first-beat tests, constraints for the functional and scan-shift modes at
941 ps and 869 ps, synthesis, floorplan on the locked outline, power
grid, scan insertion, clock trees, routing, the GDS, both sign-offs with
the release bars (V22, V23), the own checks (floorplan and scan, scan
shift through all nine chains, four-state reset, SLVT share,
utilization, frozen pins, the exact-count check, the smoke testbench's
reset run), the hand-off views at both clocks (H10, H11b), the
integration notes, the clone list, the power table, and CI with the
function checks, the unit tests, the flow to global placement, the
equivalence and floorplan checks and the early sign-off of both
configurations.

Open:

- the smoke testbench's lint fails on 37 unused-signal warnings in six
  modules, which no waiver covers; no make target or CI step runs it,
  and `make smoke-resets` runs the `resets` run without it
  (`tb/README.rst`, section 10);
- the first-beat commit test places its writes on the grid of `hclk` at
  four `clk` periods, with one root and `m_axis_tready` high, and
  accepts either configuration for the writes that end at or before the
  first beat (`runs/port_faults.rst`, section 4);
- the grade's throughput figure: the bench reads 36,680 cycles from root
  to root across occasions at 869 ps, 8 more than the 36,672 at 941 ps,
  from the same RTL and bench, because the bench stages and commits the
  next configuration over AHB on `hclk` between occasions, which spans
  more `clk` cycles at the shorter period; within an occasion both read
  35,815, and the specification's bound of 40,000 is met
  (`doc/integration.rst`, section 14);
- one transform mutant survives (the valid tag reset in `prd_fft`): it
  is not seen at the ports or the SRAM requests, and no proof of
  equivalence was reached (`tb/README.rst`, section 8); the sequencer
  tail mutant is caught by the sequencer unit test, which the sign-off's
  mutant check does not run;
- no case shows that the fit's centring on the preamble's own position
  changes a decision, and the record does not say whether the peak was
  an alias (`doc/design_review.rst`, section 3);
- no unit dump holds the tie Pm = Pp or a full ring of five loser
  records (the cases `noise_count_tie` and `noise_count_five_losers` run
  both through the RTL);
- the IR drop is fed at every M9 strap, because the SoC's bump plan is
  not known, so the figure is optimistic;
- the sign-off DRC runs on 93 of 465 windows a run, the same windows in
  both runs; with seeds 2 to 6, 230 windows (49.5%) were checked on
  L3's GDS, all without a violation, and the rest stay unchecked, the
  windows wholly over an SRAM among them, which are never drawn
  (`runs/port_faults.rst`, section 3);
- the hand-off SPEF is one extraction for SS and FF (the kit has one RC
  corner), the shift-mode models could not be compared with the block's
  own timing at the port sides that the open timer leaves untimed behind
  clock gates, and the LEF carries no antenna data (`doc/integration.rst`);
- no register copies were made, and no useful skew was built into the
  trees (`doc/clones.rst`).

## Building and testing

The test command, which CI runs, is

    make ci

It runs three parts side by side, each printed when it ends: the
sign-off command's lock, design, bench, mutants and coverage checks of
the 941 ps configuration on the patched copy; the model's self-test, the
unit testbenches of the sources and of the patched copy and the smoke
testbench's reset run (`make smoke-resets`); and the grade's lock,
design and bench checks, the flow through global placement with the
equivalence and floorplan checks, and the early sign-off of both
configurations on that placement. CI took 581 s on a clean clone of
commit `f6ac27b` with an empty HOME, beside the two sign-off runs of
release 1.3 on the same host.

`make signoff` rebuilds the layout from a clean checkout to its GDS,
runs both sign-offs side by side and then the project's own checks.
`make fast-TARGET` runs any flow target for the layout (`build/fast`),
such as `make fast-gds`, `make fast-path-classes` or `make
fast-clone-report`. `make handoff` writes the views for the SoC
integrator (GDS, LEF, SS and FF Liberty of the functional and
scan-shift modes, netlist, SPEF, standalone SDC) under the 941 ps
constraints into `build/handoff/`, and `make fast-handoff` those under
the 869 ps constraints into `build/handoff_fast/`, each with a MANIFEST
that names the run and the commit. `make power-table` writes the power
table after `make signoff`. `make bench` runs the testbench in both
simulators.

Required tools: the sign-off command `signoff`, the synthesis, place and
route, simulation and equivalence tools of `tools/README.rst`, Verilator,
OpenROAD and KLayout (pictures and the GDS merge), Python 3 with NumPy,
and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, microarchitecture, design review, own checks, clone list, integration notes, power table |
| `model/` | bit-exact reference model and generators of the ROM tables and cases (the noise count is patched in by `eco/`) |
| `eco/` | the noise-count change, as patches to the sources |
| `rtl/` | the RTL, one module per file (`rtl/files.f`) |
| `tb/` | the top-level testbench, the unit testbenches and the smoke testbench |
| `tests/` | the model's self-test, the reset check's testbench and the test cases |
| `constraints/` | SDC for the functional mode at 941 ps and at 869 ps, and for scan shift |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and final scripts, the grade's settings and frozen pins, and release 1.1's ECO stages (run at `c4da6a1`) |
| `tools/` | everything specific to the installed tools |
| `scripts/` | the project's own checks, the GDS merge, pictures and generated tables |
| `signoff/` | sign-off configurations at 941 ps and 869 ps, release 1.1's ECO configuration and the locked limits |
| `runs/` | run table, run records and the recorded sign-off figures |
