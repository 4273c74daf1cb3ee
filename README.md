# Abutilon-ROI

Abutilon-ROI is the region-of-interest readout manager of a 64x64-pixel X-ray
imager, built on IHP SG13G2 for a 120 MHz core clock. Four hardened quadrant
partitions (`roi_quad`, five SRAM macros each) buffer up to eight frames of
their quadrant. The top (`roi_top`) tags every frame, takes the trigger's
accept or veto for each tag, and sends every accepted frame, calibrated,
cut to its windows and packed, on one 32-bit lane per quadrant at 150 MHz.

![Routed partition](runs/roi_quad_routed.png)

The routed partition (run P8, fifth repair round, in the run table): the
five memories stand against the west edge with their pins facing the two
channels, and the logic column runs east of them. The routed top (run T6) is
in `runs/roi_top_routed.png`.

## Status

The partition is signed off: its whole `signoff run` says SIGNOFF PASS (run
P8 after its fifth repair round). The top is not. Its whole run (T6, built
on the routed partition's abstract) says SIGNOFF OPEN with 28 checks
passed, among them DRC, LVS, IR drop, hold, port skew, equivalence, gate
simulation and the partition level. It misses setup by 0.046 ns on six
input paths and the load limit on seven buffers.
The project's flat timing finds hold misses of up to 0.747 ns at the
partitions' inputs, because the top's clock tree was balanced against
partition views written without wire delay; the views are now written with
it, and the top has not yet been rebuilt on them. Every miss stands in
`signoff/pending` with its figure. The RTL is frozen (see below). The kit's
late update has not been taken yet.

Runs P8 and T6 ran the stages of `make signoff` one at a time in build
variants, with the repair rounds that `runs/` describes. `make signoff`
itself, which now runs two repair rounds at each level, has not run from a
clean checkout in one piece.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Accepted frame rate, sustained workload | at least 465 kHz | 465.14 kHz | P8 |
| Accepted frames lost | 0 | 0 | P8 |
| Output bits of the workload | 55% to 60% | 57.91% | P8 |
| Slot release after a veto | at most 5 cycles | 2 cycles | P8 |
| Testbench runs on the RTL and the partition netlist | all pass | 12 of 12 | P8, M3 |
| Mutants caught, all / control, partition draws | 26 of 30 / 14 of 20 | 28 of 30 / 17 of 20 | M3 |
| Line and branch coverage | 90% | 99.3% / 98.0% | P8 |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | P8 |
| Partition setup WNS, slow | 0, and 0.25 ns kept for the late update | +0.247 ns | P8 |
| Partition hold WNS, slow / fast | 0 | +0.112 / +0.030 ns | P8 |
| Partition static IR drop | 2.0% of the supply | 0.08% (supplies ideal at the TopMetal1 pins) | P8 |
| Partition utilization | 53% | 55.8% | P8 |
| Partition hold buffers | under 10% of cell area | 1.03% | P8 |
| Partition memory clock lead, slow / fast | about 1.2 / 0.55 ns | 0.87 to 1.06 / 0.405 to 0.475 ns | P8 |
| Idle against full-load standard-cell power, partition | at most 15% | 5.0% (3.13 of 62.37 mW) | P8 |
| Idle against full-load standard-cell power, top | at most 15% | 20.7% (12.54 of 60.69 mW), clock power of the ungated trunk and balancing buffers | T6 |
| Scan chains, partition / top | 4 / 20, shift passes | 4 chains of 1,148 or 1,149 and 20 top ports; shift fails on each partition's chain 1 behind a new pedestal clock buffer, passes with the third round's partition | P8, T6 |
| Top setup WNS, slow, sign-off | 0 | -0.046 ns on 6 endpoints | T6 |
| Top hold WNS, slow / fast, sign-off | 0 | +0.028 / +0.029 ns | T6 |
| Top static IR drop | 1.0% of the supply | 0.095% | T6 |
| Top DRC / LVS | clean | DRC 0, LVS passes | T6 |
| Top electrical | within the library's limits | 7 loads over, up to 696.5 fF against 600 fF | T6 |
| Top hold buffers | under 10% of cell area | 3.39% | T6 |
| Flat timing across the levels, slow | 0 | setup -0.046 ns, hold -0.747 ns | T6 |
| Top TopMetal2 wide-line spacing (TM2.bR) | 5 um | no line wider than 5 um, passes | T6 |
| Partition outline | near square | 1,591 x 1,591 um | P8 |
| Top outline | about 3.5:1 | 6,514 x 1,833 um (3.55:1) | T6 |
| Late kit update by ECO | the same targets | not started | |

The run table and the record of each run are in `runs/`.

## RTL freeze

The RTL is frozen from commit 6f09f40 on. A later change to `rtl/`
needs a reason from a report, a review or a failing test, named in its
commit. Coverage runs in CI from the freeze on.

## Using the repository

You need the installed tools of this machine: `signoff` (the project's
sign-off command), OpenROAD-flow-scripts in `$FLOW_HOME` with the IHP SG13G2
platform, OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout with its Python module, and `rumur` (Debian package) for the
protocol models.

| Command | What it does |
|---|---|
| `make ci` | The test command: testbench, coverage and mutants through `signoff`, the partition at 2, 3 and 4 pixels per cycle, the partition through global placement with the floorplan check, the early sign-off checks of both levels, the four-state reset simulation, and the bad inputs of the own checks. `.ci/run` calls it. |
| `make signoff` | Both levels from a clean checkout to GDS, with the top built on views of the routed partition, then `signoff run` on each level and the project's own checks. It takes hours. |
| `make quad-final`, `make top-final` | Each level to its final database and GDS |
| `make own-checks` | The project's own checks on the final databases |
| `make bench`, `make mutants` | The function checks of `signoff` on the RTL |
| `make model` | The Murphi models of the slot protocol (outside CI) |
| `make pictures` | The layout pictures in `runs/` |

Build outputs go to `build/`, which is not part of the repository.

## The project's own checks

`signoff` is the sign-off. These scripts measure only what it does not, and
each has been seen to fail on a bad input:

| Check | Script | Bad input |
|---|---|---|
| Four-state reset simulation (Icarus) | `scripts/check_reset_x.sh` | a lane reset removed (`--self-test`) |
| Scan shift through every chain | `tests/scan_shift.sh` | a broken link and a removed reset bypass (`--self-test`) |
| Flat timing across the hierarchy | `scripts/flat_timing.sh` | a missing or cut partition SPEF (`tests/flat_timing.sh`) |
| Utilization and aspect of each level | `scripts/check_utilization.tcl` | memories removed (`tests/check_cases.sh`) |
| Hold-buffer share of cell area | `scripts/check_hold_buffers.tcl` | added hold buffers (`tests/check_cases.sh`) |
| Idle against full-load power | `scripts/check_idle_power.sh` | the full window read as idle (`--self-test`) |
| TopMetal2 wide-line spacing | `scripts/tm2_spacing.py` | two lines 4 um apart (`tests/tm2_spacing.sh`) |
| Clock insertion, skew, memory lead | `scripts/clock_report.sh` | a database without a tree (`tests/clock_report.sh`) |

## Documents

- `doc/plan.rst`: the design specification, with floorplans, clocking and budgets
- `doc/interface.rst`: ports, formats, protocol and reset behaviour
- `doc/design_review.rst`: the review table
- `doc/integration.rst`: integration notes
- `model/README.rst`: the slot protocol models
