# Abutilon-ROI

Abutilon-ROI is the region-of-interest readout manager of a 64x64-pixel X-ray
imager, built on IHP SG13G2 for a 120 MHz core clock. Four hardened quadrant
partitions (`roi_quad`, five SRAM macros each) buffer up to eight frames of
their quadrant. The top (`roi_top`) tags every frame, takes the trigger's
accept or veto for each tag, and sends every accepted frame, calibrated,
cut to its windows and packed, on one 32-bit lane per quadrant at 150 MHz.

![Placed partition](runs/roi_quad_placed.png)

The partition as placed (run P4 in the run table): the five memories stand
against the west edge with their pins facing the two channels, and the logic
column runs east of them.

## Status

The design is not signed off. The RTL, the testbench, the constraints and
the flow through placement exist for both levels, and the partition's flow
goes on through its clock tree and global route, which converges. Hold at
the fast corner, clock skew, scan, detailed routing and sign-off of the
layout are open.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Accepted frame rate, sustained workload | at least 465 kHz | 465.13 kHz | B3 |
| Accepted frames lost | 0 | 0 | B3 |
| Output bits of the workload | 55% to 60% | 57.91% | B3 |
| Slot release after a veto | at most 5 cycles | 2 cycles | B3 |
| Testbench runs on the RTL | all pass | 12 of 12 | B3 |
| Mutants caught, all / control | 85% / 70% | 28 of 30 / 19 of 20 | M2 |
| Line and branch coverage | 90% | passes | M2 |
| Partition setup WNS, slow, placed, ideal clocks | -0.42 ns or better (this stage) | +1.061 ns without channel regions; -1.102 ns with them, before timing repair | P4, P7 |
| Partition setup WNS, slow, after the tree and repair | -0.42 ns or better | -0.102 ns (one gating check) | P7 |
| Top setup WNS, slow, placed, ideal clocks | -0.42 ns or better (this stage) | +0.621 ns | T3 |
| Partition hold WNS at the memory inputs, slow / fast | 0 | -0.798 / -0.333 ns, before the early macro clock | P4 |
| Partition utilization after placement | 53% | 49.8%, before scan and clock tree | P4 |
| Partition outline | near square | 1,569.6 x 1,568.7 um | P4 |
| Top outline | about 3.5:1 | 6,429.6 x 1,810.2 um (3.55:1) | T3 |
| Partition cells placed | 34,000 locked, 1.5 times at synthesis | 39,194 (3,385 buffers) | P4 |
| Top cells placed | 24,000 locked, 1.5 times at synthesis | 39,743 (4,672 buffers) | T3 |
| Partition memory clock lead, slow / fast | about 1.2 / 0.55 ns | 0.99 to 1.10 / 0.47 to 0.50 ns | P7 |
| Partition hold WNS after the tree, slow / fast | 0 | +0.049 / -0.062 ns | P7 |
| Partition hold buffers after global route | under 10% of cell area | 1.38% | P7 |
| Partition global route overflow | 0 | 0 | P7 |
| Partition setup / hold WNS after global route, slow | -0.42 ns or better / 0 | -0.214 / -0.037 ns | P7 |
| Scan, top clock tree, routing, DRC, LVS, IR drop, power, ECO | the requirements' targets | not run yet | |

The run table and the record of each run are in `runs/`.

## Using the repository

You need the installed tools of this machine: `signoff` (the project's
sign-off command), OpenROAD-flow-scripts in `$FLOW_HOME` with the IHP SG13G2
platform, OpenROAD, Yosys with `read_slang`, Verilator, and `rumur` (Debian
package) for the protocol models.

| Command | What it does |
|---|---|
| `make ci` | The test command: testbench through `signoff`, the partition through global placement with the floorplan check, and the early sign-off checks of both levels. `.ci/run` calls it. |
| `make bench` | `signoff run --only lock,design,bench` on the top |
| `make mutants` | Mutants and coverage of the testbench |
| `make model` | The Murphi models of the slot protocol (outside CI) |
| `make quad-place`, `make top-place` | Each level through placement |
| `make quad-cts`, `make quad-grt` | The partition through its clock tree and global route |
| `make quad-check`, `make top-check` | The floorplan check of each placed level |
| `make pictures` | The layout pictures in `runs/` |

Build outputs go to `build/`, which is not part of the repository.

## Documents

- `doc/plan.rst`: the design specification, with floorplans, clocking and budgets
- `doc/interface.rst`: ports, formats, protocol and reset behaviour
- `doc/design_review.rst`: the review table
- `doc/integration.rst`: integration notes
- `model/README.rst`: the slot protocol models
