# Abutilon-ROI

Abutilon-ROI is the region-of-interest readout manager of a 64x64-pixel X-ray
imager, built on IHP SG13G2 for a 120 MHz core clock. Four hardened quadrant
partitions (`roi_quad`, five SRAM macros each) buffer up to eight frames of
their quadrant. The top (`roi_top`) tags every frame, takes the trigger's
accept or veto for each tag, and sends every accepted frame, calibrated,
cut to its windows and packed, on one 32-bit lane per quadrant at 150 MHz.

![Routed partition](runs/roi_quad_routed.png)

The routed partition (run P9, in the run table): the five memories stand
against the west edge with their pins facing the two channels, and the logic
column runs east of them. The routed top (run T7) is in
`runs/roi_top_routed.png`.

## Status

The figures below come from the release runs P9 and T7, which ran the stages
of `make signoff` at commits 98754f7 (partition) and 19f21ea (top) in a fresh
clone, and from the project's own checks on their final databases.

Both levels are signed off: each level's whole `signoff run` says SIGNOFF
PASS, the partition with 29 checks on its fixed outline after three repair
rounds that the flow's stop rule ran without a hand step, and the top with
30 checks on the partition's views. The top's first whole run had failed on
two stale rows of the pending list, on a partition GDS merged again after the
partition's sign-off, and on a DRC deck that the kernel stopped for memory;
the flow now guards against the second, and the run was repeated. Of the own
checks, flat timing, the clock report, utilization, hold buffers and
TopMetal2 spacing pass at both levels, and the scan shift passes through
every chain with the routed delays at slow and fast. The top's idle power
misses its limit by 0.1 points, which `signoff/pending` lists.

`make signoff` did not run in one piece: the partition's stages ran at
98754f7, and the top's at 19f21ea, which changed only the top's scripts and
the repair rounds' clock fanout split. The kit's late update has scripts for
the updated kit and the ECO of each level (`make kit`, `make quad-eco`,
`make top-eco` and their sign-off targets), tried on the partition of P8, and
has not run on P9 and T7. Release 1.0 is not made.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Accepted frame rate, sustained workload | at least 465 kHz | 465.14 kHz | P9 |
| Accepted frames lost | 0 | 0 | P9 |
| Output bits of the workload | 55% to 60% | 57.91% | P9 |
| Slot release after a veto | at most 5 cycles | 2 cycles | P9 |
| Line and branch coverage | 90% | passes | P9 |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | P9 |
| Partition die | 2.62 to 2.72 mm2 | 1,633.92 x 1,632.96 um, 2.668 mm2 | P9 |
| Partition utilization | 53% | 52.7% | P9 |
| Partition setup WNS, slow | 0, and 0.25 ns kept for the late update | +0.311 ns | P9 |
| Partition hold WNS, slow / fast | 0 | +0.168 / +0.024 ns | P9 |
| Partition static IR drop | 1.0% of the supply | 0.054% | P9 |
| Partition hold buffers | under 10% of cell area | 0.80% | P9 |
| Partition memory clock lead | within the bounds that the design specification derives | passes at both corners | P9 |
| Idle against full-load standard-cell power, partition | at most 15% | 4.6% (2.857 of 61.549 mW) | P9 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | T7 |
| Top die | at most 12.9 mm2 | 6,686.88 x 1,874.46 um, 12.53 mm2 (3.57:1) | T7 |
| Top setup WNS, slow, sign-off | 0 | +0.096 ns | T7 |
| Top hold WNS, slow / fast, sign-off | 0 | +0.097 / +0.028 ns | T7 |
| Top static IR drop, fed at the west and east edges | 2.0% of the supply | 0.833% (10.0 mV) | T7 |
| Top DRC / LVS | clean | DRC 0, LVS passes | T7 |
| Top loads and slews | within the library's limits | met | T7 |
| Top hold buffers | under 10% of cell area | 0.41% | T7 |
| Flat timing, func and shift at slow and fast | 0 | setup +0.096 ns, hold +0.097 / +0.024 ns | T7 |
| Partition clock pins' slew at the top, slow | 0.14 ns | 0.107 ns | T7 |
| Idle against full-load standard-cell power, top | at most 15% | 15.1% (7.435 of 49.273 mW) | T7 |
| Top TopMetal2 wide-line spacing (TM2.bR) | 5 um | passes | T7 |
| Scan shift, routed delays at slow and fast | every chain | 20 chains pass at both corners (zero-delay run passes too) | P9, T7 |
| Banned cells at each level | none | none in P9 and T7 | P9, T7 |
| Late kit update by ECO | the same targets | partition of P8: setup +0.247 ns, hold +0.220 / +0.058 ns on the updated kit, 29 sign-off checks pass, P8's old outline and the missing record row fail; the top's ECO of T6 stopped in its first round; not run on P9 and T7 | P8-E, T6-E |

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
| `make own-checks-eco` | The same checks on the ECO databases, with the parasitics of their sign-off on the updated kit |
| `make bench`, `make mutants` | The function checks of `signoff` on the RTL |
| `make model` | The Murphi models of the slot protocol (outside CI) |
| `make pictures` | The layout pictures in `runs/` |
| `make handoff-frozen`, `make handoff` | The hand-off views of both levels (netlist, GDS, LEF, Liberty and SPEF at each corner, SDC of each mode, power table), frozen and, with `make handoff`, after the ECO, each read back |

Build outputs go to `build/`, which is not part of the repository.

## The project's own checks

`signoff` is the sign-off. These scripts measure only what it does not, and
each has been seen to fail on a bad input:

| Check | Script | Bad input |
|---|---|---|
| Four-state reset simulation (Icarus) | `scripts/check_reset_x.sh` | a lane reset removed (`--self-test`) |
| Scan shift through every chain, with the routed delays at slow and fast | `tests/scan_shift.sh` | a skipped register, a removed reset bypass and a 2 ns wire into one register's clock pin (`--self-test`) |
| Flat timing across the hierarchy | `scripts/flat_timing.sh` | a missing or cut partition SPEF (`tests/flat_timing.sh`) |
| Utilization and aspect of each level | `scripts/check_utilization.tcl` | memories removed (`tests/check_cases.sh`) |
| Hold-buffer share of cell area | `scripts/check_hold_buffers.tcl` | added hold buffers (`tests/check_cases.sh`) |
| Idle against full-load power | `scripts/check_idle_power.sh` | the full window read as idle (`--self-test`) |
| TopMetal2 wide-line spacing | `scripts/tm2_spacing.py` | two lines 4 um apart (`tests/tm2_spacing.sh`) |
| Clock insertion, skew, memory lead | `scripts/clock_report.sh` | a database without a tree (`tests/clock_report.sh`) |
| No banned cell after the late kit update | `scripts/check_banned_cells.tcl` | a database with one cell swapped to a banned one |

## Documents

- `doc/plan.rst`: the design specification, with floorplans, clocking and budgets
- `doc/interface.rst`: ports, formats, protocol and reset behaviour
- `doc/design_review.rst`: the review table
- `doc/integration.rst`: integration notes
- `model/README.rst`: the slot protocol models
