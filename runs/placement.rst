Placement of both levels
========================

The flow (``make quad-report``, ``make top-report``) synthesizes each level
with hierarchy kept, sizes the partition outline from the synthesized area,
places the memories and pins by query, builds the grids and places the
cells. Timing is read at the slow corner with ideal clocks, 5% derates and
the SDC's uncertainty.

Partition
---------

Run P2 (RTL of commit f8ec4cd) synthesized 30,581 cells (451,575 um2) and
gave a core of 1,554.7 um square at 49.8% utilization after placement. Its
worst path ran from the reorder buffer into the subtraction::

    u_feeder/beat_sample[30] -> u_calibrate.g_lane[1].u_lane/difference[15]
    about 31 cells, 7.70 ns, slack +0.154 ns

The carry chain started behind the gain-code decode and a 3:1 pedestal and
offset multiplexer, and its cells were split between channel B and the
south band, so two gates drove 0.07 and 0.11 pF across bank 3 and the
pedestal macro. Commit 4b176b3 registers the selected subtrahend in a stage
of its own (run P3). The SRAM captures are then the worst paths, which the
early macro clock of the clock-tree stage relieves.

Hold at the memory data inputs reads -0.80 ns at slow and -0.33 ns at fast
in both runs, because the macro clock lead of the plan comes only with the
clock tree.

Global routing of P2 and P3 did not converge: 3,409 and 2,922 overflows, of
which 2,715 lie over the memories, where no vertical layer is free. About
100 nets (``samples``, ``beat_pedestal``, feeder and lane nets) cross the
memories, because the placer put decode logic in both channels and in the
south band west of the logic column. The plan keeps only the write and
capture registers of each memory pair in its channel. The fix, blocking the
channels except for a strip along each memory's pin edge, is for the
routing stage and is not in these runs.

Top
---

Run T1 (commit 36e266f) synthesized 26,824 cells and placed 35,927 in a die
of 6,408 x 1,806 um. Its worst paths ran from each framer's CRC into the
FIFO entries and from the FIFO storage into ``lane_data``::

    slow setup WNS -5.695 ns, TNS -1,818 ns (-3.705 and -1,050 ns with SLEW_MARGIN 60)

Single-drive gates drove 0.26 and 0.16 pF with 2.4 ns slews across the strip.
Commit 814d81b splits the CRC into two register stages, registers tags,
counters and each FIFO word beside the framer, and reads the next FIFO entry
into a holding register on the link side (run T2).

.. list-table::
   :header-rows: 1

   * - Run
     - Slow setup WNS / TNS (ns)
     - Slow hold WNS (ns)
     - Fast setup / hold WNS (ns)
     - Cells placed
   * - P2
     - +0.154 / 0
     - -0.799 (memory inputs, no tree)
     - +2.683 / -0.333
     - 38,770
   * - P3
     - +1.109 / 0 (+1.696 register to register)
     - -0.801 (memory inputs, no tree)
     - +2.718 / -0.334
     - 39,070
   * - T1
     - -5.695 / -1,818
     - +0.156
     - +1.687 / +0.033
     - 35,927
   * - T2
     - +0.819 / 0
     - +0.134
     - +2.341 / +0.025
     - 39,640

Both levels are inside the bound of -0.42 ns at placement. Clock
trees, scan and routing will take part of that margin.

The floorplan check (``scripts/check_floorplan.tcl``) was seen to fail on a
copy of the placed partition with bank 1 turned to R0::

    FAIL memory 2 from north: ... R0, expected ... MX
    FAIL keep-outs: 1336 cells
