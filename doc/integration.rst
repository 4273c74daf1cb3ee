Abutilon-ROI integration notes
==============================

Abutilon-ROI (``roi_top``) is a hard block on IHP SG13G2. It holds four
copies of the hardened partition ``roi_quad`` in a row and 20 SRAM macros.
You place it as one macro, give it two clocks, two resets and one supply,
and connect it to the pixel front end, the trigger, the configuration master
and four lane serializers. The ports, formats and protocol are specified in
*Abutilon-ROI interface*. How the block is built and budgeted is in
*Abutilon-ROI design specification*.

This guide describes the views that the block is handed over with and what
the chip must provide around them. Every figure that a run of the flow
measured is kept in the table under `Figures`_, marked with its run. The
runs are recorded in *Runs*.

Hand-off views
--------------

``make handoff`` writes the views of both levels, once for the frozen design
and once for the ECO of the late kit update, under
``build/handoff/LEVEL/STATE``, where ``STATE`` is ``frozen`` or ``eco``. Use
the ECO set in the chip, since it is the one built and timed for the
updated kit. ``make handoff-frozen`` builds the frozen set alone. A level
whose ECO database is missing fails ``make handoff``. Set ``HANDOFF_OUT`` to
write the views elsewhere, and ``QUAD_ECO_HOME`` and ``TOP_ECO_HOME`` to take
the ECO databases from other flow folders.

.. list-table::
   :header-rows: 1

   * - File
     - ``roi_top``
     - ``roi_quad``
   * - ``LEVEL.gds``
     - Complete layout, with the partitions and the SRAMs merged in
     - Layout with its five SRAMs
   * - ``LEVEL.lef``
     - Abstract written from the final database
     - Abstract that the top was built with, with its TopMetal1 supply pins
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - Timing views written from the final database on sign-off's
       parasitics, with the partitions timed by their views
     - Timing views that the top was built with
   * - ``LEVEL.v``, ``LEVEL.pg.v``
     - Final netlist without and with supply pins, which instantiates
       ``roi_quad`` four times
     - Final netlist without and with supply pins
   * - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - Sign-off's parasitics of the top's own wires
     - Sign-off's parasitics
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - Constraints of each mode as signed off
     - As for the top
   * - ``LEVEL.MODE.CORNER.resolved.sdc``
     - The same constraints with every reference pin written out, one file
       for each mode and corner (``roi_top.func.typ.resolved.sdc``)
     - As for the top
   * - ``LEVEL.flow.sdc``
     - Constraints that the flow last timed the database with
     - As for the top
   * - ``power.csv``
     - Idle and full-load power of the top's own cells
     - Idle and full-load power of one partition
   * - ``MANIFEST``
     - Size and SHA-256 of every file in the folder
     - As for the top

The netlists leave out the filler cells, which have no signal pins. The
views of each corner are:

.. list-table::
   :header-rows: 1

   * - Corner
     - Standard cells
     - SRAMs
     - Parasitics
   * - ``slow``
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - Extracted capacitance x 1.12
   * - ``typ``
     - 1.20 V, 25 C
     - 1.20 V, 25 C
     - Extracted capacitance
   * - ``fast``
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - Extracted capacitance x 0.88

Each Liberty view is written in a session with only its own corner loaded,
so that the fast view carries the fast clock-to-output. The views are
written without the port driver of the constraints, because the parent
counts its own driver.

The signed-off constraints count each port budget from the mean clock
arrival at the registers, through a Tcl file that the sign-off tool installs
(``/opt/signoff/sdc.tcl``). If your timer does not have it, read the
resolved constraints instead. Sign-off times each corner in a session of its
own and chooses the register nearest the mean arrival at that corner, which
is a different register at each corner. Each resolved file was therefore
written in a session with only its own corner's Liberty views and SPEF
loaded, and names the register that sign-off chose there. Read the file of
a corner only where you time that corner. Another corner's file moves the
port budgets and gives different port slack (see `Figures`_). The flow's
constraints give ``scan_en`` an input delay of 0 ns in ``func`` instead of
holding it at 0 as sign-off does, so that hold repair also covered the
shift paths.

Every view is read back when it is built. The GDS is opened in KLayout, the
LEF and the three Liberty views are read in OpenROAD and their pins
compared, and the netlist is linked against the kit's LEF and the macros'
abstracts. Each mode is then timed at each corner in a session of its own,
with that corner's Liberty views, SPEF and resolved constraints. Its setup
and hold slack must agree with sign-off's to within 0.005 ns, and a missing
file or figure fails the check. The logs are in
``build/handoff/LEVEL/STATE.check``.

For timing across the levels, read both netlists and each level's SPEF, the
partition's once for each instance path (``u_quad0`` to ``u_quad3``). Use
the layout rather than the partition's Liberty view for this, because the
views of the frozen partition give a clock insertion delay that is shorter
than its layout's (see `Clock insertion delay`_).

Power grid
----------

The block has one supply, ``VDD``, with its ground ``VSS``. Its grid ends in
pairs of VSS and VDD straps on TopMetal2 that run east to west across the
whole die. TopMetal2 is the last metal, so the block is fed where these
straps meet the west and east edges, as a core ring would feed them. The
supply pins are the ends of the straps at those two edges. Connect your
grid there and nowhere else. Below the straps, the top's TopMetal1 straps
and the partitions' TopMetal1 supply pins carry the supply down to the
cells and the SRAMs.

The block routes signals up to TopMetal1 and obstructs every layer up to
TopMetal2 over its whole area, so route no chip wiring across it. TopMetal2
lines wider than 5 um must keep 5 um apart where they run side by side for
over 50 um (rule TM2.bR). This holds for your ring at the block's edge too.

Static IR drop is limited to 3% per rail. The drops of the levels add, so
1.0% is given to each partition, from its TopMetal1 pins to its cells and
SRAM pins, and 2.0% to the top, from the feeds at the west and east edges to
the partition pins and the top's cells. Any drop in your own grid up to
those edges comes on top of the 3% and must be budgeted by the chip.

The idle standard-cell power (clocks running, no frames, no drain) is at
most 15% of full load at each level. Both windows come from the sustained
workload of the testbench. The full-load figure is sign-off's power check,
and the idle figure is the project's own idle power check, on the same
database. Each level's ``power.csv`` gives both, with the idle check's own
full-load figure beside them. At the top, the partitions count as macros
with the power of their own run, so the block's total at full load is the
top's total in that file.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Edge
     - What the chip provides
   * - ``core_clk``
     - South, at the centre
     - 120 MHz (8.333 ns) in ``func``, 25 MHz (40 ns) in ``shift``
   * - ``link_clk``
     - South, at the centre
     - 150 MHz (6.666 ns) in ``func``, asynchronous to ``core_clk``,
       25 MHz in ``shift``
   * - ``core_rst_n``
     - West
     - Asynchronous assertion, active low
   * - ``link_rst_n``
     - South, at the centre
     - Asynchronous assertion, active low

The block was signed off with a setup uncertainty of 250 ps on
``core_clk`` and 200 ps on ``link_clk``, and 50 ps for hold. The jitter of
your clock sources must stay inside these figures.

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

The core clock runs on a trunk of buffers from ``core_clk`` to a leaf under
each partition's clock pin, with paths of equal length, and the top's own
registers take taps below the trunk. Inside each partition its own tree
follows, with an early tap for the SRAMs. The link clock reaches only the
top's framers. The table under
`Figures`_ gives the insertion delay from each clock pin to the registers,
to the partition pins and inside the partition, as the clock report
measured them on the final layouts with sign-off's parasitics.

Balance your tree against the mean arrival at the top's registers, which is
the point that every port budget counts from. In flat timing the mean
arrival at each partition's registers is within 0.16 ns of the top's.

The Liberty views also carry a clock tree path for each clock pin. For
``core_clk`` the top's views give a rising-edge range that ends near the
partition clock pins (1.608 to 1.721 ns at slow) and covers none of the
top's registers (4.320 to 4.745 ns at slow), with a falling-edge maximum of
4.685 ns at slow (see `Figures`_), so take the insertion delays from the
clock report's rows rather than from the views. The partition's views
include the wire delay of its tree, but their mean register arrival at slow
is 2.620 ns, against the 2.909 ns that the clock report measures on the
layout.

Resets
~~~~~~

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain, followed by one register stage at every
partition boundary and at the top. Both clocks must run while a reset is
low. Hold each reset low for at least 4 cycles of ``core_clk`` and 4 cycles
of ``link_clk``, which is 33.3 ns in functional use and 160 ns at the scan
shift clocks. Assert both resets together once after power-up, since the
SRAM wrappers and the status counters have no defined state before it.

Count the rising edges of the domain's clock at which its reset pin is
sampled high, starting at 1. The logic is out of reset after edge 3, and
the first pixel word, decision or downlink word that is accepted is the one
sampled at edge 4 of ``core_clk``. ``lane<q>_valid`` stays low up to edge 4
of ``link_clk``. A reset of one domain alone is allowed. What it does to the
lanes is given in *Abutilon-ROI interface*, section "Clocks and resets".

Inside the block, the paths from each reset pin to its synchronizers are
bounded by 6.666 ns and have no hold check, so the reset needs no timing
relation to either clock.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
   * - North
     - ``pix_valid`` and ``pix_sof`` at the centre, ``pix_q<q>_data``
       above partition q
     - Metal4
   * - West
     - ``core_rst_n``, ``dec_valid``, ``dec_data``, ``dl_valid``,
       ``dl_data``
     - Metal3
   * - South
     - ``core_clk``, ``link_clk``, ``link_rst_n``, ``scan_en`` and
       ``test_mode`` at the centre, ``lane<q>_*`` below partition q,
       ``scan_in`` and ``scan_out`` spread along the edge
     - Metal4

The exact pin positions are in the top's LEF. The block was timed with
these budgets outside it:

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Budget outside the block
   * - ``pix_*``
     - ``func``
     - ``core_clk``
     - 3.3 ns input delay
   * - ``dec_*``, ``dl_*``
     - ``func``
     - ``core_clk``
     - 4.2 ns input delay
   * - ``lane<q>_valid``, ``lane<q>_data``, ``lane<q>_last``
     - ``func``
     - ``link_clk``
     - 3.0 ns output delay
   * - ``lane<q>_ready``
     - ``func``
     - ``link_clk``
     - 3.0 ns input delay
   * - ``scan_in[0..18]``, ``scan_out[0..18]``
     - ``func``
     - ``core_clk``
     - 4.2 ns each way
   * - ``scan_in[19]``, ``scan_out[19]``
     - ``func``
     - ``link_clk``
     - 3.0 ns each way
   * - ``scan_en``, ``test_mode``
     - ``func``
     - 
     - Held at 0
   * - Every timed port
     - ``shift``
     - As in ``func``
     - 10 ns each way

The scan ports carry no function in ``func``. They are timed there so that
no port stays without a bound, and sign-off asks for at least 3.0 ns on
them. Minimum delays are 0 ns. Every budget counts from the mean clock
arrival at the top's registers. Inputs were driven by sg13g2_buf_4 and
outputs loaded with 20 fF.

Scan
----

Set ``test_mode`` = 1 and ``scan_en`` = 1 to shift, with both clocks at
40 ns. ``test_mode`` holds every clock gate open and takes every internal
reset straight from the reset pins, so hold both reset pins high during
shift, or the chains are cleared. Each chain runs in one clock domain and
needs no lockup latch.

.. list-table::
   :header-rows: 1

   * - Ports
     - Chain
     - Clock
   * - ``scan_in[4q+k]``, ``scan_out[4q+k]``, q = 0 to 3, k = 0 to 3
     - Chain k of partition q
     - ``core_clk``
   * - ``scan_in[16..18]``, ``scan_out[16..18]``
     - Core registers of the top
     - ``core_clk``
   * - ``scan_in[19]``, ``scan_out[19]``
     - Link registers of the top
     - ``link_clk``

The chain lengths are in the table under `Figures`_. Only ``func`` and
``shift`` are timed modes, so capture with ``test_mode`` = 1 and
``scan_en`` = 0 is not signed off.

Neighbouring blocks
-------------------

Pixel front end
   Present ``pix_valid``, ``pix_sof`` and the four data buses as stated in
   *Abutilon-ROI interface*, section "Pixel input". Frames at least 129
   cycles apart keep the throughput figures valid.

Trigger
   Count tags exactly as the block does. A tag is the number of frame
   starts (``pix_sof`` with ``pix_valid``) since the core reset, modulo
   32,768, and every frame start counts, including frames that are broken
   or dropped. Send one decision per tag on ``dec_valid`` and ``dec_data``
   (bit 15 accept, bits 14:0 the tag), in any cycle. A decision sampled in
   cycle t is applied in cycle t+3. To act before the allocation of a frame
   whose ``pix_sof`` is sampled in cycle s, it must reach the pins in cycle
   s-2 or earlier. A decision may arrive while its frame is still being
   written. When no slot is free, the oldest undecided frame is overwritten
   at the next frame start, and its decision is then ignored and counted.

Serializers
   Each lane is a valid/ready stream of 32-bit words on ``link_clk``. Once
   ``lane<q>_valid`` is high, the word stays unchanged until it is taken,
   except at a link reset, where ``lane<q>_valid`` falls at once. Accept the
   frames of *Abutilon-ROI interface*, section "Lane frames", including the
   closing word with the cut flag and no CRC that follows a core reset
   alone. At full load a 60% frame fills about 312 lane words and accepted
   frames come every 322 link cycles, so ``lane<q>_ready`` must be high in
   about 97% of the cycles. A lane that is held not ready stops its
   partition's reading, and later frames are then overwritten or dropped.

Configuration master
   Send packets on ``dl_valid`` and ``dl_data`` as given in *Abutilon-ROI
   interface*, section "Configuration packets", with the CRC-16 check word
   last. After power-up the pedestal memory holds no defined values, so
   write all 256 rows of every quadrant before frames are accepted. A core
   reset keeps the pedestals but returns the registers and the settings
   version to their reset values, so send the registers again after it.
   Load pedestals and send register packets between bursts, because each
   row written while a frame is decoded takes the whole throughput margin of
   that frame, and each register packet committed during a burst delays the
   next slot by at least 16 cycles.

Open items
----------

The layout described here is not a release. One ``make signoff``, without
sign-off's release bars (``--release``), signed off the partition P21, the
top T20 on its views and both ECOs for the late kit update, P21-E and
T20-E. The same make ran every own check of the project, and each passed on
all four levels (see *Layout of the slot and settings mends*, section
"Second layout run (P21, T20, P21-E and T20-E)"). ``make handoff`` then
wrote every view described here and read each one back. Release 1.1 is
still the last release. Its RTL differs from this layout's by the two
faults mended since then. The partition's outline, pins with their shapes
and edge order, supply feed points and macro placement equal those of
releases 1.0 and 1.1. The top is 2.40 um narrower than in release 1.1,
because its channels and margins are 29.76 um, and every pin off its west
edge has moved. The top's views therefore do not drop in for release
1.1's. These items are still open, and none of them changes a view.

* The top's idle standard-cell power is 10.9% of its full load on T20 and
  11.2% on T20-E. Release 1.1 aimed at 10%, and the specification's 15%
  holds.
* The repair rounds' own check reads one cloned clock gate and one cloned
  clock net of the configuration decoder without parasitics. The clock
  report, which escapes names first, reads them whole.
* The scan shift and the hand-off's power table judge only databases
  inside the project, since they tie sign-off's parasitics and power to the
  database through sign-off's recorded inputs.

Figures
-------

The figures come from the layout described here: P21 is the signed-off
partition, T20 the top built on its views, and P21-E and T20-E their ECOs
on the updated kit. Where the top's outline and partition places changed,
release 1.1's figure is given beside T20's. One row comes from the earlier
run T7, and one from T8, whose TopMetal2 supply straps T20 keeps.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - Outline of ``roi_top``
     - 6,684.48 x 1,874.46 um (release 1.1: 6,686.88 um wide)
     - T20
   * - Outline of ``roi_quad``
     - 1,633.92 x 1,632.96 um
     - P21
   * - Lower left corner of partition q (R0)
     - (29.76 + 1,663.68 q, 211.68) um (release 1.1: 30.24 + 1,664.16 q)
     - T20
   * - TopMetal2 supply straps
     - 46 pairs, 10 um wide at a 40.49 um pitch, VSS from y = 21.52 um,
       and each VDD strap 5.2 um clear of the VSS strap below it
     - T8 (T20 has the same count, width, pitch and places, across its
       narrower die)
   * - Supply pin shapes
     - The last 10 um of each strap at the west and east edges, 92 shapes
       for each net
     - T20
   * - Static IR drop, partition
     - 0.061% on VDD (0.73 mV), 0.052% on VSS (0.63 mV)
     - P21
   * - Static IR drop, top, fed at the west and east strap ends
     - 0.673% on VDD (8.08 mV), 0.752% on VSS (9.03 mV)
     - T20
   * - ``core_clk`` to the top's registers, min / mean / max
     - 4.320 / 4.438 / 4.745 ns slow, 1.780 / 1.825 / 1.952 ns fast
     - T20, clock report
   * - ``link_clk`` to the top's registers, min / mean / max
     - 2.431 / 2.638 / 2.916 ns slow, 1.074 / 1.134 / 1.213 ns fast
     - T20, clock report
   * - ``core_clk`` to the partitions' clock pins
     - 1.683 to 1.796 ns slow, 0.670 to 0.709 ns fast
     - T20, clock report
   * - Partition clock pin to its registers, min / mean / max
     - 2.664 / 2.909 / 3.241 ns slow, 1.122 / 1.233 / 1.360 ns fast
     - P21, clock report
   * - Partition clock pin to its SRAM clock pins
     - 1.838 to 2.238 ns slow, 0.793 to 0.934 ns fast
     - P21, clock report
   * - Mean arrival that the port budgets count from, ``core_clk``
     - 4.438 ns slow, 2.756 ns typical, 1.825 ns fast
     - T20
   * - Mean arrival that the port budgets count from, ``link_clk``
     - 2.638 ns slow, 1.668 ns typical, 1.134 ns fast
     - T20
   * - Mean arrival at each partition's registers against the top's, flat
       timing
     - -0.133 to -0.019 ns slow, -0.003 to +0.035 ns fast
     - T20 on P21
   * - Clock tree path in the top's Liberty views, ``core_clk``, rising
       edge
     - 1.608 to 1.721 ns slow, 0.989 to 1.056 ns typical, 0.643 to 0.681 ns
       fast (the falling edge's latest path at slow is 4.685 ns)
     - T20
   * - Clock tree path in the top's Liberty views, ``link_clk``, rising
       edge
     - 2.325 to 2.810 ns slow, 1.500 to 1.743 ns typical, 1.038 to 1.177 ns
       fast
     - T20
   * - Clock tree path in the partition's Liberty views, rising edge
     - 1.549 to 2.953 ns slow, 1.017 to 1.881 ns typical, 0.713 to 1.280 ns
       fast
     - P21
   * - Mean register arrival written beside the partition's views, which the
       top's tree was balanced to
     - 2.620 ns slow, 1.681 ns typical, 1.153 ns fast
     - P21
   * - Worst setup and hold slack, partition
     - Setup +0.456 ns slow, hold +0.054 ns slow and +0.040 ns fast
     - P21
   * - Worst setup and hold slack, top (sign-off, partitions timed by their
       views)
     - Setup +0.191 ns slow from the slot manager's ``next_tag`` register to
       a slot's clock gate, hold +0.107 ns slow and +0.031 ns fast
     - T20
   * - Output hold slack at the top's lane ports, fast
     - +0.107 ns
     - T20
   * - Load nearest its limit at slow, top
     - 221.3 fF against 300 fF at a CRC register of lane 1, and no pin over
       its limit
     - T20
   * - Flat timing across the levels in ``func``
     - Setup +0.191 ns slow, at the same slot manager path, hold +0.054 ns
       slow and +0.031 ns fast
     - T20 on P21
   * - Flat hold at the partitions' inputs
     - +0.467 ns slow, +0.156 ns fast, both on ``pix_data``
     - T20 on P21
   * - Setup and hold slack with each corner's resolved constraints
       against sign-off, partition
     - Equal to within 1 ps in ``func`` and ``shift`` at slow, typical
       and fast
     - P21, P21-E
   * - Setup and hold slack with each corner's resolved constraints
       against sign-off, top
     - Equal to within 1 ps in ``func`` and ``shift`` at slow, typical
       and fast
     - T20, T20-E
   * - Setup slack at typical with the slow corner's resolved constraints,
       top
     - 1.575 ns against sign-off's 1.636 ns in ``func``
     - T7
   * - Standard-cell power of one partition at the typical corner, full
       load in sign-off's power check
     - 54.19 mW (83.48 mW with its SRAMs)
     - P21
   * - Idle standard-cell power of one partition against full load, idle
       power check
     - 5.2% (2.773 of 53.489 mW)
     - P21
   * - Standard-cell power of the top's own cells at the typical corner,
       full load in sign-off's power check
     - 47.54 mW
     - T20
   * - Idle standard-cell power of the top's own cells against full load,
       idle power check
     - 10.9% (5.161 of 47.514 mW)
     - T20
   * - Power of the whole block at full load, SRAMs included
     - 381.46 mW at the typical corner
     - T20 on P21
   * - Scan chain lengths
     - 1,189 registers on each chain of a partition, 2,038, 2,039 and
       2,039 on chains 16 to 18, and 629 on chain 19
     - P21, T20
   * - Sign-off verdict, without ``--release``
     - PASS for the partition (28 checks) and for the top (29 checks)
     - P21, T20
   * - Sign-off of the partition's ECO on the updated kit
     - PASS without ``--release`` (29 checks), with setup +0.281 ns slow
       and hold +0.269 ns slow and +0.072 ns fast
     - P21-E
   * - Power of one partition at full load on the updated kit, SRAMs
       included
     - 85.17 mW, and idle standard-cell power 5.3% (2.917 of 55.161 mW)
     - P21-E
   * - Sign-off of the top's ECO on the updated kit
     - PASS without ``--release`` (30 checks), with setup +0.152 ns slow
       and hold +0.061 ns slow and +0.030 ns fast
     - T20-E on P21-E
   * - Mean arrival that the port budgets count from, ``core_clk``, ECO top
     - 4.601 ns slow, 2.855 ns typical, 1.884 ns fast
     - T20-E
   * - Static IR drop, ECO top, fed at the west and east strap ends
     - 0.777% on VSS (9.33 mV), 0.693% on VDD (8.31 mV)
     - T20-E
   * - Power of the whole block at full load on the updated kit, SRAMs
       included
     - 389.79 mW at the typical corner
     - T20-E on P21-E
   * - Idle standard-cell power of the ECO top's own cells against full load
     - 11.2% (5.491 of 49.070 mW)
     - T20-E
