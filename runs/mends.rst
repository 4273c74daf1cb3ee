Layout of the slot and settings mends
=====================================

Two faults of release 1.1's RTL were mended after the release: the slot
manager left a slot that a tag wrap released in UNDECIDED when a lower slot
was FREE, and a register write after a pending commit held the partition's
next slot start until another commit. The settings mend adds a committed
copy of the staged registers to each partition (164 registers). The top's
outline now takes its channels and margins in whole tracks rounded down,
29.76 um in place of 30.24 um, and its floorplan check runs in
``make signoff``. Both levels are laid out again from synthesis.

Global placement after the settings copy (PG1 to PG4)
-----------------------------------------------------

The first run of the partition stopped in global placement:

.. code-block:: text

   [WARNING GPL-0323] Divergence detected between consecutive iterations
   Divergence occured in 1 regions.
   [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and
   increasing relative to minimum,and the HPWL has significantly worsened.
   Consider re-running with a smaller max_phi_cof value.

The placer declares a region diverged when its overflow is under 0.2, has
risen 0.02 above its lowest value, and the design's wire length is 1.2
times what it was at that lowest value. The partition places four regions
beside the core: the three channels at the memory pins, filled to 87% of
their free area, and the north band of the pixel port registers. Their
overflow falls under 0.2 within the first iterations, while the wire
length of the whole core still grows threefold as the logic column spreads,
so a small rise of one region's overflow meets all three conditions. The
netlist of release 1.1 passed at the stock step bound only because its
channel B overflow kept falling. The overflow of the core and of each region
was read from the placer's log every ten iterations.

.. list-table::
   :header-rows: 1

   * - Trial
     - Step bound (``MAX_PLACE_STEP_COEF``)
     - Outcome
     - Wire length (m)
     - Setup WNS at placement, slow (ns)
   * - PG1
     - 1.05 (stock)
     - GPL-0307 at iteration 220, north band 0.121 to 0.162
     -
     -
   * - PG2
     - 1.03
     - GPL-0307 at iteration 320, channel B 0.158 to 0.177
     -
     -
   * - PG3
     - 1.04
     - converged at iteration 1,182 with 96% routability inflation
     - 2.24
     - -0.887
   * - PG4
     - 1.02
     - converged at iteration 4,695 with 16% routability inflation
     - 2.01
     - +0.208
   * - release 1.1 netlist
     - 1.05 (stock)
     - converged at iteration 671
     - 2.01
     - +0.671

PG4's bound was taken (commit 3fa9ce2). Its wire length equals that of the
previous netlist at the stock bound. Of the 0.46 ns of setup lost at
placement against the previous netlist, the worst paths run from the
reset stage register to the row mask registers that the committed copy
loads; the tree and the repair stages act on them after placement. The placement
repeats exactly at 4, 8 and 14 threads, since PG1 and PG2 stopped at the
same iteration with the same wire length at 8 and 14 threads, and PG4
ended at 4 and 14 threads at the same iteration with the same wire length.

Left open: the divergence test of the placer can stop a later netlist at
any bound, since the regions' overflow sits under 0.2 from the start. A
placement of the channel cells ahead of the core, which would take them
out of the test, was not tried.

Floorplan check of the top (T19)
--------------------------------

The check now holds each channel and margin of the top to at most 30 um and
to within one track of it, and leaves TopMetal2 widths to the TM2.bR
measurement. On the placed top of T19 every item passes: partitions at x =
29.76 + 1,663.68 q um, channels and both side margins 29.76 um, the north
margin 29.82 um, 734 signal pins on their edges, 512 pixel pins over their
partition pins, and chains 16 to 19 of 2,038, 2,039, 2,039 and 629
registers. ``tests/floorplan.sh`` widens a copy of that top by five tracks
and moves the partitions back to release 1.1's places:

.. code-block:: text

   FAIL  partition 0: u_quad0 R0, 30.24 um from its west neighbour, 29.82 um
         from the north edge, 29.52 to 30.00 um expected
   ...
   FAIL  east margin: 30.24 um from the east edge, 29.52 to 30.00 um expected
   floorplan test: PASS: the three channels and both margins failed as they must

Release 1.1's check passed the same copy on every partition and margin, and
failed both databases on its own grid (``FAIL  TopMetal2 widths: 92
TopMetal2 supply lines wider than 5 um``), which no run had shown, since
``make signoff`` did not run it.

Layout run (P20, T19, P20-E and T19-E)
--------------------------------------

One ``make signoff`` from synthesis ran in a clone whose design,
constraint, flow and sign-off files equal those of commit 1b004b2, but for
the pending list. When this record was written, P20 was signed off, its ECO
P20-E was in its repair rounds and T19 in detailed routing.

P20 said SIGNOFF FAIL on one item of ``electrical``, with 27 checks passing:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
        u_ped_mem/u_macro/A_DOUT[33] 69.72 fF (at most 64)
   fail capacitance/func/typ_1p20V_25C: 1 pins over; worst
        u_ped_mem/u_macro/A_DOUT[33] 64.08 fF (at most 64)

The four capture registers of that bit stand about 180 um east of the
memory's pin. Every repair round saw the miss and left it:

.. code-block:: text

   Limits: u_ped_mem/u_macro/A_DOUT[33] at 0.07 against 0.06 has no cell driver to buffer
   Repair rounds: 5_7_eco FAIL setup 0.486 ns (target 0.250), hold 0.030 ns,
   slew 0, capacitance 1, fanout 0, clock slew 0, route markers 0

The rounds' limit repair buffered only nets driven by a cell or an input
port. It now also buffers a net driven by a memory, with the buffer at the
memory's pin (commit b04057d). Release 1.1's partition met the limit
by its placement alone. Trial PE1 ran one more round with that repair on a
copy of P20's last round:

.. code-block:: text

   Limits: u_ped_mem/u_macro/A_DOUT[33] at 0.07 against 0.06,
           u_ped_mem/limit_buffer19120 (sg13g2_buf_4) after u_ped_mem/u_macro
   Limits: u_ped_mem/u_macro/A_DOUT[38] at 0.06 against 0.06,
           u_ped_mem/limit_buffer19121 (sg13g2_buf_4) after u_ped_mem/u_macro
   Repair check of 5_8_eco: PASS setup 0.486 ns (target 0.250), hold 0.030 ns,
   slew 0, capacitance 0, fanout 0, clock slew 0, route markers 0

PE1 was not filled, signed off or used by the top; P20 and the top built
on it keep the miss until the partition is routed again with this
repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - P20
     - Release 1.1 (P18)
   * - Setup WNS, slow
     - +0.457 ns
     - +0.419 ns
   * - Hold WNS, slow / fast
     - +0.055 / +0.034 ns
     - +0.082 / +0.031 ns
   * - Power, full load (typical)
     - 83.479 mW
     - 82.967 mW
   * - Static IR drop (VDD)
     - 0.061%
     - 0.071%
   * - Cell area
     - 700,160 um2
     - 678,016 um2
   * - Synthesized cells
     - 34,449
     - 33,960

While the top was in detailed routing, ``make top-check`` was started in
the run's build to read its placed top. With the default abstract stage it
deleted the partition's views and began to write them from the placed
partition; it was stopped within a minute, and the views were written
again from P20's final database by the same script (the clock arrivals at
the registers, 2.620, 1.153 and 1.681 ns at slow, fast and typical, equal
the first writing), with their file times set back to their first writing.
The top's later stages read these views. ``make signoff`` itself runs the
floorplan check without that prerequisite.

T19's first repair round read setup -0.299 ns, hold -0.025 ns and 136
slew misses on its routed database, and its second setup +0.117 ns, hold
-0.005 ns and five clock pins over 0.2 ns. The machine ended the run in
T19's second round; T19, P20-E's sign-off and T19-E were not finished,
and the partition was routed again with the memory-driven limit repair
(below).

Second layout run (P21, T20, P21-E and T20-E)
---------------------------------------------

A second ``make signoff`` ran in a fresh clone of commit 51e5057. Of its
inputs, only ``flow/common/eco_limits.tcl`` differed from P20's, and only
the repair rounds read it, so the partition's stages up to its filled
route (``5_3_fillcell``) were taken from P20's build, byte for byte, with
their file times set after the checkout in their first order; make then
started at the partition's repair rounds. Each later stage ran from that
point on, on the pinned thread counts of ``make signoff``.

The rounds of P21 read, with the new repair buffering two memory outputs:

.. code-block:: text

   Limits: u_ped_mem/u_macro/A_DOUT[33] at 0.07 against 0.06,
           u_ped_mem/limit_buffer17998 (sg13g2_buf_4) after u_ped_mem/u_macro
   Limits: u_ped_mem/u_macro/A_DOUT[38] at 0.06 against 0.06,
           u_ped_mem/limit_buffer17999 (sg13g2_buf_4) after u_ped_mem/u_macro
   Repair rounds: 5_3_fillcell FAIL setup 0.350 ns (target 0.250), hold -0.153 ns,
   slew 0, capacitance 2, fanout 4, clock slew 9, route markers 0
   Repair rounds: 5_4_eco FAIL setup 0.471 ns (target 0.250), hold -0.091 ns,
   slew 0, capacitance 0, fanout 1, clock slew 1, route markers 0
   Repair rounds: 5_5_eco PASS setup 0.471 ns (target 0.250), hold 0.030 ns,
   slew 0, capacitance 0, fanout 0, clock slew 0, route markers 0

The stop rule passed after two rounds, where P20's four rounds ended on
the memory pin. P21's first sign-off passed every item but one:
``electrical`` failed its pending row, since nothing failed under it any
more. The row was removed (commit f2410ca), the clone was brought to that
commit, and ``make signoff`` started again in the same build: the
partition's sign-off ran again, and the other levels went on from their
last finished stage.

.. code-block:: text

   SIGNOFF PASS roi_quad: 28 passed; not applicable: lock, frozen, rebuilt,
   levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - P21
     - P20
     - Release 1.1 (P18)
   * - Sign-off
     - SIGNOFF PASS, 28 checks
     - SIGNOFF FAIL (electrical)
     - SIGNOFF PASS, 30 checks (``--release``)
   * - Setup WNS, slow
     - +0.456 ns
     - +0.457 ns
     - +0.419 ns
   * - Hold WNS, slow / fast
     - +0.054 / +0.040 ns
     - +0.055 / +0.034 ns
     - +0.082 / +0.031 ns
   * - Power, full load (typical)
     - 83.480 mW
     - 83.479 mW
     - 82.967 mW
   * - Static IR drop (VDD)
     - 0.061%
     - 0.061%
     - 0.071%
   * - Cell area
     - 700,153 um2
     - 700,160 um2
     - 678,016 um2

P21-E, the late kit update on P21, swapped no banned cell, and its first
repair round passed the stop rule (setup +0.281 ns, hold 0.000 ns at the
round's check). Its sign-off:

.. code-block:: text

   SIGNOFF PASS roi_quad-eco: 29 passed; not applicable: lock, rebuilt,
   levels, faults, record

with setup +0.281 ns, hold +0.269 / +0.072 ns at slow / fast, 85.173 mW
(at most 89.2 mW), static IR drop 0.066% and 701,340 um2 of cells.

T20, the top, was built from synthesis on the views written from P21's
final database. Its global route had no overflow, and detailed routing
took 66 minutes. Its rounds read:

.. code-block:: text

   Repair rounds: 5_3_fillcell FAIL setup -0.087 ns (target 0.000), hold -0.033 ns,
   slew 141, capacitance 1, fanout 2, clock slew 19, route markers 0
   Repair rounds: 5_4_eco FAIL setup 0.138 ns (target 0.000), hold -0.007 ns,
   slew 0, capacitance 1, fanout 1, clock slew 5, route markers 0
   Repair rounds: 5_5_eco FAIL setup 0.191 ns (target 0.000), hold 0.031 ns,
   slew 0, capacitance 0, fanout 0, clock slew 5, route markers 0
   Repair rounds: 5_6_eco FAIL setup 0.191 ns (target 0.000), hold 0.031 ns,
   slew 0, capacitance 0, fanout 0, clock slew 5, route markers 0

The rounds ended at their limit of three with five clock pins over the
rounds' own bound of 0.2 ns at slow, as release 1.1's top did; sign-off's
clock slew check passes (94.0 ps at typical, at most 150 ps). T20-E, the
late kit update on T20 and P21-E's views, swapped no banned cell; its
first check read setup -0.279 ns with the updated wire capacitance, and
its three rounds ended at setup +0.152 ns, hold +0.030 ns and seven clock
pins over 0.2 ns. Their sign-off:

.. code-block:: text

   SIGNOFF PASS roi_top: 29 passed; not applicable: lock, frozen, rebuilt,
   faults, record
   SIGNOFF PASS roi_top-eco: 30 passed; not applicable: lock, rebuilt,
   faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - T20
     - T20-E
     - Release 1.1 (T17 / T17-E)
   * - Sign-off
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 / 32 checks (``--release``)
   * - Setup WNS, slow
     - +0.191 ns
     - +0.152 ns
     - +0.157 / +0.164 ns
   * - Hold WNS, slow / fast
     - +0.107 / +0.031 ns
     - +0.061 / +0.030 ns
     - +0.135 / +0.032, +0.142 / +0.031 ns
   * - Output hold at the lane ports, fast
     - +0.107 ns
     - +0.092 ns
     - +0.099 / +0.090 ns
   * - Power, full load (typical), partitions included
     - 381.46 mW
     - 389.79 mW (at most 403.4 mW)
     - 378.98 / 387.29 mW
   * - Static IR drop (VDD)
     - 0.673%
     - 0.693%
     - 0.68% / 0.70%
   * - Cell area
     - 875,152 um2
     - 875,468 um2
     - 871,787 / 872,146 um2

The project's own checks ran in the same ``make signoff`` and passed on
all four levels: the floorplan check of both placed levels (channels and
margins of the top at most 30 um), scan shift of all 20 chains at slow
and fast, flat timing (``func`` setup +0.191 ns on T20 and +0.152 ns on
T20-E at slow, hold +0.031 and +0.030 ns at fast), the clock report,
utilization (52.790% on P21, 52.835% on P21-E; top cell fill 49.544% and
49.562%), hold buffers (2.18%, 2.29%, 0.39% and 0.40% of cell area),
idle power (partition 5.2% and 5.3%, top 10.9% on T20 and 11.2% on
T20-E, against 15%), TopMetal2 spacing, banned cells, the footprint
against its reference and the four-state reset simulation. The top's
idle ratio stays above the 10% that release 1.1 aimed at, and stays in
the pending list.

``make handoff`` then wrote the views of all four levels in the same
build and read each back: every level's check passed, and the setup and
hold slack of the views with each corner's resolved constraints equalled
sign-off's to within 1 ps in ``func`` and ``shift`` at every corner. The
layout pictures in this folder were drawn from P21 and T20 by ``make
pictures``.

The pending list's top idle row was then restated with T20 and T20-E's
figures (commit 0ee1312), and the clone was brought to commit 794b914, whose
design and flow files are those of f2410ca. ``make signoff`` in the same
build found every database up to date, signed off the four levels again
with the same verdicts, checks and figures (``runs/signoff.csv`` unchanged)
and ran every own check again, each passing, in about 2 h 30 min.

The ``lock`` check is not applicable in the clone, which has no lock
beside it; ``make ci`` runs it.
