Abutilon-ROI design specification
=================================

Abutilon-ROI is the region-of-interest readout manager of a 64x64-pixel
X-ray imager, built on IHP SG13G2 for a core clock of 120 MHz. Each quadrant
of the sensor writes its frames into a hardened partition, ``roi_quad``,
which buffers up to eight frames. The top, ``roi_top``, gives every frame a
tag and takes the trigger's accept or veto for that tag. Accepted frames are
decoded inside the partitions, cut down to their regions of interest,
packed, and sent on one serial lane per quadrant. The partition is laid out
once and placed four times.

The ports, formats and protocol are specified in *Abutilon-ROI interface*.
This document explains how the design meets them, and how it is laid out,
clocked and budgeted. Sections of the interface are cited by name.

Data flow
---------

A quadrant frame is 32x32 samples of 16 bits, a 2-bit gain code above a
14-bit code. It arrives as 128 words of 128 bits on consecutive cycles. A new
frame can start 128 cycles after the previous one at the earliest, and the
budgets below assume one every 129 cycles (0.93 MHz).

Partition
~~~~~~~~~

A frame passes these units in each partition:

1. Ingest registers the pixel word in the north band under the pixel pins.
   It delays the word by two cycles to meet the write command from the top,
   and by one more cycle when the frame starts on the wrong bank phase. The
   input register's clock gate is enabled straight from ``pix_valid``, and
   the later ingest stages from its registered copy, so the first word after
   an idle period is never lost to a closed gate.
2. The slot memory holds eight slots in four 512x64 macros, as described
   under `Memories`_.
3. The reader reads an accepted slot one 64-bit half word (four samples) a
   cycle, in pairs of cycles, bank A then bank B. Within each 16 pixels it
   reads pixels 0-3, 8-11, 4-7 and 12-15, and a reorder buffer of four half
   words restores raster order. It skips every half row that lies outside
   all enabled windows. Pauses are always whole pairs, so the bank phase is
   kept, and the next slot starts in the cycle after the last read. With a
   commit pending it starts only once the previous slot has left the decode
   pipeline, 16 cycles later when the lane keeps up.
4. The pedestal macro is read in step with the slot, one row of four
   pedestals for each half word. Gain code 00 subtracts the pixel's
   pedestal, and codes 01 and 11 subtract the quadrant's offset for that
   gain. Code 10 is the front end's invalid code.
5. ``PIXELS_PER_CYCLE`` multipliers scale each difference by its gain's
   16-bit factor in two pipeline stages, then round and saturate the result
   to -32,767 .. 32,767. An invalid sample gives -32,768.
6. The window filter keeps a pixel that lies inside any of the four enabled
   rectangles.
7. The packer takes groups of eight kept pixels, finds the narrowest
   two's-complement width of at least 2 bits that holds all eight, and
   writes the width code and eight fields onto the 64-bit output stream.
   After the last group it writes the end code, the settings version and
   the pedestal flag, and it marks the slot's last word with ``out_last``,
   even when no pixel was kept.

The quadrant registers are written into a staging copy and applied together
at the next slot start, or at once while the partition is not decoding, so
that no frame is decoded with two sets of settings.

``PIXELS_PER_CYCLE`` (4, with 2 and 3 also allowed) sets the width of the
decode datapath from the reorder buffer to the packer. The memory reads stay
64 bits wide for every value, and a narrower datapath makes the reader pause
in whole pairs while the reorder buffer is full. A full frame then decodes
in 256 cycles at 4 pixels per cycle, 596 at 3 and 512 at 2. Only the value
4 meets the throughput budget below.

Top
~~~

The top holds three kinds of unit in a strip along its south edge:

* The slot manager, at the centre, owns the slot states, the tags, the age
  list and the read queue. It sends each partition the write commands
  (``wr_*``) and read commands (``rd_*``), with two read credits for each
  partition, and frees a slot when all four partitions have read it. It
  keeps the lost, dropped and ignored counts.
* The configuration decoder, at the west end, checks each downlink packet's
  CRC-16 and only then passes its register writes and pedestal rows to the
  selected partitions over the registered ``cfg_*`` bus. After each good
  register packet it sends a commit with the new settings version to all
  four partitions. It counts bad packets.
* Four lane framers, each below its partition, wrap the partition's stream
  with a header, a trailer and a CRC-32, and cross to ``link_clk`` through a
  16-entry dual-clock FIFO of 65-bit words. The link side sends each FIFO
  word as two 32-bit lane words.

The slot protocol is given in the interface under "Slots and tags". Its
message rules and the slot manager's pipeline are model-checked in Murphi
(``make model``). The message model runs at a reduced tag width, so that a
tag wrap is reached.

Changes after the second review
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A second review of this specification changed the architecture in five
places. The table in *Abutilon-ROI design review* gives the failing cases.

* A decision matches only a WRITING or an UNDECIDED slot. A tag match at a
  frame start releases only an UNDECIDED slot, so a QUEUED or READING slot
  can no longer be released while a lane reads it.
* Settings are staged and applied between slots. Each frame's payload ends
  with the settings version applied at its start and a flag that is set when
  a pedestal row was written during its decode.
* The width code k means a width of k+1, the minimum width is 2, and code 0
  is the end code. A 4-bit code then covers every width and the end.
* The reader skips half rows that lie outside every window, so a frame
  whose windows cover part of its rows decodes in under 256 cycles.
* Gain code 10 gives -32,768, and valid results saturate at +-32,767, so
  an invalid sample cannot be mistaken for a valid one.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Per partition
     - Use
   * - ``u_slot_mem.u_bank[0..3]``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - 4
     - Eight frame slots
   * - ``u_ped_mem``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - 1
     - Pedestals, four a row in raster order

That is 20 macros in the block. Each sits behind its wrapper
(``roi_sram_512x64`` or ``roi_sram_256x64``), which ties the BIST inputs
off, ties ``A_DLY`` to 1 as the datasheet asks, and ties the bit masks on.
The framer FIFOs are flip-flops.

The slot macros form two banks. Bank A is macros 0 and 1, bank B is macros 2
and 3. Word 2j of a frame goes to bank A and word 2j+1 to bank B, samples 0
to 3 to the even macro and samples 4 to 7 to the odd one, at address
slot*64 + j. Each slot therefore takes 64 addresses of every macro. Bank A is
written only on even cycles of the partition's free-running phase bit and
bank B only on odd ones, and the reader uses the bank that is not being
written. A write and a read never meet on one macro, so reads never wait on
writes.

The pedestal macro is read on every read cycle. A pedestal row write
therefore takes a pair of cycles from the reader, which pauses for it.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Domain
   * - ``core_clk``
     - 8.333 ns (120 MHz)
     - 40 ns
     - Partitions, slot manager, decoder, framer write sides
   * - ``link_clk``
     - 6.666 ns (150 MHz), asynchronous
     - 40 ns
     - Framer read sides and lane ports

In ``func`` both test inputs are 0. In ``shift``, ``scan_en`` and
``test_mode`` are 1. The only crossings between the clocks are the framer
FIFOs and the resets. The FIFO pointers cross in Gray code through two-flop
synchronizers, bounded by ``set_max_delay`` of at most 6.666 ns with
``set_false_path -hold``.

Each reset pin has one synchronizer at the top (``roi_reset_sync``). The
synchronized core reset gets one more register stage at each partition
boundary, inside the partition, and the top's own units get one stage
(``roi_reset_stage``) beside them, so every part of a domain leaves reset in
the same cycle. Each domain also keeps a synchronized copy of the other's
reset, which clears its side of the FIFOs. The release timing, the minimum
length and what a reset of one domain alone does are given in the interface
under "Clocks and resets".

Clock gating
~~~~~~~~~~~~

The idle power limit counts the clock tree, so whole branches stop rather
than single registers. Every gate is a ``roi_clock_gate`` (sg13g2_slgcp_1).

.. list-table::
   :header-rows: 1

   * - Level
     - Branch
   * - Partition
     - Ingest (input register enabled by ``pix_valid``)
   * - Partition
     - Decode, from the reorder buffer to the packer
   * - Partition
     - Configuration registers
   * - Partition
     - Bank A macros, bank B macros and the pedestal macro, one gate each
   * - Top
     - Each framer's write side and read side
   * - Top
     - Each FIFO entry, enabled by its write, so the storage needs no hold
       multiplexer
   * - Top
     - Decoder registers, enabled by writes
   * - Top
     - Slot manager: each slot's state, enabled when it changes; the age
       registers, enabled by an allocation; the read queue, enabled by an
       append; each partition's read pointers and credits, enabled by an
       issue, a finished read or a returned credit. Each of these gates also
       runs while the core reset is held, so that its registers see a clock
       edge in reset.

Each memory's clock pin is connected to the output of its branch gate,
ahead of the buffers that the tree puts behind the gate, so the memories
are clocked before the registers. `Timing`_ derives how far ahead they must
be. Where the tree cannot give that lead, one buffer for each data bit is
budgeted instead. A delay cell is never used, because the late kit update
bans them.

The core tree of the top is an H-tree. Its root pin is at the centre of the
south edge, where the paths to the four partition clock pins have equal
length, and every partition has its clock pin at the same place on its south
edge. The top's tree allows for the latency that the partition's timing
views give, and it must give each partition clock pin a sharp edge, as
`Timing`_ explains under clock slew.

Scan chains
~~~~~~~~~~~

Each chain stays in one clock domain, so no lockup latch is needed. The flow
stitches the chains into the netlist after synthesis, so in the RTL the scan
outputs are 0.

.. list-table::
   :header-rows: 1

   * - Top port index
     - Chain
   * - 4q + k (0 to 15)
     - Chain k of partition q
   * - 16 to 18
     - Core registers of the top
   * - 19
     - Link registers of the top

``test_mode`` holds every clock gate open through its scan-enable pin. It
also selects the reset pin directly after the last register of every reset
path (each synchronizer, the partition boundary stage and each cross-domain
copy), so a reset register on a chain never resets logic during shift. No
chain ends on a synchronizer's first stage. The scan insertion run records
the length of each chain in runs/.

Floorplan
---------

Partition
~~~~~~~~~

The macros of one partition cover 4 x 784.48 x 191.34 + 784.48 x 118.78 =
693,590 um2. The routed partition of run P8 holds 43,650 cells of
704,345 um2 after scan, clock tree and repair. At 53% utilization the core
needs (704,345 + 693,590) / 0.53 = 2,637,600 um2, a square of 1,624.1 um.

The outline is fixed as numbers, so that it does not move with each
synthesis. The core is 3,384 sites of 0.48 um by 430 rows of 3.78 um, which
is 1,624.32 x 1,625.40 um (2,640,170 um2, 52.9% with the figures of P8).
Ten sites (4.80 um) and one row (3.78 um) are left on each side between the
core and the pins, so the die is 1,633.92 x 1,632.96 um. Its area of
2.668 mm2 lies inside the locked range of 2.62 to 2.72 mm2. The floorplan
step prints the utilization that a new synthesis can expect, with the
growth of 1.45 from synthesized to final cell area that P8 showed, so that a
synthesis that has grown shows before placement.

The macros stand in one column against the west edge, 784.5 um wide. Each
pair of macros faces its pins into a channel between them, so the write
data and read capture registers sit beside the pins. The bands, from north
to south, are:

.. list-table::
   :header-rows: 1

   * - Band
     - Height (um)
     - Contents
   * - North band
     - 60
     - Pixel input registers under the pixel pins
   * - Macro 0, R0 (pins down)
     - 191.3
     - Bank A, low half
   * - Channel A
     - 110
     - Write data and read capture registers of macros 0 and 1
   * - Macro 1, MX (pins up)
     - 191.3
     - Bank A, high half
   * - Halo
     - 30
     -
   * - Macro 2, R0 (pins down)
     - 191.3
     - Bank B, low half
   * - Channel B
     - 110
     - As channel A, for macros 2 and 3
   * - Macro 3, MX (pins up)
     - 191.3
     - Bank B, high half
   * - Halo
     - 30
     -
   * - Pedestal macro, R0 (pins down)
     - 118.8
     - Pedestal memory
   * - South band
     - 393
     - Pedestal capture, decode entry

The fixed bands add up to 60 + 4 x 191.3 + 2 x 110 + 2 x 30 + 118.8 =
1,224 um. The floorplan script stacks the macros from the north edge of the
core down and puts each one on a row, so each gap comes out up to one row
wider. That leaves 393 um of the core's 1,625.40 um for the south band. Each
channel is 784.5 x 110 um (86,300 um2). It holds the 256 data registers of
its two macros and their address and control registers, about 16,000 um2
of scan flip-flops by estimate, and the wiring from the macros' pins to the
logic column. The halos separate edges without pins and carry no
signals.

East of the macros, 1,624.32 - 784.48 = 840 um of the core remain, and a
logic column runs the full height there. Ingest is in its north part, and
the reader, decode, windows and packer in its south part, next to the
south-edge pins.

The macros' clock-to-output is 6.5 ns at the slow corner, so read data is
captured by flip-flops beside the macro pins in the channels. No signal
crosses a macro, because the macros block Metal1 to Metal4 and Metal5
carries the grid. The partition routes on Metal1 to Metal5. Its grid has
Metal1 rails and vertical TopMetal1 straps, which are the partition's supply
pins. Metal1 and Metal5 both run east to west, so the rails join TopMetal1
through via stacks, and Metal5 straps lie only over the macros, where they
cross the macros' vertical Metal4 supply pins and join TopMetal1.

Pins are placed as follows:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - North
     - ``pix_data[127:0]``, ``pix_valid``, ``pix_sof``
   * - South
     - ``wr_*``, ``rd_*``, ``cfg_*``, ``out_*``, ``core_clk``, ``rst_n``,
       ``scan_*``, ``test_mode``

``pix_sof`` reaches every partition's north edge beside ``pix_valid`` but is
not read there. The partition learns each frame start from the top's write
command, which also carries the slot. The pin stays where the floorplans of
both levels place it, and the partition's sign-off configuration lists it as
an allowed unread input with this reason. The RTL is frozen, so the pin is
removed only with the next RTL change that a run's report calls for.

Top
~~~

The four partitions stand in a row at R0, with channels and margins of at
most 30 um to each other and to the north, west and east edges. A strip
about 210 um high along the south edge holds the top's logic. The outline
script takes the spacing in whole routing tracks (0.48 um across, 0.42 um
up), rounded down, and the strip in whole rows, so that the partitions' pins
land on the top's tracks. With partitions of 1,633.92 x 1,632.96 um the
outline is:

* spacing across 62 tracks (29.76 um), north margin 71 tracks (29.82 um),
  south strip 56 rows (211.68 um)
* width 4 x 1,633.92 + 5 x 29.76 = 6,684.48 um
* height 211.68 + 1,632.96 + 29.82 = 1,874.46 um
* area 12.53 mm2, within the locked 12.9 mm2
* aspect ratio 6,684.48 / 1,874.46 = 3.57

Partition q has its lower left corner at (29.76 + 1,663.68q, 211.68) um. The
channels between partitions are plain and 29.76 um wide. The band along the
north edge, 29.82 um high, holds the input buffers of the pixel ports, each
data bus above its partition, and the buffered ``pix_valid`` and
``pix_sof`` nets to the four partitions. Only ``pix_valid`` and ``pix_sof``
also run down the central channel (x = 3,327.36 to 3,357.12 um), on upper
metal, to the slot manager.

In the south strip, the decoder and the decision port registers are at the
west end, the slot manager at the centre, and each framer below its
partition's output pins, next to its lane pins. The strip covers
6,684.48 x 211.68 = 1,415,000 um2. In run T6 the top's 49,640 cells took
961,000 um2, 56% of the core outside the partitions. The strip also
carries the buses that run along it, the 78 bits of ``cfg_*`` from the west
end and the 11 bits of ``wr_*`` from the centre to all four partitions.

The top routes up to TopMetal1, with power on TopMetal1 and TopMetal2.
Horizontal TopMetal2 straps cross the partitions' TopMetal1 supply pins.
They are fed only at the west and east edges, where the chip's grid meets
the block.
TopMetal2 lines wider than 5 um keep 5 um apart where they run side by side
for over 50 um (rule TM2.bR).

Budgets
-------

Timing
~~~~~~

Timing is signed off at the slow corner (1.08 V, 125 C) with 5% derates
and 250 ps of setup uncertainty (200 ps on ``link_clk``), and hold is also
met at the fast corner. A core cycle therefore leaves 8.333 - 0.25 =
8.083 ns before the capturing register's setup. Synthesis aims at 15% slack
before scan, and the frozen design closes with at least 0.25 ns of setup
slack at the slow corner, so that the 15% higher wire capacitance of the
late kit update does not reopen it.

Macro clock lead
   The lead of a memory is the mean clock arrival at the partition's
   registers minus the arrival at the memory's clock pin. Four paths bound
   it at each corner, with the derates and uncertainties above. In the
   table, e is the earliest (e_min) or latest (e_max) data arrival at a
   memory input after the mean. It is the launching register's offset from
   the mean plus its clock-to-output and the path to the pin. r is the
   delay from the memory's clock pin to a capture register, and c is that
   register's offset from the mean.

   .. list-table::
      :header-rows: 1

      * - Path
        - Bound on the lead (ns)
      * - Write data, hold at the memory pin
        - at least hold + 0.05 - e_min
      * - Read data, setup at the capture register
        - at least r_max + setup + 0.25 - 8.333 - c
      * - Write data, setup at the memory pin
        - at most 8.333 - 0.25 - setup - e_max
      * - Read data, hold at the capture register
        - at most r_min - hold - 0.05 - c

   The kit's Liberty gives these figures. The memories' hold and setup
   depend on the edges at the clock and data pins, and a slower clock edge
   raises the hold.

   .. list-table::
      :header-rows: 1

      * - Figure (ns)
        - Slow
        - Fast
      * - Memory data input (A_DIN) hold, sharp edges
        - 1.05
        - 0.41
      * - A_DIN hold at a bank gate's clock edge (0.55 ns at slow, 0.23 ns
          at fast) and a 50 ps data edge
        - 1.16
        - 0.42
      * - Address (A_ADDR) hold at that clock edge
        - 1.30
        - 0.50
      * - Largest setup at a memory input (A_MEN, A_WEN), sharp edges
        - 0.46
        - 0.21
      * - sg13g2_sdfrbpq_1 clock-to-output, 0.1 ns clock edge, 1 fF, with
          the early derate
        - 0.30
        - 0.12
      * - 512x64 memory clock-to-output (A_DOUT)
        - 6.31 to 6.73
        - 2.32 to 2.48
      * - 256x64 memory clock-to-output
        - 5.04 to 5.46
        - 1.85 to 2.01

   The write hold sets the lower bound. A register at the mean that drives
   a data pin over a short wire gives an e_min of about its clock-to-output.
   The lead must then be at least 1.05 + 0.05 - 0.30 = 0.80 ns at slow with
   sharp edges, and 1.16 + 0.05 - 0.30 = 0.91 ns at the edge that a bank
   gate gives its two memories. At fast it must be at least 0.41 + 0.05 -
   0.12 = 0.34 ns, and 0.50 + 0.05 - 0.12 = 0.43 ns at the address pins.
   The hold time alone (1.05 and 0.41 ns) is not the bound, because the
   launching register's clock-to-output comes off it. A launching register
   clocked after the mean lowers the bound further.

   The read setup needs no lead. At slow the 512x64 memory's clock-to-output
   is at most 6.73 x 1.05 = 7.07 ns. With the capture register beside the
   pin (setup about 0.33 ns) and 0.25 ns of uncertainty, the path fits the
   8.333 ns cycle with about 0.7 ns to spare, and the lead adds to that.

   The upper bounds are loose. The write enables fan out through buffers and
   reach the memory pins up to 2.4 ns after the mean at slow, so write setup
   allows a lead of 8.333 - 0.25 - 0.46 - 2.4 = 5.2 ns even at the largest
   setup time. The read hold at the capture register allows the memory's
   shortest clock-to-output with the early derate, less the register's hold
   (about -0.24 ns at slow and -0.10 ns at fast) and 0.05 ns. That is about
   6.0 ns at slow and 2.2 ns at fast for the 512x64 memories, and 4.9 and
   1.8 ns for the pedestal memory.

   The clock report (``make clock-report``) computes the four bounds for
   each memory from the routed database, in each mode and at each corner,
   and fails a lead outside them. It takes each clock pin's mid arrival and
   leaves out the credit for the common clock path, so its margins are
   smaller than sign-off's hold slack at the same pins (0.124 ns against
   0.209 ns at bank 0 at slow). In ``func`` the tree of run P8 gives:

   .. list-table::
      :header-rows: 1

      * - Memory
        - Slow lead (ns)
        - Slow bounds (ns)
        - Fast lead (ns)
        - Fast bounds (ns)
      * - Bank 0
        - 1.024
        - 0.900 to 5.893
        - 0.456
        - 0.377 to 2.191
      * - Bank 1
        - 1.024
        - 0.897 to 5.987
        - 0.456
        - 0.378 to 2.186
      * - Bank 2
        - 0.872
        - 0.627 to 5.863
        - 0.405
        - 0.273 to 2.129
      * - Bank 3
        - 0.875
        - 0.596 to 5.872
        - 0.408
        - 0.262 to 2.133
      * - Pedestal
        - 1.058
        - 0.623 to 4.943
        - 0.475
        - 0.302 to 1.796

   Banks 2 and 3 are clocked 0.15 ns later than banks 0 and 1, but the
   registers that drive them are clocked later still, so their lower bound
   falls by more than their lead. In ``shift`` the setup bounds grow with
   the 40 ns period, and the others stay the same.

Port budgets
   Every partition port is registered beside its pin. The partition's
   budgets are the project's own, and the top's are the requirements'.
   Where a path crosses the boundary the two parts add up to one cycle. The
   flat timing script checks that they compose on the routed layouts.

   .. list-table::
      :header-rows: 1

      * - Ports
        - Top pins
        - Partition pins
        - How they compose
      * - ``pix_q<q>_data`` to ``pix_data``
        - 3.3 ns in
        - 3.6 ns in
        - 0.3 ns of top buffer and wire in the north band, 4.48 ns left
          to the partition's input register
      * - ``pix_valid``, ``pix_sof``
        - 3.3 ns in
        - 4.3 ns in
        - 1.0 ns for up to 2.9 mm along the north band
      * - ``wr_*``, ``rd_valid``, ``rd_slot``, ``cfg_*``
        -
        - 4.5 ns in
        - The top's register and wire take at most 4.5 ns, and 3.58 ns
          remain inside the partition
      * - ``rd_done``, ``out_*``
        -
        - 4.5 ns out
        - The partition's register and wire take at most 3.58 ns, and the
          top gets 4.5 ns to its register
      * - ``dec_*``, ``dl_*``
        - 4.2 ns in
        -
        - 3.88 ns to the register beside the west pins
      * - ``lane<q>_*``
        - 3.0 ns in and out
        -
        - 3.47 ns of the 6.466 ns link cycle inside the top

   Minimum delays are 0 ns. The ports are driven by sg13g2_buf_4 and loaded
   with 20 fF. In ``shift`` every timed port has 10 ns each way. Budgets
   count from the mean clock arrival at each level's registers, so the
   H-tree must bring the partitions' registers to the same mean arrival as
   the top's.

Register arrivals
   A port register that is clocked away from its level's mean takes that
   time from its level's budget, from setup on one side of the register and
   from hold on the other. Each level times its port paths at the registers'
   own arrivals, so its own slack shows this, and the two budgets of a path
   across the boundary still add up to one cycle. The composition needs only
   that the partitions' registers reach the same mean arrival in the flat
   design as the top's, which the flat timing script measures. So the
   project sets no window of its own on the registers. Sign-off holds every
   port register within 0.5 ns of its level's mean in ``func`` (3% of the
   period or 500 ps, since both levels hold memories or blocks), and the
   clock report gives the spread of all registers as a figure. A window of
   0.30 ns is sign-off's figure for a block without them (2% of the period
   or 300 ps) and does not apply here. At slow the registers of run P8
   spread over 0.572 ns and the top's core registers in run T6 over
   0.823 ns, while their port registers lie within 0.20 and 0.17 ns of the
   mean.

Clock slew
   The constraints set no clock path slew limit. Sign-off holds every pin
   to the Liberty limits (0.595 ns at a memory's clock pin at slow) and the
   registers' clock pins to 150 ps at the typical corner. A slower edge at a
   memory's clock pin raises its hold time, and the lead's bounds above
   read the hold at the slew that the tree gives.

   One limit is the project's own, at each partition's clock pin in the top.
   The partition's timing view gives its clock latency for a sharp edge at
   ``core_clk``, and the top's tree is balanced to that latency. A slower
   edge delays every register of the partition against the view, which
   neither level's sign-off sees. The minimum budgets of both levels are
   0 ns, so that delay comes off the hold of every path into the partition.
   The plan lets it take at most the 50 ps of hold uncertainty. On the
   routed partition of run P8 that is reached at a slew of 0.14 ns at slow
   and 0.32 ns at fast:

   .. list-table::
      :header-rows: 1

      * - Slew at ``core_clk`` (ns)
        - Mean register arrival, slow (ns)
        - Mean register arrival, fast (ns)
      * - 0
        - 2.395
        - 1.107
      * - 0.14
        - 2.445
        - 1.133
      * - 0.32
        - 2.492
        - 1.157
      * - 0.857
        - 2.597
        - 1.211

   The clock report fails a partition clock pin whose slew is higher, and
   gives the worst slew at register, memory and partition clock pins as
   figures at each corner. In run T6 the partition pins see 0.60 to
   0.86 ns at slow and 0.23 to 0.33 ns at fast, which delays the partitions
   by up to 0.20 ns at slow.

Decision path
   The decision path crosses the whole top, and every stage on it delays
   the release of a vetoed slot, so it has no more stages than these,
   counted from the cycle t in which the pins are sampled:

   .. list-table::
      :header-rows: 1

      * - Cycle
        - Stage
      * - t
        - ``dec_*`` sampled into the registers beside the west pins
      * - t+1
        - Carried along the strip to a transport register
      * - t+2
        - Carried on to the slot manager's input register, about 2.9 mm
          from the pins in all
      * - t+3
        - Tag matched against the eight slots, state updated

   The frame start path has one stage. ``pix_sof`` sampled in cycle s is
   registered in the slot manager after a run of about 1.5 mm down the
   central channel, for which 4.78 ns are left after the 3.3 ns input
   delay, and it allocates in cycle s+1. A decision and an allocation in
   one cycle are ordered decision first, so a decision applies before a
   frame's allocation when it reaches the pins at least two cycles before
   that frame's ``pix_sof``. A slot that
   is vetoed can be taken by a frame that starts two cycles later, against
   the required five. ``+test=release`` measures this as
   ``slot_release_cycles``.

Throughput
~~~~~~~~~~

Frames every 129 cycles with every second frame accepted give one accepted
frame every 258 cycles, which is 120 MHz / 258 = 465 kHz. A full frame
decodes in 1,024 / 4 = 256 cycles, which leaves 2 cycles of margin. This is
why reads never wait on writes and successive slots follow with no gap. At
3 or 2 pixels per cycle a frame takes 596 or 512 cycles, and the accepted
rate would settle near 201 or 234 kHz. Note that each pedestal row written
during a frame's decode takes a pair of cycles, which is the whole margin,
and each register packet committed during a burst delays the next slot
start by at least 16 cycles. With a one-pair packet during every accepted
frame, accepted frames are lost, and with one during every fourth the rate
is 461 kHz.

A lane carries 32 bits at 150 MHz, which is 40 bits per core cycle. A frame
at 60% of its 16,384 raw sample bits is 9,830 payload bits plus 128 bits of
header, trailer and CRC, and needs 9,958 / 40 = 249 of the 258 cycles. The
reader produces 64 raw bits a cycle, so the lane is the limit wherever the
output is denser than 40 / 64 = 62.5%. A run of four rows at full density
(2,112 bits with width codes) outruns the lane by about 830 bits in its 32
cycles, which the FIFO's 1,024 bits absorb.

The throughput is therefore stated for frames whose output is at most 60%
and in which one limit holds for the whole frame. Either no run of four read
rows is over 62.5%, so the reader sets the pace, or the lane sets it
throughout. A frame with a window over rows 0 to 17 at 16 bits gives 9,504
payload bits (58%). Its other 14 rows are skipped, so it is lane-limited at
about 241 cycles. A frame whose windows put dense rows ahead of a long
sparse run that is still read can take more than 258 cycles, and that case
stays open.

The sustained workload (``+test=workload``) uses frames of 55% to 60% with
no run of four rows over 62.5%. It prints ``accepted_frame_rate_khz``,
``accepted_frames_lost`` and ``output_bits_pct``, and runs/ records them.

Power and IR drop
~~~~~~~~~~~~~~~~~

Idle standard-cell power (clocks running, no frames, no drain) must stay at
or below 15% of full load. When idle, the branch gates in the partitions
and framers are closed, so only the trunks of the trees and the ungated
registers toggle. The pixel bus can still toggle between frames, because
``pix_valid`` alone marks a word. Each pixel input register is therefore
placed under its pin, so that only the short wire from the pin to the
register toggles while the register's gate is closed. The workload run
prints a full-load window and an idle window. Sign-off's power check reads the full-load window and the project's
own script reads the idle one, and runs/ records both figures.

Static IR drop is limited to 3% per rail. The drops of the two levels add,
so 1.0% is given to the partition, from its TopMetal1 pins to the cell rails
and macro pins, and 2.0% to the top, from its feeds to the partition pins
and the strip's cells. The top's TopMetal2 straps are fed only at the west
and east edges, where the chip's grid meets the block. They carry the whole
block's current from there, up to 3.3 mm to the middle of the die, which is
why the top takes the larger share. The routed partition of run P8 dropped
0.08%. Each level's analysis feeds its grid only where its parent does.

Area and cells
~~~~~~~~~~~~~~

The planned size is the one that release 1.0 measured in runs P12 and T10,
around which the outlines under `Floorplan`_ are fixed. The first estimates,
17,000 cells and 360,000 um2 per partition and 12,000 cells at the top, came
before any synthesis. Since then the RTL has gained pipeline stages for the
120 MHz clock, synthesis maps at the slow corner 15% inside the period and
without the cells that the late kit update bans, and the flow adds scan
flip-flops, a tie cell for each tied pin, fanout and slew buffers, the clock
tree, hold buffers and the repairs on the routed wires. Scan, the clock tree
and buffering are the largest of these, at about 67,000, 56,000 and 48,000
um2 per partition. *Area growth from synthesis to the routed design*
accounts for each cause in its section "Partition growth from the first
synthesis".

.. list-table::
   :header-rows: 1

   * - Item
     - Partition
     - Top
   * - Cells after synthesis
     - 33,960
     - 32,576
   * - Cells after routing
     - 43,766
     - 46,254
   * - Cell area after routing
     - 702,964 um2
     - 862,972 um2
   * - Core area, fixed
     - 2,640,170 um2, of which 693,590 um2 memories
     - 12,443,378 um2, of which 10,672,504 um2 partitions
   * - Utilization
     - 52.9%, cells and memories over the core
     - 48.7%, cells over the core outside the partitions

Both syntheses stay within the locked limits of 34,000 cells per partition
and 24,000 at the top, which sign-off allows synthesis to exceed by half.
``PIXELS_PER_CYCLE`` is 4. At 3 pixels per cycle the first synthesis came
nearest the first estimate, with 18,609 cells, but the partition then reads
a slot in 596 cycles. Only 4 decodes a frame within the 258 cycles that
`Throughput`_ allows, so 4 was kept for the accepted frame rate. *First
synthesis and the choice of pixels per cycle* gives the counts at each
value.

The framer FIFOs hold 4,160 flip-flops (4 lanes x 16 entries x 65 bits).
Without a clock gate on each FIFO entry, every storage bit would need a hold
multiplexer, and the top would grow to 16,000 cells or more. Hold buffers
must stay under 10% of the cell area at each level. The 53% utilization
leaves room to upsize cells in place during the ECO of the late kit update.
