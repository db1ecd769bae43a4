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

The picture is the routed layout of release 1.0 (layout R9, DEF
`f9073a9df00e`). The block implements restricted set type A as TS 38.211
defines it (RTL commit `ba06e64`, recorded after the freeze in
`runs/restricted_windows.rst`) on the locked outline. Rebuilt from a
clean checkout of the release commit, the whole sign-off run V1 ended
**SIGNOFF PASS**, and the project's own checks passed (`runs/release.rst`).
The block is one flat level, so its flat timing is the sign-off timing
itself.

## Release 1.0

Release 1.0 is commit `add06da`, tagged `v1.0`. It contains the RTL, the
testbenches, the reference model and cases, the constraints, the flow
that rebuilds the block to the GDS, the sign-off configuration and the
documents; `make signoff` on a clean checkout rebuilds the layout R9 and
signs it off (run V1, SIGNOFF PASS), `signoff run signoff/natural_prd.toml
--release` judges the release bars (run V2, SIGNOFF PASS), and `make
handoff` writes the views for the SoC integrator, whose MANIFEST names
the run (netlist `334214be9c8f`, DEF `f9073a9df00e`) and the commit with
a clean tree (run H1). The integration notes are `doc/integration.rst`,
the clone list `doc/clones.rst`. What is open is listed under Status.
Commits after the tag change documents only.

## Targets and results

The figures below come from release commit `add06da`, from the whole
sign-off run V1 on layout R9 unless the last column names another check.
The SRAMs have a typical-only abstract view and no layout, so every
figure that involves them (their timing with a 10% derate, IR drop,
power) is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock `clk`, setup | 941 ps at SS, 30 ps uncertainty | slack +29.8 ps (SS), +298.3 ps (FF) | V1 |
| Hold | at SS and FF, 8 ps uncertainty | slack +7.5 ps (FF), +25.4 ps (SS) | V1 |
| Bus clock `hclk` | 2.0 ns, asynchronous | met in both modes | V1 |
| Scan shift | both clocks at 10 ns | setup +7.5 ns; nine chains shift at their lengths | V1, own checks |
| Port budgets | 330 / 470 / 900 ps | met; port-register skew 12.3 ps | V1 |
| Cells | about 50,000 | 52,676 synthesized, 59,033 placed after the tree and repair | V1 |
| Throughput | one root per 40,000 cycles | 36,672 (`root_cycles`) | V1 bench |
| Latency | fixed per root count, at most 40,000 per root | 18,494 cycles for every root count, spread 0 | V1 bench |
| Die area | at most 42,400 um2 (locked outline) | 42,368 um2, die 302.346 x 140.13 um | V1 goals |
| Outline | about 2.2:1, 54% starting utilization | core 298.03 x 135.81 um (2.19:1), 57.41% after the scan swap and taps, 58.74% routed | V1, own checks |
| Routing layers | signals M1 to M7, grid M8 and M9 | signals on M2 to M7, supply on M1, M2, M8, M9 | V1, floorplan check |
| Static IR drop | 3% per rail, 4 mW per SRAM | 0.97% (6.8 mV), fed at every M9 strap | V1 |
| SLVT share | at most 28% of cells | 8.1% | own checks |
| Power | (input to the IR drop) | 82.4 mW on the workload run, 69.9 mW of it in the SRAMs | V1 |
| DRC, LVS | no marker beyond a stock block's | 0 violations on the 93 of 465 windows that the deck ran on (53,424 markers in 15 rules that stock blocks break too); LVS by tracing, SRAMs as black boxes | V1 |
| Testbench | every run passes | 12 of 12 runs, RTL and gate level | V1 |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 caught | V1 |
| Coverage | 90% of lines and branches | 99.3% of lines, 99.2% of branches | V1 |
| Equivalence | netlist equal to the RTL | equiv proved; rtl check with 703 of 42,449 points on 20,000 random cycles | V1 |

The thinnest margin is FF hold: +7.5 ps beyond the 8 ps uncertainty, on
a path into PB0's address register, where the router reads 10.0 ps.
Setup at SS has 29.8 ps beyond its 30 ps uncertainty, in the transform's
butterfly.

## Status

Closed: the specification, interface and review documents (with the
review of the first full pass, findings C1 to C6, and of the
restricted-set change, V1 to V6), the bit-exact reference model with
eighteen cases that all meet their intent, the whole RTL, the
self-checking testbench with SRAM request checks and a sequencer unit
test, constraints for the functional and scan-shift modes, synthesis,
floorplan on the locked outline, power grid, scan insertion of nine
chains, clock trees, routing, the GDS, the release run with SIGNOFF PASS
and the project's own checks, the hand-off views, the integration notes
and the clone list.

The RTL was frozen at commit `42de97c`. The restricted-set change of
commit `ba06e64` came after freeze and is recorded with its findings in
`runs/restricted_windows.rst`.

Open:

- one transform mutant survives (the valid tag reset in `prd_fft`): it
  is not seen at the ports or the SRAM requests, and no proof of
  equivalence was reached (`tb/README.rst`, section 8); the sequencer
  tail mutant is caught by the sequencer unit test, which the sign-off's
  mutant check does not run;
- no case shows that the fit's centring on the preamble's own position
  changes a decision; the noise reference holds one bin more or less
  than NoiseDen counts (about 0.1 dB); the record does not say whether
  the peak was an alias (`doc/design_review.rst`, section 3);
- the IR drop is fed at every M9 strap, because the SoC's bump plan is
  not known, so the figure is optimistic;
- the sign-off DRC runs on 93 of 465 windows;
- the hand-off SPEF is one extraction for SS and FF (the kit has one RC
  corner), the shift-mode models could not be compared with the block's
  own timing at 418 port sides, which the open timer leaves untimed
  behind clock gates, and the LEF carries no antenna data
  (`doc/integration.rst`);
- no register copies were made: none of the shared lane registers has
  loads in both lane pairs (`doc/clones.rst`).

## Building and testing

The test command, which CI runs, is

    make ci

It runs the model's self-test, the unit testbenches, the sign-off
command's lock, design, bench, mutant and coverage checks, the flow
through global placement with the equivalence check and the floorplan
check, and the early sign-off of the constraints on the placed layout.
`make signoff` rebuilds everything from a clean checkout to the GDS and
runs the whole sign-off and the project's own checks
(`doc/own_checks.rst`). `make handoff` writes the views for the SoC
integrator (GDS, LEF, SS and FF Liberty of the functional and
scan-shift modes, netlist, SPEF, standalone SDC) into `build/handoff/`
from the final database of `make gds`. `make clone-report` lists the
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
| `model/` | bit-exact reference model and generators of the ROM tables and cases |
| `rtl/` | the RTL, one module per file (`rtl/files.f`) |
| `tb/` | the top-level testbench and the unit testbenches |
| `tests/` | the model's self-test, the reset check's testbench and the test cases |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and final scripts |
| `tools/` | everything specific to the installed tools |
| `scripts/` | the project's own checks, the GDS merge and pictures |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table, run records and the recorded sign-off figures |
