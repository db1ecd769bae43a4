# Natural-PRD

Natural-PRD is a PRACH detector for a 5G distributed-unit baseband SoC. It
detects NR long preambles (839 subcarriers, unrestricted set and restricted
set type A) on four receive antennas for up to eight roots per occasion,
with joint multi-user timing and channel estimation: each root's profile is
searched and cancelled over eight iterations, each of which fits one user's
fractional delay and per-antenna gains together with its two Doppler
aliases. The block is hardened flat on ASAP7 as `natural_prd`, with a
2.0 ns AHB-Lite clock, ten `fakeram_256x128` SRAMs and about 50,000
standard cells (`CANCEL_LANES` = 2), in three releases of the same outline,
ports and pins:

- **Release 1.2**, the 1.15 GHz speed grade: release 1.1's function laid
  out afresh with the core clock `clk` at 869 ps. Run V20 of `make
  signoff`, with the release bars, ended **SIGNOFF PASS**.
- **Release 1.1**: the exact noise count of step D, as a functional ECO
  on release 1.0's routed database, at 941 ps. It is **not signed off**:
  run V21, with the release bars, failed equiv alone (a pending row whose
  reason starts with `tool:`).
- **Release 1.0**: the first release, at 941 ps. Run V18 ended **SIGNOFF
  PASS**.

![Routed layout of release 1.2](doc/layout_fast.png)

The picture is the routed layout of release 1.2 (layout K5 of
`runs/grade.rst`, DEF `aa0bfeb35a8d`); `doc/layout.png` is that of
release 1.1. The block is one flat level, so its flat timing is the
sign-off timing itself.

## Release 1.2

Release 1.2 is the 1.15 GHz grade: release 1.1's function (the patched
copy that make builds under `build/eco`, unchanged) implemented afresh
with `clk` at 869 ps at SS, from synthesis at that clock through scan,
floorplan, power grid, placement, clock trees, routing, repair and the
GDS, in the outline, ports, pin shapes and pin order of release 1.1.
`make fast-TARGET` runs the flow of release 1.0 for it into `build/fast`,
with its constraints (`constraints/natural_prd_fast_func.sdc`), its
settings read last (`flow/config_fast.tcl`: synthesis at high effort, a
40 um channel between the work banks) and release 1.1's pin shapes
(`flow/frozen_pins.tcl`, written from release 1.1's final DEF and
compared with it by `make check-frozen-pins`). Its sign-off
configuration, `signoff/natural_prd_fast.toml`, includes the locked
limits of the grade and a frozen table that starts from release 1.1's
final database and keeps its ports, pins, pin order and outline. The
layout is K5 of `runs/grade.rst` (netlist `27e808fe6e77`, DEF
`aa0bfeb35a8d`, GDS `3e0f8bd500d8`); the record gives the runs that led
to it and the worst slack of each path class at 869 ps before and
after each change. No RTL change, register copy or useful skew was
needed: every class closed by synthesis effort, the channel and repair
(`runs/grade.rst`, section 4; `doc/clones.rst`, section 6).

Release 1.2 is commit `7fcff29`; the commits after it add records and
generated tables alone. Its figures come from a clean clone of that
commit: `make
signoff THREADS=8 SIGNOFF_JOBS=14 ECO_SIGNOFF_FLAGS=--release
GRADE_SIGNOFF_FLAGS=--release` rebuilt the three layouts bit for bit
and ran the three sign-offs, run V20 on the grade with the release bars
ending **SIGNOFF PASS** (`runs/grade.rst`, section 5), followed by every
own check; `make fast-handoff` then wrote the grade's views (run H8,
whose MANIFEST names the run, the layout and commit `7fcff29`). The
integration notes (`doc/integration.rst`, section 15) say what differs
for the integrator (clock, timing models, power, the netlist's scan
order; no register copies) and what is identical (release 1.1's
function, ports, pins and outline).

## Release 1.1

Release 1.1 is commit `13dc7f8`. The frozen RTL, model, cases,
testbench and layout scripts of release 1.0 are unchanged, and `make
signoff` still rebuilds layout R9 and signs it off. The change is the
patches of `eco/`, which make applies to a copy under `build/eco`: the
reference model, four new cases (`noise_count_restricted`,
`noise_count_unrestricted`, `noise_count_tie` and
`noise_count_five_losers`), the unit dumps, the RTL and the testbench.
The ECO's scripted stages (`flow/eco_*.tcl`, `scripts/eco_cones.py`)
copy the changed registers' cones into the routed database of release
1.0, place the new cells with every other cell held, route only the
touched nets and repair by the margins of release 1.0 (`runs/eco.rst`).
Its sign-off configuration is `signoff/natural_prd_eco.toml`, with the
locked limits, a frozen table that keeps the pins, their order, the
outline, the placement and the clock tree of release 1.0 but for the
cells that the change adds or removes, and the ECO's own goals. `make
handoff` writes the views of release 1.1 from the ECO's database. The
integration notes (`doc/integration.rst`, section 14) say what changed
for the integrator.

Release 1.0 is commit `add06da`. A clone carries no tag, so each release
is named by its commit.

## Targets and results

The figures below come from the clean checkout of commit `7fcff29`:
release 1.2 from run V20 on layout K5 and release 1.0 from run V18 on
layout R9, two of the three sign-off runs of one `make signoff`, and
release 1.1 from run V21 on layout X13, its sign-off alone in the same
clone after the kernel had ended the third (V19) for lack of memory;
V20 and V21 carry the release bars. The
SRAMs have a typical-only abstract view and no layout, so every figure
that involves them (their timing with a 10% derate, IR drop, power) is
an estimate. The power of each release with the SRAMs' and the standard
cells' shares apart is in `doc/power_releases.rst`, written by `make
power-table` from the same three runs.

| Target | Specification | Release 1.2 (V20) | Release 1.1 (V21) | Release 1.0 (V18) |
|---|---|---|---|---|
| Core clock `clk`, setup | 941 ps at SS (the grade: 869 ps), 30 ps uncertainty, 5% OCV | +29.1 ps (SS), +217.5 ps (FF) | +29.8 ps (SS), +298.1 ps (FF) | +29.8 ps (SS) |
| Hold | at SS and FF, 8 ps uncertainty | +8.2 ps (FF), +24.6 ps (SS) | +7.8 ps (FF), +25.4 ps (SS) | +7.5 ps (FF) |
| Bus clock `hclk` | 2.0 ns, asynchronous | met in both modes | met in both modes | met |
| Scan shift | both clocks at 10 ns | setup 7.53 ns; nine chains shift at their lengths | setup 7.54 ns; nine chains shift | setup 7.54 ns |
| Cells | about 50,000 | 53,314 synthesized, 59,905 placed | 53,978, 60,592 | 52,676, 59,033 |
| Throughput | one root per 40,000 cycles; the grade: release 1.1's figures | 36,680 (`root_cycles`, across occasions), 35,815 within an occasion | 36,672; 35,815 | 36,672; 35,815 |
| Latency | fixed per root count, at most 40,000 per root | 18,494 cycles for every root count, spread 0 | 18,494, spread 0 | 18,494, spread 0 |
| Die area | at most 42,400 um2 (locked outline) | 42,368 um2, die 302.346 x 140.13 um, release 1.1's outline | 42,368 um2 | 42,368 um2 |
| Ports, pins, pin order | the grade: release 1.1's | frozen check passed against release 1.1's final DEF | release 1.0's (frozen check) | -- |
| Utilization | 54% starting | 57.80% at the floorplan, 59.17% routed | 57.41%, 59.30% | 58.74% routed |
| Static IR drop | 3% per rail, 4 mW per SRAM | 1.09% (7.6 mV), fed at every M9 strap | 0.97% (6.8 mV) | 0.97% |
| SLVT share | at most 28% of cells | 11.9% | 8.0% | 8.1% |
| Power | (input to the IR drop) | 86.2 mW on the workload run: SRAMs 72.3 (40.0 fixed allowance, 32.3 own view), standard cells 13.9 | 82.8: SRAMs 69.9, standard cells 12.9 | 82.4: SRAMs 69.9, standard cells 12.5 |
| DRC, LVS | no marker beyond a stock block's | 0 violations on the run's 93 windows of 465, 0 on 250 windows with seeds 2 to 11; LVS by tracing, SRAMs as black boxes | 0; 0 on 253 windows with seeds 2 to 11 | 0 |
| Mutants | 26 of 30 and 14 of 20 | 96.7% and 95.0% caught | 96.7%, 95.0% | 96.7%, 95.0% |
| Coverage | 90% of lines and branches | 99.4% of lines, 99.2% of branches | 99.4%, 99.2% | 99.3%, 99.2% |
| ECO: cells added, removed; resized, moved; nets rerouted | at most 1,800 and 500; 100, none beyond the resized; 4,000 | -- (laid out afresh) | 1,781 and 222; 0 and 0; 3,060 | -- |
| Equivalence | netlist equal to the RTL | equiv and rtl passed | rtl passed; equiv left 54 product registers undecided (pending, tool); the equivalence tool proves the netlist equal to the patched RTL (`make eco-equiv`) | passed |

## Status

Closed: the specification, interface and review documents (with the
reviews of the first full pass, C1 to C6, of the restricted-set change,
V1 to V6, and of the noise-count change, N1 to N8), the bit-exact
reference models of both functions with their cases, the whole RTL, the
self-checking testbench, constraints for the functional and scan-shift
modes, synthesis, floorplan on the locked outline, power grid, scan
insertion, clock trees, routing, the GDS, the functional ECO of release
1.1 with its frozen table and goals (met in run V21), release 1.0's
sign-off (V18, SIGNOFF PASS), the hand-off views of release 1.1 (H9),
the integration notes and the clone list. For release 1.2: the grade's
locked limits, constraints at 869 ps, design description and sign-off
configuration with its frozen table; the layout K5, laid out afresh
from release 1.1's RTL with its pins and outline; its sign-off with the
release bars (V20, SIGNOFF PASS, frozen ports, pins, pin order and
outline met, the locked testbench unchanged); its own checks (floorplan
and scan, scan shift through all nine chains, four-state reset, SLVT
share, utilization, frozen pin file); drc alone on seeds 2 to 11 (D21
to D30, no violation); its hand-off views (H8); the power of every
release with the SRAMs' and standard cells' shares apart; and CI with
the grade's lock, design and bench checks, flow to global placement,
equivalence, floorplan check and early sign-off.

Open:

- release 1.1's sign-off: V21 failed equiv alone, as V10, V12, V14 and
  V16 did (54 undecided product registers of FFT butterfly 1,
  `signoff/pending`, with `make eco-equiv` standing in); V16 and V21
  retried the row with sign-off 1.6d. Synthesis of the patched copy
  follows release 1.0's operator record for 191 of its 208 operators,
  these two products among them, but takes the twiddle sine of both
  into radix-4 digits where release 1.0 takes the data word; no record
  line, module boundary, clock estimate or effort changed that
  (`runs/eco.rst`, `tools/README.rst`, section 6). Release 1.1 is not
  signed off until a run of its configuration ends without that
  failure. The grade is built from the same RTL afresh, so its equiv
  compares its own netlists and passed;
- the grade's throughput figure: the bench reads 36,680 cycles from root
  to root across occasions at 869 ps, 8 more than release 1.1's 36,672
  at 941 ps, from the same RTL and the same locked bench, so the
  target of release 1.1's cycle figures is met within an occasion
  (35,815) and for the latency (18,494, spread 0) but not as written
  across occasions. Between two occasions the bench stages and commits
  the next configuration over AHB on `hclk` (2.0 ns at both periods),
  which spans more `clk` cycles at the shorter period; the
  specification's bound of 40,000 is met (`doc/integration.rst`,
  section 15);
- the grade's SS timing model of scan shift reads the hold at
  `scan_in[7]` 1.01 ps better than the block (72.52 ps against
  71.51 ps), 0.01 ps over the read-back's tolerance of 1.0 ps; the side
  is waived by name in `make fast-handoff` and listed in the
  integration figures, with 71 ps of margin;
- one transform mutant survives (the valid tag reset in `prd_fft`): it
  is not seen at the ports or the SRAM requests, and no proof of
  equivalence was reached (`tb/README.rst`, section 8); the sequencer
  tail mutant is caught by the sequencer unit test, which the sign-off's
  mutant check does not run; the kill of the inverted ring step in
  `loser_held` rests on the loser ring starting at zero, as the
  two-state build does (`tb/README.rst`, section 8);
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
  250 windows (53.8%) were checked on the grade's GDS and 253 (54.4%) on
  release 1.1's, all without a violation; the windows wholly over an
  SRAM are never drawn, and 57 windows of the grade clear of the SRAMs
  and 110 partly over one stay unchecked (`runs/grade.rst`, section 5.3;
  `runs/release.rst`, section 7.2);
- the hand-off SPEF is one extraction for SS and FF (the kit has one RC
  corner), the shift-mode models could not be compared with the block's
  own timing at the port sides that the open timer leaves untimed behind
  clock gates, and the LEF carries no antenna data (`doc/integration.rst`);
- `make signoff` runs the three sign-offs side by side, and on this
  47 GB host the kernel ended one of them for lack of memory in both
  clean clones (release 1.0's V15, release 1.1's V19); release 1.1's
  run was then made alone in the same clone (V21, `runs/grade.rst`,
  section 5.2). No setting of `make signoff` yet runs them in turn;
- no register copies were made in any release, and no useful skew was
  built into the grade's trees (`doc/clones.rst`; `runs/grade.rst`,
  section 4).

## Building and testing

The test command, which CI runs, is

    make ci

It runs four parts side by side, each printed when it ends: the
sign-off command's lock, design, bench, mutant and coverage checks of
release 1.0; the model's self-test, the unit testbenches, the patched
model's tests, the patched copy's unit testbenches and the ECO
configuration's lock, design and bench checks; release 1.0's flow
through global placement with the equivalence check, the floorplan
check and the early sign-off of the constraints on the placed layout;
and the same for the grade (its lock, design and bench checks, its flow
through global placement with the equivalence and floorplan checks, and
its early sign-off). Both flows fit: CI took 703 s on a clean clone of
commit `7fcff29` with an empty HOME, beside a sign-off run, a hand-off
and own checks on the same host.

`make signoff` rebuilds release 1.0, the ECO of release 1.1 and the
grade from a clean checkout to their GDS, runs the three sign-offs side
by side (`ECO_SIGNOFF_FLAGS=--release` and `GRADE_SIGNOFF_FLAGS=--release`
apply the release bars to releases 1.1 and 1.2) and then the project's
own checks on all three (`doc/own_checks.rst`), the grade's frozen pin
file among them. `make power-table` then writes the power of the three
releases with the SRAMs' and standard cells' shares apart
(`doc/power_releases.rst`). `make fast-TARGET` runs any target for the
grade (`build/fast`, settings `flow/config_fast.tcl`, constraints
`constraints/natural_prd_fast_func.sdc`), such as `make fast-gds`, `make
fast-path-classes` or `make fast-handoff`. `make handoff` writes the
views for the SoC integrator (GDS, LEF, SS and FF Liberty of the
functional and scan-shift modes, netlist, SPEF, standalone SDC) of
release 1.1 into `build/handoff/`, and `make fast-handoff` those of
release 1.2 into `build/handoff_fast/`, each with a MANIFEST that names
the run and the commit. `make clone-report` lists the register copy
candidates on the routed database (`doc/clones.rst`). `make bench` runs
the testbench in both simulators.

Required tools: the sign-off command `signoff`, the synthesis, place and
route, simulation and equivalence tools of `tools/README.rst`, Verilator,
OpenROAD and KLayout (pictures and the GDS merge), Python 3 with NumPy,
and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, microarchitecture, design review, own checks, clone list, integration notes, power of the releases |
| `model/` | bit-exact reference model and generators of the ROM tables and cases (release 1.0; release 1.1's is patched in by `eco/`) |
| `eco/` | the change of release 1.1, as patches to the frozen sources |
| `rtl/` | the RTL, one module per file (`rtl/files.f`) |
| `tb/` | the top-level testbench and the unit testbenches |
| `tests/` | the model's self-test, the reset check's testbench and the test cases |
| `constraints/` | SDC for the functional and scan-shift modes, and the grade's functional SDC at 869 ps |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and final scripts, the ECO's stages and the grade's settings and frozen pins |
| `tools/` | everything specific to the installed tools |
| `scripts/` | the project's own checks, the GDS merge, pictures and generated tables |
| `signoff/` | sign-off configurations of the three releases, the locked limits and the pending list |
| `runs/` | run table, run records and the recorded sign-off figures |
