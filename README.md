# Abutilon-ROI

Abutilon-ROI is the region-of-interest readout manager of a 64x64-pixel X-ray
imager, built on IHP SG13G2 for a 120 MHz core clock. Four hardened quadrant
partitions (`roi_quad`, five SRAM macros each) buffer up to eight frames of
their quadrant. The top (`roi_top`) tags every frame, takes the trigger's
accept or veto for each tag, and sends every accepted frame, calibrated,
cut to its windows and packed, on one 32-bit lane per quadrant at 150 MHz.

![Routed partition](runs/roi_quad_routed.png)

The routed partition of run P21, the partition of the current RTL: the
five memories stand against the west edge with their pins facing the two
channels, and the logic column runs east of them. The routed top (run
T20, on P21's views) is in `runs/roi_top_routed.png`, and both placed
levels beside them. `make pictures` wrote all four from that run's
databases.

## Status

The RTL of this commit is signed off at both levels, frozen and after the
kit's late update, by `make signoff`; it is not a release. After release
1.1 it mends two faults, each with a directed bench in `tests/directed.sh`
that fails on release 1.1's RTL: the slot manager now frees a slot that a tag wrap
releases even when a lower slot is free, and a partition keeps a copy of
the committed settings, so a register write after a pending commit no
longer holds its next slot. The top's channels and margins are now 29.76 um
(62 tracks) in place of 30.24 um, its die 6,684.48 x 1,874.46 um, and
`make signoff` runs the floorplan check of both placed levels, which now
fails a channel or margin over 30 um. The partition's placer takes a step
bound of 1.02, since the stock bound stopped the new netlist's placement
(*Layout of the slot and settings mends*, among the run records).

The partition was laid out again from synthesis (P20), and routed again
from P20's filled route once the repair rounds buffered memory-driven nets
(P21); the top was then laid out on P21's views (T20), and both took the
kit's late update as an ECO (P21-E and T20-E). One `make signoff` at
commit f2410ca, whose design and flow files are those of this commit,
signed off all four levels and ran every own check on them. Once the
pending list's top idle row was restated with this layout's figures, the
same make at commit 794b914 signed off the four levels again, with the
same verdicts and figures, and ran every own check again, each passing
(*Layout of the slot and settings mends*, sections "Layout run" and
"Second layout run", among the run records). `runs/signoff.csv` holds
their figures.

| Figure | Target | P21 (partition, frozen) | P21-E (partition, ECO) | T20 (top, frozen) | T20-E (top, ECO) |
|---|---|---|---|---|---|
| Sign-off (`make signoff`, not `--release`) | SIGNOFF PASS | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks |
| Setup / hold WNS (hold slow / fast) | 0, and 0.25 ns of setup kept by the frozen partition | +0.456 / +0.054 / +0.040 ns | +0.281 / +0.269 / +0.072 ns | +0.191 / +0.107 / +0.031 ns | +0.152 / +0.061 / +0.030 ns |
| Power at full load, sign-off | ECO at most 89.2 mW (partition), 403.4 mW (top) | 83.480 mW | 85.173 mW | 381.46 mW | 389.79 mW |
| Idle against full-load standard-cell power | at most 15%; top ECO 10% in release 1.1's aim | 5.2% (2.773 of 53.489 mW) | 5.3% (2.917 of 55.161 mW) | 10.9% (5.161 of 47.514 mW) | 11.2% (5.491 of 49.070 mW): 10% missed, pending |
| Static IR drop (VDD) | 1.0% (partition), 2.0% (top) | 0.061% | 0.066% | 0.673% | 0.693% |
| Channels and margins of the top | at most 30 um | - | - | 29.76 um across, 29.82 um north, on the placed top T20 (floorplan check passes) | the same outline |
| Outline, pins, memories and feeds equal to the reference (`scripts/check_footprint.sh`) | partition: release 1.0's; top: the placed top of T19, 2.40 um narrower than 1.0's | equal | equal | equal | equal |
| Own checks | pass | pass | pass | pass | pass |
| Directed benches (`tests/directed.sh`) | pass | pass | the same RTL | pass | the same RTL |
| Hand-off views, each read back (`make handoff`) | every view | written and read back, timing equal to sign-off | written and read back, timing equal to sign-off | written and read back, timing equal to sign-off | written and read back, timing equal to sign-off |

The own checks that passed on all four levels: the floorplan check of
both placed levels, scan shift (all 20 chains at slow and fast), flat
timing, clock report, utilization (52.790% and 52.835%; top cell fill
49.544% and 49.562%), hold buffers (2.18%, 2.29%, 0.39% and 0.40% of cell
area), idle power, TopMetal2 spacing, banned cells and footprint, and the
four-state reset simulation on the RTL. No release run (`make release`,
with `--release`) has been made of this RTL; release 1.1 (below) is the
last release, with release 1.1's RTL.

### Release 1.1

Release 1.1 is made and tagged `v1.1`; release 1.0 is tagged `v1.0`.
Release 1.1 recovers power at release 1.0's outlines, pins, memories and
supply feeds, so that its views drop in for 1.0's. What it changes, with
the trials that judged each change, is in *Power recovery for release 1.1*
and *Repair rounds that keep unchanged paths* among the run records in
`runs/`:

- the partition's clock tree takes buffers of drive 8 at most, in place of
  the tree builder's 1,131 drive-16 buffers;
- the slot manager's registers that were clocked in every cycle now sit
  behind clock gates;
- the partition estimates its wires with layer values fitted to the kit's
  extraction, and keeps its signal wires off the memories on Metal5
  (*Wire estimate against extraction*);
- the repair rounds keep the wires of nets whose pins did not change (a
  stage that the router left with markers is routed again whole), give
  clock buffers whose pins slew over 0.2 ns at the slow corner a larger
  drive, split a clock net over eight pins by clones of its driver, move
  half the loads of a net that its antenna diodes take over the fanout
  limit behind a buffer of their own, and at the partition hold the
  registers that capture input ports to 0.2 ns of hold uncertainty, since
  the flow and sign-off choose the port budgets' reference register apart.

Release 1.1 was made by one `make release` in a fresh clone of commit
4094576 with an empty `build/` (runs P18, T17, P18-E and T17-E). It built
both levels, took the kit's late update as an ECO on both, and passed:
every level, frozen and ECO, says SIGNOFF PASS under `signoff run
--release`, every one of the project's own checks passes on all four
levels, and `make handoff` wrote and read back every view. The machine
stopped the make once, in its scan shift; the same `make release` in the
same clone then found every database and sign-off report up to date, ran
the own checks and the scan shift again from their start, and wrote the
hand-off. Each database is byte for byte that of the record run of 1.1
(one `make signoff` at commit 74bc81e: P17, T16, P17-E and T16-E), whose
figures `runs/signoff.csv` holds. The commits from 4094576 to the tag
change only run records, this README and the scan shift's own check (see
"Left open" below). The record is *Release runs*, section "Release run of
1.1".

| Figure | Target of 1.1 | Release 1.0 (ECO: P12-E, T10-E) | Release 1.1, frozen (P18, T17) | Release 1.1, ECO (P18-E, T17-E) |
|---|---|---|---|---|
| Partition sign-off, `--release` | SIGNOFF PASS | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks |
| Partition power, sign-off | ECO at most 89.2 mW | 93.878 mW | 82.967 mW | 84.659 mW (9.8% below 1.0) |
| Partition idle against full load | at most 15%, at most 3.043 mW | 4.8% (3.043 of 63.909 mW) | 4.6% (2.412 of 52.963 mW) | 4.7% (2.588 of 54.638 mW) |
| Partition setup / hold WNS at sign-off (hold slow / fast) | 0, and 0.25 ns of setup kept by the frozen level | +0.074 / +0.086 / +0.028 ns | +0.419 / +0.082 / +0.031 ns | +0.415 / +0.088 / +0.033 ns |
| Top sign-off, `--release` | SIGNOFF PASS | SIGNOFF PASS, 32 checks | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 32 checks |
| Top power, sign-off, partitions included | ECO at most 403.4 mW | 424.6 mW | 378.98 mW | 387.29 mW (8.8% below 1.0) |
| Top idle against full load | ECO at most 10% | 13.5% (6.610 of 49.105 mW) | 11.7% (5.518 of 47.083 mW) | 12.1% (5.893 of 48.634 mW): missed, pending |
| Top setup / hold WNS at sign-off (hold slow / fast) | 0 | +0.247 / +0.112 / +0.025 ns | +0.157 / +0.135 / +0.032 ns | +0.164 / +0.142 / +0.031 ns |
| Top output hold at fast, link clock port skew at slow | 0, at most 0.5 ns | - | +0.099 ns, 0.233 ns | +0.090 ns, 0.242 ns |
| Outline, pins, memories and feeds equal to 1.0's | equal | - | equal (`scripts/check_footprint.sh`) | equal |
| Own checks | pass | pass on all four levels | pass | pass |
| Hand-off views, each read back (`make handoff`) | every view | written and read back | written and read back, timing equal to sign-off | written and read back, timing equal to sign-off |

The own checks of the release run: scan shift (all 20 chains at slow and
fast), flat timing, clock report, utilization (51.95% and 52.01%; top cell
fill 49.23% and 49.25%), hold buffers (1.24%, 1.40%, 0.43% and 0.44% of
cell area), idle power, TopMetal2 spacing, banned cells and footprint
pass on all four levels, and the four-state reset simulation on the RTL.
The other targets in release 1.0's table below are judged by the same
sign-off checks under `--release` and the same own checks, which pass on
all four levels of release 1.1.

Left open in release 1.1:

- the top's idle ratio: 12.1% at sign-off power on T17-E against the
  target of 10% (13.5% in release 1.0), the one target of 1.1 that is
  missed. Three fixes were tried at the tree stage (slot manager gates,
  adopted; gates in the framers and a top tree of drive 4, both rejected).
  What is left is mostly the level's own clock network, which runs
  whatever the load (3.93 of 5.89 mW on T17-E), and the pixel bus's input
  and hold buffers, which switch with the bus; the record names the
  changes of clocking or interface that could reach 10%, none of them
  tried (*Power recovery for release 1.1*, section "Release 1.1 record
  run"). The item stays in the pending list.
- the repair rounds' stop rule did not pass at the top's last round (five
  clock buffer pins over 0.2 ns at slow, on drive-16 buffers, in T17 and
  T17-E) nor at P18-E's (one); sign-off's clock slew check passes on all
  four levels.
- a net that a round's own fanout repair leaves at eight loads can still
  take an antenna diode in the round's route and miss the fanout limit
  after a last round (not seen in the release run).
- the port budgets' reference register, which the flow chooses with both
  corners loaded and sign-off with one, has an allowance only at the
  partition's input ports.
- the top's detailed route took 63 minutes in T16, in repeated antenna
  repair passes.
- the scan shift of 4094576 simulates the whole netlists, 6,247 s and
  6,282 s in the release run. From the next commit on it simulates only the
  logic that can reach a shift, with the same verdicts and scan output
  times on the record run's databases in a quarter of the time, so a
  `make release` from an empty `build/` at the tag is expected to take
  about 5 h 20 min on 15 cores (*Release runs*, sections "Release run of
  1.1" and "Scan shift on the logic that can reach a shift").
- at the tag, a level's sign-off runs again only when its GDS, its
  configuration or the pending list is newer than its report, not when
  `SIGNOFF_ARGS` change: `make release` in a build where `make signoff`
  has finished would keep the reports without `--release`, so a release
  run of 1.1 starts from an empty `build/`, as the release runs on record
  did. After the tag, each sign-off writes its arguments beside its report
  (`signoff.args`) and runs again when they differ.
- clock gates inferred in the partition's units (a further 5.5 mW at the
  tree stage, but the channel B mouth overflowed in global routing), and
  the breakdown from sign-off's power of the top after the late update of
  release 1.0 (T10r-E).

Left open after release 1.1:

- the top's idle ratio: 10.9% on T20 and 11.2% on T20-E, against the 10%
  that release 1.1 aimed at; the specification's 15% holds. The item stays
  in the pending list.
- the repair rounds' stop rule did not pass at the top's last round in T20
  (five clock pins over the rounds' bound of 0.2 ns at slow) nor in T20-E
  (seven); sign-off's clock slew check passes on both.
- the placer's divergence test can stop a later partition netlist at any
  step bound, since the channel regions start below its overflow threshold.
- the function checks' testbench holds no test of the two mended faults,
  since that testbench is kept unchanged; the directed benches cover them.
- P21-E's worst hold at slow (+0.269 ns) is far above P21's (+0.054 ns);
  the cause was not looked into, and both pass.

To rebuild release 1.1: `git checkout v1.1`, then `make release` in a
clone with an empty `build/` (the Makefile sets its own parallelism). A
second release run at 4050f95, whose files differ from the tag's only in
run records and the README, ran so without a stop in 4 h 43 min on 15
cores and rebuilt every database byte for byte (runs P19, T18, P19-E and
T18-E; *Release runs*, section "Second release run of 1.1, at the tag's
content").

To rebuild release 1.0: `git checkout v1.0`, then `make -j6 release` in a
clone with an empty `build/` (about 5 h 20 min on 15 cores; that tag's
Makefile takes its parallelism from the caller's `-j`).

Release 1.0 is made, from commit 349e67d. One `make release` in a fresh
clone at that commit, with an empty build folder, built both levels, took
the kit's late update as an ECO on both, and passed: every level, frozen and
ECO, says SIGNOFF PASS under `signoff run --release`, every one of the
project's own checks passes on all four levels, and `make handoff` wrote
and read back every view. The runs are P12 (partition), T10 (top on P12's
views), P12-E and T10-E (their ECOs); their record is *Release runs*,
section "Release 1.0", among the run records in `runs/`. Each database
is byte for byte that of the first release run (P11, T9, P11-E, T9-E),
which is in the same record.

Left open, none of them a target of the release: the top's setup drop in
its first repair round (-0.274 ns at the slot manager's gate enables, closed
in the second) came from the round routing every net again, and the rounds
now keep the wires of unchanged nets, which no whole run has used yet (see
*Repair rounds that keep unchanged paths*); the repair rounds' own check
still reads one cloned clock gate of the configuration decoder without
parasitics (about 36 SPEF lines unmatched), which the clock report,
escaping names first, reads whole; the resizer's buffer moves fail in the
repair rounds on wires read from SPEF; the banned-cell check cannot fail on
the frozen levels, which hold no banned cell; and the scan shift and the
hand-off's power table judge only databases inside the project. The same
record lists them.

| Target | Limit | Frozen: P12 and T10 | ECO: P12-E and T10-E |
|---|---|---|---|
| Accepted frame rate, sustained workload | at least 465 kHz | 465.14 kHz | 465.14 kHz |
| Accepted frames lost | 0 | 0 | 0 |
| Output bits of the workload | 55% to 60% | 57.91% | 57.91% |
| Slot release after a veto | at most 5 cycles | 2 cycles | 2 cycles |
| Line and branch coverage | 90% | 99.7% / 98.7% | 99.7% / 98.7% |
| Partition sign-off, `--release` | SIGNOFF PASS | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks (frozen outline and pins included) |
| Partition die | 2.62 to 2.72 mm2 | 1,633.92 x 1,632.96 um, 2.668 mm2 | the same |
| Partition utilization | 53% | 52.9% | 52.9% |
| Partition setup WNS, slow | 0, and 0.25 ns kept for the late update | +0.273 ns | +0.074 ns |
| Partition hold WNS, slow / fast | 0 | +0.066 / +0.025 ns | +0.086 / +0.028 ns |
| Partition static IR drop | 1.0% of the supply | 0.071% | 0.074% |
| Partition hold buffers | under 10% of cell area | 1.37% | 1.37% |
| Partition memory clock lead | within the bounds that the design specification derives | passes at both corners | passes at both corners |
| Idle against full-load standard-cell power, partition | at most 15% | 4.7% (2.932 of 62.194 mW) | 4.8% (3.043 of 63.909 mW) |
| Top sign-off, `--release` | SIGNOFF PASS | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 32 checks (frozen outline and pins included) |
| Top die | at most 12.9 mm2 | 6,686.88 x 1,874.46 um, 12.53 mm2 (3.57:1) | the same |
| Top setup WNS, slow, sign-off | 0 | +0.336 ns | +0.247 ns |
| Top hold WNS, slow / fast, sign-off | 0 | +0.099 / +0.024 ns | +0.112 / +0.025 ns |
| Top static IR drop, fed at the west and east edges | 2.0% of the supply | 0.831% | 0.855% |
| Top DRC / LVS | clean | DRC 0, LVS passes | DRC 0, LVS passes |
| Top hold buffers | under 10% of cell area | 0.29% | 0.30% |
| Flat timing, func and shift at slow and fast | 0 | setup +0.273 ns, hold +0.099 / +0.016 ns | setup +0.074 ns, hold +0.100 / +0.024 ns |
| Clock report (insertion, partition pin slew, memory lead) | the plan's bounds | passes at both levels | passes at both levels |
| Idle against full-load standard-cell power, top | at most 15% | 13.5% (6.425 of 47.754 mW) | 13.5% (6.610 of 49.105 mW) |
| Top TopMetal2 wide-line spacing (TM2.bR) | 5 um | passes | passes |
| Scan shift, routed delays at slow and fast | every chain | all 20 chains pass | all 20 chains pass |
| Banned cells at each level | none | none | none |
| Four-state reset simulation (RTL) | no unknown control output after reset | passes, 6,016 checks | the same RTL |
| Hand-off views, each read back (`make handoff`) | every view | written and read back, timing equal to sign-off | written and read back, timing equal to sign-off |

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
| `make ci` | The test command: testbench, coverage and mutants through `signoff`, the partition at 2, 3 and 4 pixels per cycle, the directed benches of a tag wrap and of a pending commit (`tests/directed.sh`), the partition through global placement with the floorplan check, the early sign-off checks of both levels, the four-state reset simulation, and the bad inputs of the own checks. `.ci/run` calls it. |
| `make signoff` | Both levels from a clean checkout to GDS, with the top built on views of the routed partition, then `signoff run` on each level and the project's own checks. It runs six jobs side by side (`SIGNOFF_JOBS`) with pinned thread counts, whatever `-j` is given, and took about 5 h 10 min on 15 cores in release 1.0's run. In 1.1's record run it took 6 h 53 min with the partition's stages up to the clock tree already built (about 7 h 5 min expected from an empty `build/`), of which the scan shift's timed simulations after the last sign-off took about 2 h 30 min; with the scan shift on the logic that can reach a shift they took 33 minutes on that run's frozen levels. |
| `make release` | The release run: `make signoff` with `signoff run --release` at every level, frozen and ECO, then `make handoff`. Sign-off then holds each level's figures to the record in `runs/signoff.csv`, so a `make signoff` of the same commit writes the record first, and the record is committed. Release 1.0's run took 5 h 17 min. Release 1.1's took 6 h 21 min without its stop, with the whole-netlist scan shift of its commit (6,247 s and 6,282 s, side by side); with the shorter scan shift of the tag it is expected to take about 5 h 20 min. |
| `make quad-final`, `make top-final` | Each level to its final database and GDS |
| `make own-checks` | The project's own checks on the final databases |
| `make own-checks-eco` | The same checks on the ECO databases, with the parasitics of their sign-off on the updated kit |
| `make bench`, `make mutants` | The function checks of `signoff` on the RTL |
| `make model` | The Murphi models of the slot protocol (outside CI) |
| `make pictures` | The layout pictures in `runs/` |
| `make area-growth` | Cells and area of each level by class (registers, clock tree, hold, repair, ties, logic) at every stage of the flow, read from the stage databases |
| `make handoff-frozen`, `make handoff` | The hand-off views of both levels (netlist, GDS, LEF, Liberty and SPEF at each corner, SDC of each mode, power table), frozen and, with `make handoff`, after the ECO, each read back |

Build outputs go to `build/`, which is not part of the repository.

## The project's own checks

`signoff` is the sign-off. These scripts measure only what it does not, and
each has been seen to fail on a bad input:

| Check | Script | Bad input |
|---|---|---|
| Four-state reset simulation (Icarus) | `scripts/check_reset_x.sh` | a lane reset removed (`--self-test`) |
| Scan shift through every chain, with the routed delays at slow and fast | `tests/scan_shift.sh` | a skipped register, a removed reset bypass, a 2 ns wire into one register's clock pin and one register's scan enable tied low (`--self-test`, run outside CI on a final database) |
| Flat timing across the hierarchy | `scripts/flat_timing.sh` | a missing or cut partition SPEF (`tests/flat_timing.sh`) |
| Utilization and aspect of each level | `scripts/check_utilization.tcl` | memories removed (`tests/check_cases.sh`) |
| Hold-buffer share of cell area | `scripts/check_hold_buffers.tcl` | added hold buffers (`tests/check_cases.sh`) |
| Idle against full-load power | `scripts/check_idle_power.sh` | the full window read as idle (`--self-test`) |
| TopMetal2 wide-line spacing | `scripts/tm2_spacing.py` | two lines 4 um apart (`tests/tm2_spacing.sh`) |
| Clock insertion, skew, memory lead | `scripts/clock_report.sh` | a database without a tree, a clock net without parasitics, a late memory clock, a late read enable and a slow partition clock edge (`tests/clock_report.sh`, run outside CI on final databases) |
| No banned cell after the late kit update | `scripts/check_banned_cells.tcl` | a database with one cell swapped to a banned one |
| Floorplan targets of each placed level: utilization, keep-outs, pin sides, memory column, partition row with channels and margins of at most 30 um, routing and supply pin layers, scan chains | `scripts/check_floorplan.tcl` (CI on the partition, `make signoff` on both levels) | channels and margins of 30.24 um (`make floorplan-test`, run outside CI on a placed top) |
| Footprint equal to its reference: outline, pins with their shapes and edge order, supply feed points, macros (the partition's is release 1.0's; the top's, written from a placed top with 29.76 um channels, is 2.40 um narrower than 1.0's) | `scripts/check_footprint.sh` | one signal pin moved by 2 um (`make footprint-test`, run outside CI on a final database) |
| Router markers in the repair rounds' stop rule | `flow/common/route_markers.tcl` | a report whose markers name no net, a stage without a report, and a count read as zero (`tests/route_markers.sh`) |

## Documents

- `doc/plan.rst`: the design specification, with floorplans, clocking and budgets
- `doc/interface.rst`: ports, formats, protocol and reset behaviour
- `doc/design_review.rst`: the review table
- `doc/integration.rst`: integration notes
- `model/README.rst`: the slot protocol models
