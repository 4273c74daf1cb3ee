# Abutilon-ROI

Abutilon-ROI is the region-of-interest readout manager of a 64x64-pixel X-ray
imager, built on IHP SG13G2 for a 120 MHz core clock. Four hardened quadrant
partitions (`roi_quad`, five SRAM macros each) buffer up to eight frames of
their quadrant. The top (`roi_top`) tags every frame, takes the trigger's
accept or veto for each tag, and sends every accepted frame, calibrated,
cut to its windows and packed, on one 32-bit lane per quadrant at 150 MHz.

![Placed partition](runs/roi_quad_placed.png)

The partition as placed (run P2 in the run table): the five memories stand
against the west edge with their pins facing the two channels, and the logic
column runs east of them.

## Status

The design is not signed off. The RTL, the testbench, the constraints and
the flow through placement exist for both levels. Routing, scan, clock
trees and sign-off of the layout are open.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Accepted frame rate, sustained workload | at least 465 kHz | 465.13 kHz | bench B3 |
| Accepted frames lost | 0 | 0 | bench B3 |
| Output bits of the workload | 55% to 60% | 57.91% | bench B3 |
| Slot release after a veto | at most 5 cycles | 2 cycles | bench B3 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 28 of 30 / 17 of 20 | mutants M2 |
| Line and branch coverage | 90% | passed | mutants M1 |
| Partition setup slack, slow corner, placed | -0.42 ns or better | see run table | flow P2 |
| Top setup slack, slow corner, placed | -0.42 ns or better | see run table | flow T1 |
| Partition utilization | 53% | 49.8% | flow P2 |
| Partition cells at synthesis | 17,000 planned, 34,000 locked | 30,581 | flow P2 |
| Top cells at synthesis | 12,000 planned, 24,000 locked | 26,824 | flow T1 |
| Everything else in the requirements | | not yet run | |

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
| `make quad-check`, `make top-check` | The floorplan check of each placed level |
| `make pictures` | The layout pictures in `runs/` |

Build outputs go to `build/`, which is not part of the repository.

## Documents

- `doc/plan.rst`: the design specification, with floorplans, clocking and budgets
- `doc/interface.rst`: ports, formats, protocol and reset behaviour
- `doc/design_review.rst`: the review table
- `doc/integration.rst`: integration notes
- `model/README.rst`: the slot protocol models
