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

![Placement of natural_prd](doc/placement.png)

The picture is the detailed placement of run P2 (`runs/placement.rst`).
The block is **not signed off**: it has not been routed yet.

## Targets and results

The figures below come from commit `adf71ad` and the runs named in the
last column. Timing before the clock tree is under ideal clocks at SS with
scan flip-flops, clock gates, 5% derates and 30 ps of setup uncertainty.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock `clk` | 941 ps at SS, hold also at FF | placed, before the tree: WNS +23.5 ps, TNS 0 | P2 |
| Bus clock `hclk` | 2.0 ns | placed: met | P2 |
| Cells | about 50,000 | 50,619 synthesized, 53,047 placed | S3, P2 |
| Throughput | one root per 40,000 cycles | 36,679 (`root_cycles`) | bench `workload` |
| Latency | fixed per root count, at most 40,000 per root | 18,494 for every root count, spread 0 | bench, all runs |
| Outline | about 2.2:1, 54% starting utilization | core 298.78 x 135.81 um (2.20:1), 53.5% at the floorplan, 56.6% placed | P2 |
| Routing layers | signals M1 to M7, grid M8 and M9 | grid on M1, M2, M8, M9; signals not routed | P2, floorplan check |
| Static IR drop | 3% per rail, 4 mW per SRAM | not run | -- |
| SLVT share | at most 28% of cells | 6.8% | P2 |
| Setup and hold at SS and FF, both modes | no violation | not run on a routed layout | -- |
| Testbench | every run passes | 12 of 12 runs, both simulators | `make bench` |
| Mutants | 26 of 30 and 14 of 20 | 27 of 30 and 19 of 20 caught | sign-off function run |
| Coverage | 90% of lines and branches | 99.4% of lines, 99.1% of branches | sign-off coverage run |
| Equivalence | placed netlist equal to the RTL | equivalent | P2 |

## Status

Closed: the specification and interface documents, the bit-exact
reference model and its fifteen cases, the whole RTL, the self-checking
testbench (twelve runs, bit-exact against the model), constraints for the
functional and scan-shift modes, synthesis, the floorplan with its power
grid, scan insertion of nine chains, and placement that meets the clock
before the tree.

Open:

- clock trees, routing, the GDS and the whole sign-off run in both modes;
- the project's own sign-off scripts (scan shift through every chain,
  four-state reset simulation, skew and insertion delay at the port
  registers, IR drop per rail) are not yet in place;
- the restricted set uses a uniform grid of windows of N_CS subcarriers,
  not the group structure of restricted set type A, so a Doppler shift
  above half a subcarrier can report the alias window; four model cases
  miss their detection intent for this and related reasons
  (`tests/cases/README.rst`);
- four surviving mutants still need sharper tests (`tb/README.rst`);
- register clones for the lane fan-out are not yet made.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the model's self-test, the unit testbenches, the sign-off
command's lock, design, bench, mutant and coverage checks, the flow
through global placement with the equivalence check and the floorplan
check, and the early sign-off of the constraints on the placed layout.
`make place` builds through detailed placement, and `make bench` runs the
testbench in both simulators.

Required tools: the sign-off command `signoff`, the synthesis, place and
route, simulation and equivalence tools of `tools/README.rst`, Verilator,
OpenROAD (pictures), Python 3 with NumPy, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, microarchitecture, design review |
| `model/` | bit-exact reference model and generators of the ROM tables and cases |
| `rtl/` | the RTL, one module per file (`rtl/files.f`) |
| `tb/` | the top-level testbench and the unit testbenches |
| `tests/` | the model's self-test and the test cases |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | floorplan, power grid, scan and placement scripts |
| `tools/` | everything specific to the installed tools |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table and run records |
