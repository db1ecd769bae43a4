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

The picture is the routed layout R6 (`runs/routing.rst`). The whole
sign-off run W5 on that layout ended **SIGNOFF PASS**, and the project's
own checks passed on it (`runs/signoff_first.rst`). The block is one flat
level, so its flat timing is the sign-off timing itself.

## Targets and results

The figures below come from commit `bf12d05` (RTL frozen at `42de97c`),
from the whole sign-off run W5 on layout R6 unless the last column names
another run. The SRAMs have a typical-only abstract view and no layout,
so every figure that involves them (their timing with a 10% derate, IR
drop, power) is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock `clk`, setup | 941 ps at SS, 30 ps uncertainty | slack +28.2 ps (SS), +282.6 ps (FF) | W5 |
| Hold | at SS and FF, 8 ps uncertainty | slack +5.1 ps (FF), +23.5 ps (SS) | W5 |
| Bus clock `hclk` | 2.0 ns, asynchronous | met in both modes | W5 |
| Scan shift | both clocks at 10 ns | setup +7.5 ns, hold +5.1 ps; nine chains shift at their lengths | W5, own checks |
| Port budgets | 330 / 470 / 900 ps | met; port-register skew 10.8 ps | W5 |
| Cells | about 50,000 | 49,903 synthesized, 56,045 placed after the tree and repair | W5 |
| Throughput | one root per 40,000 cycles | 36,672 (`root_cycles`) | W5 bench |
| Latency | fixed per root count, at most 40,000 per root | 18,494 cycles for every root count, spread 0 | W5 bench |
| Outline | about 2.2:1, 54% starting utilization | core 298.03 x 135.81 um (2.19:1), 56.2% after the scan swap and taps, 57.4% routed | W5, own checks |
| Routing layers | signals M1 to M7, grid M8 and M9 | signals on M2 to M7, supply on M1, M2, M8, M9 | W5, floorplan check |
| Static IR drop | 3% per rail, 4 mW per SRAM | 1.04% (7.3 mV), fed at every M9 strap | W5 |
| SLVT share | at most 28% of cells | 7.8% | own checks |
| Power | (input to the IR drop) | 81.5 mW on the workload run, 69.9 mW of it in the SRAMs | W5 |
| DRC, LVS | no marker beyond a stock block's | 0 violations on the 93 of 465 windows that the deck ran on (53,001 markers in 15 rules that stock blocks break too); LVS by tracing, SRAMs as black boxes | W5 |
| Testbench | every run passes | 12 of 12 runs, RTL and gate level | W5 |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 caught | W5 |
| Coverage | 90% of lines and branches | 99.4% of lines, 99.2% of branches | W5 |
| Equivalence | netlist equal to the RTL | equiv proved; rtl check with 704 of 39,989 points on 20,000 random cycles | W5 |

## Status

Closed: the specification, interface and review documents, the bit-exact
reference model with fifteen cases, the whole RTL (frozen at `42de97c`),
the self-checking testbench, constraints for the functional and
scan-shift modes, synthesis, floorplan, power grid, scan insertion of nine
chains, clock trees, routing, the GDS, a whole sign-off run with SIGNOFF
PASS together with the project's own checks, and the hand-off views.

The RTL was frozen at commit `42de97c`. Any later RTL change needs a
reason from a report, a review or a failing test, and is recorded in
`runs/`.

Open:

- the hand-off views of `make handoff` cover the functional mode only,
  the SS and FF SPEF are one extraction (the kit has one RC corner), and
  the LEF carries no antenna data (`doc/integration.rst`);
- the restricted set uses a uniform grid of windows of N_CS subcarriers,
  not the group structure of restricted set type A, so a Doppler shift
  above half a subcarrier can report the alias window; four model cases
  miss their detection intent for this and related reasons
  (`tests/cases/README.rst`), and their records are still compared bit for
  bit;
- two mutants in the transform survive every run (`tb/README.rst`);
- the IR drop is fed at every M9 strap, because the SoC's bump plan is not
  known, so the figure is optimistic;
- no register copies were made: none of the shared lane registers gained
  from a copy (`doc/clones.rst`);
- FF hold closes with 5.1 ps.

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
integrator (GDS, LEF, SS and FF Liberty, netlist, SPEF, SDC) into
`build/handoff/`. `make bench` runs the testbench in both
simulators.

Required tools: the sign-off command `signoff`, the synthesis, place and
route, simulation and equivalence tools of `tools/README.rst`, Verilator,
OpenROAD and KLayout (pictures and the GDS merge), Python 3 with NumPy,
and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, microarchitecture, design review, own checks, clone list |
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
