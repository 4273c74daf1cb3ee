# Abutilon-ROI

Abutilon-ROI is the region-of-interest readout manager of a 64x64-pixel X-ray
imager, built on IHP SG13G2 for a 120 MHz core clock. Four hardened quadrant
partitions (`roi_quad`, five SRAM macros each) buffer up to eight frames of
their quadrant. The top (`roi_top`) tags every frame, takes the trigger's
accept or veto for each tag, and sends every accepted frame, calibrated,
cut to its windows and packed, on one 32-bit lane per quadrant at 150 MHz.

![Routed partition](runs/roi_quad_routed.png)

The routed partition (run P10, in the run table): the five memories stand
against the west edge with their pins facing the two channels, and the logic
column runs east of them. The routed top (run T8) is in
`runs/roi_top_routed.png`.

## Status

The figures below come from runs P10 (partition) and T8 (top), one
`make signoff` in a fresh clone at commit 6514a6b, resumed once at the
partition's repair rounds after the fix that that commit makes, and from the
project's own checks on their final databases in the same run.

Both levels are signed off: each level's whole `signoff run` says SIGNOFF
PASS, the partition with 28 checks (its clone had no locked limits beside it,
so `lock` was not applicable, and `signoff lock` passes) and the top with 30
checks on the partition's views. The repair rounds ran by their stop rule
without a hand step. Flat timing, the clock report, utilization, hold
buffers, TopMetal2 spacing and idle power pass at both levels, and
`signoff/pending` is empty. The scan shift passes through all 20 chains with
the routed delays at slow and fast, and in its zero-delay run.

The kit's late update ran as an ECO in the same run. The partition's ECO
(P10-E) is signed off on the updated kit with 30 checks, its frozen outline
and pins included. The top's ECO of that run (T8-E) stopped in its second
repair round. The top's ECO was then run again from the same frozen top and
ECO partition as T8-Ec, at commit 6322e5d, whose repair rounds move a clock
gate down the delay chain behind it when its enable misses setup: it is
signed off on the updated kit with 31 checks, and the own checks of the ECO
levels pass on P10-E and T8-Ec but for the scan shift, which has not run on
them.

Release 1.0 is not made. The release run (`make release`, in a fresh clone;
record in `runs/release.rst`) signed off the partition (P11, equal to P10)
and the partition's ECO under `--release`; the top (T9) passed every check
but `record`, since its setup (+0.336 ns) left the record of T8 (+0.157 ns)
by more than 2%. The record in `runs/signoff.csv` now holds T9 and the top's
ECO of the same run (T9-E), each written by a sign-off of its own. The
release's own checks, scan shift and hand-off have not run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Accepted frame rate, sustained workload | at least 465 kHz | 465.14 kHz | P10 |
| Accepted frames lost | 0 | 0 | P10 |
| Output bits of the workload | 55% to 60% | 57.91% | P10 |
| Slot release after a veto | at most 5 cycles | 2 cycles | P10 |
| Line and branch coverage | 90% | 99.7% / 98.7% | T8 |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | P10 |
| Partition die | 2.62 to 2.72 mm2 | 1,633.92 x 1,632.96 um, 2.668 mm2 | P10 |
| Partition utilization | 53% | 52.9% | P10 |
| Partition setup WNS, slow | 0, and 0.25 ns kept for the late update | +0.273 ns | P10 |
| Partition hold WNS, slow / fast | 0 | +0.066 / +0.025 ns | P10 |
| Partition static IR drop | 1.0% of the supply | 0.071% | P10 |
| Partition hold buffers | under 10% of cell area | 1.37% | P10 |
| Partition memory clock lead | within the bounds that the design specification derives | passes at both corners | P10 |
| Idle against full-load standard-cell power, partition | at most 15% | 4.7% (2.932 of 62.194 mW) | P10 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | T8 |
| Top die | at most 12.9 mm2 | 6,686.88 x 1,874.46 um, 12.53 mm2 (3.57:1) | T8 |
| Top setup WNS, slow, sign-off | 0 | +0.157 ns | T8 |
| Top hold WNS, slow / fast, sign-off | 0 | +0.099 / +0.031 ns | T8 |
| Top static IR drop, fed at the west and east edges | 2.0% of the supply | 0.829% (9.95 mV) | T8 |
| Top DRC / LVS | clean | DRC 0, LVS passes | T8 |
| Top loads and slews | within the library's limits | met | T8 |
| Top hold buffers | under 10% of cell area | 0.29% | T8 |
| Flat timing, func and shift at slow and fast | 0 | setup +0.157 ns, hold +0.099 / +0.018 ns | T8 |
| Partition clock pins' slew at the top, slow | 0.14 ns | 0.116 ns | T8 |
| Idle against full-load standard-cell power, top | at most 15% | 13.3% (6.332 of 47.649 mW) | T8 |
| Top TopMetal2 wide-line spacing (TM2.bR) | 5 um | passes | T8 |
| Scan shift, routed delays at slow and fast | every chain | 20 chains pass at both corners (zero-delay run passes too) | P10, T8 |
| Banned cells at each level | none | none in P10, T8 and P10-E | P10, T8 |
| Partition after the late kit update (ECO) | the same targets | SIGNOFF PASS, 30 checks: setup +0.130 ns, hold +0.073 / +0.027 ns, IR drop 0.074% | P10-E |
| Top after the late kit update (ECO) | the same targets | SIGNOFF PASS, 31 checks: setup +0.072 ns, hold +0.104 / +0.035 ns, IR drop 0.854%, DRC 0, LVS passes; flat timing, clock report, utilization, hold buffers (0.30%), TM2.bR and idle power (13.4%) pass | T8-Ec |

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
| `make release` | The release run: `make signoff` with `signoff run --release` at every level, frozen and ECO, then `make handoff`. Sign-off then holds each level's figures to the record in `runs/signoff.csv`, so a `make signoff` of the same commit writes the record first, and the record is committed. |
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
| Clock insertion, skew, memory lead | `scripts/clock_report.sh` | a database without a tree, a clock net without parasitics, a late memory clock, a late read enable and a slow partition clock edge (`tests/clock_report.sh`, run by hand on final databases) |
| No banned cell after the late kit update | `scripts/check_banned_cells.tcl` | a database with one cell swapped to a banned one |

## Documents

- `doc/plan.rst`: the design specification, with floorplans, clocking and budgets
- `doc/interface.rst`: ports, formats, protocol and reset behaviour
- `doc/design_review.rst`: the review table
- `doc/integration.rst`: integration notes
- `model/README.rst`: the slot protocol models
