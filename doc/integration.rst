Abutilon-ROI integration notes
==============================

Abutilon-ROI (``roi_top``) is a hard block of about 6,408 x 1,806 um on IHP
SG13G2.
It holds four copies of the hardened partition ``roi_quad`` and 20 SRAM
macros. You place it as one macro, give it two clocks, two resets and one
supply, and connect it to the pixel front end, the trigger, the
configuration master and four lane serializers. The ports, formats and
protocol are specified in *Abutilon-ROI interface*. How the block is built
and budgeted is in *Abutilon-ROI design specification*.

Hand-off views
--------------

The hand-off target of the Makefile builds these views for both levels from
each level's final database, once for the frozen design and once for the
ECO of the late kit update, and writes them under the build folder. The ECO
set is the one built for the updated kit, so use it in the chip.

.. list-table::
   :header-rows: 1

   * - View
     - ``roi_top``
     - ``roi_quad``
   * - GDS
     - Complete layout, with the partitions and SRAMs merged in
     - Layout with its five SRAMs
   * - LEF
     - Abstract with signal pins and the TopMetal2 supply straps
     - Abstract with the TopMetal1 supply pins
   * - Liberty
     - Slow (1.08 V, 125 C), typical and fast
     - As for the top
   * - Netlist
     - Final netlist, which instantiates ``roi_quad`` four times
     - Final netlist with its SRAMs
   * - SPEF
     - Slow (maximum RC), typical and fast (minimum RC)
     - As for the top
   * - SDC
     - ``func`` and ``shift``
     - ``func`` and ``shift``

Each Liberty view is written with only its own corner loaded, so that the
fast view carries the fast clock-to-output. For timing across the levels,
read both netlists and each level's SPEF, the partition's once for each
instance path.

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
     - South
     - 150 MHz (6.666 ns) in ``func``, asynchronous to ``core_clk``,
       25 MHz in ``shift``
   * - ``core_rst_n``
     - West
     - Asynchronous, active low
   * - ``link_rst_n``
     - South
     - Asynchronous, active low

The block was signed off with a setup uncertainty of 250 ps on ``core_clk``
and 200 ps on ``link_clk``, and 50 ps for hold. The jitter of the chip's
clock sources must stay inside these figures.

Both resets may be asserted and released at any time, because each has its
own synchronizer inside. Hold each one low for at least 4 cycles of
``core_clk`` and 4 cycles of ``link_clk`` with both clocks running (40 ns in
``func``). Assert both together once after power-up, since the SRAM
wrappers and the status counters have no defined state before it. The
logic leaves reset after the third rising edge at which the reset is
sampled high, and the first input accepted is the one sampled at the fourth
edge. A reset of one domain alone is allowed, and its effect on the lanes is
given in the interface under "Clocks and resets".

Power
-----

The block has one supply, ``VDD``, with its ground ``VSS``. Its supply pins are
horizontal TopMetal2 straps that reach the west and east edges. Connect them
there, as a core ring would feed them. Below them, the straps join the
partitions' vertical TopMetal1 supply pins. The block routes signals up to
TopMetal1 and uses TopMetal2 for power, so route no chip signals over it.
TopMetal2 lines wider than 5 um must keep 5 um apart where they run side by
side for over 50 um (rule TM2.bR), and this holds for the ring at the
block's edge too.

Static IR drop inside the block is limited to 3% per rail, 2.0% in the
partitions and 1.0% at the top, measured from the feeds at the west and east
edges. Any drop in the chip's own grid up to those edges comes on top and
must be budgeted by the chip.

The idle standard-cell power (clocks running, no frames, no drain) is at
most 15% of full load by requirement. Both figures are measured on the
final layout from the windows that the sustained workload prints, and runs/
records them for each level.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - North
     - ``pix_valid`` and ``pix_sof`` at the centre, ``pix_q<q>_data``
       above partition q
   * - West
     - ``dec_valid``, ``dec_data``, ``dl_valid``, ``dl_data``,
       ``core_rst_n``
   * - South
     - ``core_clk``, ``link_clk``, ``link_rst_n``, ``lane<q>_*`` below
       partition q, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``

Partition q occupies x = 30 + 1,440q to 1,440 + 1,440q um. The exact pin
positions are in the top's LEF. The port budgets that the block was timed
with are:

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the block
   * - ``pix_*``
     - 3.3 ns input delay
   * - ``dec_*``, ``dl_*``
     - 4.2 ns input delay
   * - ``lane<q>_valid``, ``lane<q>_data``, ``lane<q>_last``
     - 3.0 ns output delay
   * - ``lane<q>_ready``
     - 3.0 ns input delay
   * - Every port in ``shift``
     - 10 ns each way

Minimum delays are 0 ns. Inputs were driven by sg13g2_buf_4 and outputs
loaded with 20 fF.

Scan
----

Set ``test_mode`` = 1 and ``scan_en`` = 1 to shift, with both clocks at
40 ns. Hold both reset pins high during shift, since ``test_mode`` passes
them straight to every reset register. Each chain runs in one clock domain.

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

The length of every chain is recorded in runs/ from the scan insertion run.
Only ``func`` and ``shift`` are timed modes, so capture with
``test_mode`` = 1 and ``scan_en`` = 0 is not signed off.

Neighbouring blocks
-------------------

Pixel front end
   Present ``pix_valid``, ``pix_sof`` and the four data buses as stated in
   the interface under "Pixel input". Frames at least 129 cycles apart keep
   the throughput figures valid.

Trigger
   Count tags exactly as the block does. A tag is the number of frame
   starts (``pix_sof`` with ``pix_valid``) since the core reset, modulo
   32,768, and every frame start counts, including frames that are broken
   or dropped. Send one decision
   per tag on ``dec_valid`` and ``dec_data`` (bit 15 accept, bits 14:0 the
   tag), in any cycle. A decision sampled in cycle t is applied in cycle
   t+3. To act before the allocation of a frame whose ``pix_sof`` is
   sampled in cycle s, it must reach the pins in cycle s-2 or earlier, and
   later ones are applied after that allocation. A decision may arrive
   while its frame is still being written. When no slot is free, the oldest
   undecided frame is overwritten at the next frame start, and its decision
   is then ignored and counted. The throughput figure is measured with
   decisions about two frame periods after each frame ends.

Serializers
   Each lane is a valid/ready stream of 32-bit words on ``link_clk``. Once
   ``lane<q>_valid`` is high, the word stays unchanged until it is taken,
   except at a link reset, where ``lane<q>_valid`` falls at once. Accept the
   frames of the interface section "Lane frames", including the closing
   word with the cut flag and no CRC that follows a core reset alone. At
   full load a 60% frame fills about 312 lane words, and accepted frames
   come every 322 link cycles, so ``lane<q>_ready`` must be high in about
   97% of the cycles. A lane that is held not ready stops its
   partition's reading, and later frames are then overwritten or dropped.

Configuration master
   Send packets on ``dl_valid`` and ``dl_data`` as given in the interface
   under "Configuration packets", with the CRC-16 check word last. Words
   may have gaps. A good register packet is applied at the next slot start,
   and the settings version at the end of each frame's payload shows which
   settings that frame used. After power-up the pedestal memory holds no
   defined values, so write all 256 rows of every quadrant before frames
   are accepted. A core reset keeps the pedestals but returns the registers
   and the version to their reset values, so send the registers again
   after it. Load pedestals between bursts. Each row written while a frame
   is decoded pauses the decode by a pair of cycles, which is the whole
   throughput margin of an accepted frame. The count of bad packets is in
   every lane header.
