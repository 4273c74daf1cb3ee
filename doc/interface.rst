Abutilon-ROI interface
======================

Abutilon-ROI (``roi_top``) buffers the frames of the four quadrants of a
64x64-pixel imager, decodes the frames that the trigger accepts, and sends
each decoded frame on one serial lane per quadrant. This document specifies
what you see at the ports of ``roi_top`` and of its partition ``roi_quad``,
the formats on those ports, and the outcome wherever two requests meet on
one slot, address or resource. It is written to verify from: every number
that a testbench needs is given here once.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - Core clock, 120 MHz (8.333 ns). Pixel, decision and downlink ports
       are sampled on its rising edge.
   * - ``link_clk``
     - in
     - Link clock, 150 MHz (6.666 ns), asynchronous to ``core_clk``. The
       lane ports are sampled and driven on its rising edge.
   * - ``core_rst_n``
     - in
     - Core reset, asynchronous assertion, active low.
   * - ``link_rst_n``
     - in
     - Link reset, asynchronous assertion, active low.

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain, followed by one register stage at every
partition boundary and at the top, so that every part of a domain leaves
reset in the same cycle. The partitions receive the synchronizer's output on
their ``rst_n`` pin and add the register stage inside. Both clocks must run
while a reset is low.

Release timing
   Count the rising edges of the domain's clock at which its reset pin is
   sampled high, starting at 1. The logic of the domain is out of reset
   after edge 3. The first pixel word, decision or downlink word that is
   accepted is the one sampled at edge 4 of ``core_clk``. Anything presented
   earlier is ignored and not counted. ``lane<q>_valid`` stays low up to
   edge 4 of ``link_clk``, so the first lane transfer is at edge 5 at the
   earliest.

Minimum length
   Hold each reset low for at least 4 cycles of ``core_clk`` and 4 cycles of
   ``link_clk``, so that 4 rising edges of each clock sample it low. That is
   33.3 ns in functional use, where ``core_clk`` is the slower clock, and
   160 ns at the scan shift clocks. This is long enough for the
   synchronizers of both domains, the partition boundary registers and the
   synchronized copy that each domain keeps of the other's reset. Both
   resets together must be asserted once after power-up, since the SRAM
   wrappers and status counters have no defined state before it.

Core reset alone
   Every core register returns to its reset value, all slots become FREE,
   the tag count returns to 0, the settings return to their reset values
   and the settings version to 0. Pedestal memory keeps its contents.
   Each lane's link side sees the reset through a synchronized copy. It
   completes the handshake of the word that it presents (``lane<q>_valid``
   stays high until ``lane<q>_ready``), drops the rest of its FIFO, and, if
   the lane is inside a frame (it has sent a word of a frame but not its
   last), then presents one closing word with ``last`` and the cut flag (see
   `Lane frames`_). This holds also when the lane presents no word because
   its FIFO is empty. Because the link side sees the reset through a
   synchronizer, it may send up to two more words of the frame first, so a cut
   frame is always a leading part of the whole frame followed by the closing
   word. The link side then stays idle until the core reset has ended and a
   new frame arrives.

Link reset alone
   ``lane<q>_valid`` falls at once and every link register is cleared, so
   ``lane<q>_data`` and ``lane<q>_last`` are 0 while the link reset lasts. The
   core side of each lane sees the reset through a synchronized copy,
   empties its FIFO, and discards the rest of the frame in flight, and
   every frame whose data arrive while the link reset lasts. Decoding goes
   on, so slots are still read and freed. The core side starts again with
   the first frame whose first payload word arrives after it has seen the
   link reset end. The first frame that the lane sends after each link reset
   that its core side saw outside its own reset has the discard flag set in
   its header, whether or not data were discarded. A core reset clears a
   discard flag that no frame has carried yet. After a link reset that
   overlapped a core reset, the discard flag of the first frame is free.

Both resets
   Each domain behaves as above, and no closing word is sent, because the
   link side is itself in reset.

Modes
   ``test_mode`` = 1 holds every clock gate open and takes every internal
   reset straight from the reset pins, so that scan shift cannot reset
   logic, so hold both reset pins high during shift. ``scan_en`` selects
   shift. In functional use both are 0. The RTL ties ``scan_out`` to 0, and
   the chains exist in the netlist after scan insertion. Capture
   (``test_mode`` = 1, ``scan_en`` = 0) serves scan tests only and is not a
   mode that timing signs off.

Scan shift
   Shift runs both clocks at 40 ns (25 MHz). Present ``scan_in`` at most
   10 ns after a rising edge of the chain's clock. ``scan_out`` is valid at
   least 10 ns before the next rising edge. Each chain moves one bit at each
   rising edge of its clock.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Clock
     - Description
   * - ``pix_valid``
     - 1
     - in
     - core
     - Pixel words of all four quadrants are valid in this cycle.
   * - ``pix_sof``
     - 1
     - in
     - core
     - This cycle carries word 0 of a frame (with ``pix_valid``).
   * - ``pix_q0_data`` .. ``pix_q3_data``
     - 128
     - in
     - core
     - One word of eight samples of quadrant q.
   * - ``dec_valid``
     - 1
     - in
     - core
     - A decision is presented.
   * - ``dec_data``
     - 16
     - in
     - core
     - Bit 15: 1 accept, 0 veto. Bits 14:0: the tag.
   * - ``dl_valid``
     - 1
     - in
     - core
     - A downlink word is presented.
   * - ``dl_data``
     - 16
     - in
     - core
     - Downlink word (see `Configuration packets`_).
   * - ``lane<q>_valid``
     - 1
     - out
     - link
     - Lane q presents a word.
   * - ``lane<q>_data``
     - 32
     - out
     - link
     - Lane word (see `Lane frames`_).
   * - ``lane<q>_last``
     - 1
     - out
     - link
     - Last word of a lane frame.
   * - ``lane<q>_ready``
     - 1
     - in
     - link
     - The serializer takes the word in this cycle.
   * - ``scan_en``, ``test_mode``
     - 1
     - in
     -
     - Test controls.
   * - ``scan_in``, ``scan_out``
     - 20
     - in, out
     -
     - Scan chains. Chain 4q+k is chain k of partition q, 16 to 18 hold the
       top's core registers and 19 its link registers.

The pixel, decision and downlink ports have no ready: a word presented
outside reset is always taken. A lane word is transferred in a cycle in
which ``lane<q>_valid`` and ``lane<q>_ready`` are both high. Once
``lane<q>_valid`` is high, it and the word stay unchanged until the
transfer, except at a link reset. While ``lane<q>_valid`` is low outside a link reset,
``lane<q>_data`` and ``lane<q>_last`` carry no meaning.

Pixel input
-----------

A quadrant frame is 32 rows of 32 samples. It arrives as 128 words on 128
consecutive cycles, with ``pix_sof`` and ``pix_valid`` high on word 0 and
``pix_valid`` high on words 1 to 127. ``pix_sof`` without ``pix_valid`` is
ignored. The four quadrants share
``pix_valid`` and ``pix_sof``. Word w carries pixels 8w to 8w+7 in raster
order. Sample i of a word lies in bits 16i+15:16i, with the gain code in the
top two bits and the 14-bit code below them. Pixel p lies in row p/32 and
column p mod 32.

A complete frame takes 128 cycles, so a frame can follow the previous one
after 128 cycles at the earliest. ``pix_sof`` is allowed in any cycle,
including consecutive ones, and then breaks the frame in progress. A frame
is broken when ``pix_valid`` is low in one of its 128 cycles, or when
``pix_sof`` comes before its 128 words are complete. A broken frame keeps
its tag, is not decoded, frees its slot, and is counted as dropped. A frame
is counted once, so a frame that was already dropped, or vetoed while it was
written, is not counted again when it breaks. A
``pix_sof`` that breaks a frame also starts the next one, which can take
the broken frame's slot. ``pix_valid``
outside a frame is ignored.

Slots and tags
--------------

Each partition holds eight slots, and slot s of every partition holds the
same frame. The slot manager at the top gives each frame start a 15-bit tag,
which is the number of frame starts since the core reset, modulo 32,768. The
first frame after reset has tag 0. A slot is in one of these states:

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
   * - FREE
     - Holds nothing.
   * - WRITING
     - Receives its frame. It may hold a recorded accept.
   * - UNDECIDED
     - Holds a complete frame that has no decision.
   * - QUEUED
     - Accepted, and waits in the read queue.
   * - READING
     - Taken for reading by at least one partition.

Frame start
   At each frame start the slot manager first releases any UNDECIDED slot
   whose tag equals the new tag (counted as lost). It then takes the lowest
   numbered FREE slot. If no slot is FREE it takes the oldest UNDECIDED
   slot, whose frame is lost and counted. If no slot is FREE or UNDECIDED
   the frame is dropped and counted, and its tag is used all the same. Age
   is the order in which slots were taken, kept in a list of its own.

Decision
   A decision matches the slot that is WRITING with no recorded decision, or
   UNDECIDED, with its tag.
   QUEUED and READING slots never match, so they may share a tag with a
   newer frame after the tag has wrapped. A decision that comes after a
   newer frame with the same tag has started applies to that newer frame. An accept moves an UNDECIDED slot
   to QUEUED, at the tail of the read queue. A veto frees it. An accept for
   a WRITING slot is recorded, and the slot is queued when its last word
   has been written. A veto for a WRITING slot stops the write and frees
   the slot. A decision that matches no slot, including a second decision
   for one tag, is ignored and counted.

Read queue
   Accepted slots are read in the order in which they were queued. A
   recorded accept is queued when the write ends, so an accept that comes
   later for an UNDECIDED slot can be read first. Where a decision and the
   end of a write queue two slots in one cycle, the decision's slot comes
   first. Each
   partition reads the queue through its own pointer, so the lanes may
   drain at different rates. A slot returns to FREE when all four
   partitions have finished reading it from memory. A slot freed by the
   last ``rd_done`` can be taken by a frame start from the next cycle on.

Decision timing
   The decision path at the top has three register stages and the frame
   start path one. A decision sampled at the pins in cycle t and a frame
   start sampled in cycle s are applied in cycles t+3 and s+1. Where they
   fall in one cycle, the decision is applied first. So a decision
   presented at least two cycles before ``pix_sof`` is applied before that
   frame's allocation, and one presented one cycle before, with it, or
   later is applied after it. In particular a slot that is vetoed in cycle
   t can be taken by a frame that starts in cycle t+2. The bench measures
   this figure as ``slot_release_cycles``. The last word of a frame, sampled
   in cycle s+127, ends its write in cycle s+128. A break by ``pix_valid``
   low sampled in cycle b is applied in cycle b+1, after a decision applied
   in that cycle.

Pairs that meet
   The outcome of each pair of events on one slot follows from the rules
   above. The cases that tests must cover are:

   .. list-table::
      :header-rows: 1

      * - Events
        - Outcome
      * - Accept at t = s-2 for the oldest UNDECIDED slot, all slots held
        - The slot is QUEUED, and the new frame takes the next oldest
          UNDECIDED slot, or is dropped if there is none.
      * - Accept at t = s-1 for the oldest UNDECIDED slot, all slots held
        - The new frame overwrites it; the accept is ignored.
      * - Veto at t, frame start at t+2, no slot FREE
        - The frame takes the vetoed slot.
      * - Accept or veto while the slot is WRITING
        - Recorded, or the write stops and the slot is freed.
      * - Two decisions for one tag
        - The first is applied, the second ignored.
      * - Frame start whose tag equals an UNDECIDED slot's tag (wrap)
        - That slot is released as lost before allocation.
      * - Frame start whose tag equals a QUEUED or READING slot's tag
        - Nothing happens to that slot.
      * - Every slot QUEUED or READING
        - The frame is dropped.

Configuration packets
---------------------

The downlink carries packets of 16-bit words. Words come with ``dl_valid``
and may have gaps. A packet takes effect only after its check word has
passed, so a bad packet changes nothing. Outside a packet, words whose top
four bits are not 0xC are ignored.

.. list-table::
   :header-rows: 1

   * - Word
     - Register packet
     - Pedestal packet
   * - 0
     - ``{4'hC, mask[3:0], 1'b0, 2'b00, count[4:0]}``
     - ``{4'hC, mask[3:0], 1'b1, 7'b0}``
   * - 1 ..
     - count pairs of address ``{11'b0, addr[4:0]}`` and data
     - row ``{8'b0, row[7:0]}``, then the pedestals of pixels 4row to
       4row+3
   * - last
     - check word
     - check word

``mask`` selects the quadrants that the packet writes. ``count`` is 1 to 8.
A header with another count, a nonzero reserved bit, or a zero mask makes the
packet bad at once, and the decoder looks for a header again from the next
word. An address word with a nonzero bit in 15:5 names an address outside
the map, so the packet is bad, but it still runs to its check word and is
counted once. Bits 15:8 of a row word are ignored. A packet has no time-out, so a packet cut
short takes the next words of the downlink as its own and most likely fails
its check. The check word is the CRC-16 with polynomial 0x1021, initial value
0xFFFF, no reflection and no final inversion, over all earlier words of the
packet, each taken as two bytes with the high byte first. A packet whose
check word differs, or whose register address is not in the map below, is
bad. Bad packets are counted.

A good register packet writes its registers into the staging copy of each
selected quadrant and then increments the 8-bit settings version, which
wraps. Every quadrant takes the new version, including those outside the
mask. Each partition applies the staged settings together at its next slot
start, or at once when it holds no slot to read, so that every pixel of a
slot is decoded with the settings applied at that slot's start. With a
commit pending, the next slot waits until the previous slot has left the
decode pipeline. At 4 pixels per cycle that costs 16 cycles when the lane
keeps up, and more when the lane holds the output back, so send register
packets between bursts. Where two
commits arrive before a slot start, the slot is decoded with the later set
and reports the later version. The version that was applied at a slot's start is sent at the end
of that frame's payload.

A packet's operations take effect in the partitions within 12 core cycles
after its check word is sampled: register writes in the staging copy, the
commit as pending settings and a pedestal row in the memory. A core reset
before then can lose them. Pedestal memory keeps only the rows already
written.

A good pedestal packet writes one row of the pedestal memory of each selected
quadrant. The write takes a cycle in which decode does not read that memory,
and decode pauses for one pair of cycles to give it. It takes effect from
the next read of that row. A frame during whose decode a row of its own
quadrant's pedestal memory was written carries the pedestal flag at the end
of its payload.

Quadrant registers
   All registers are 16 bits. Reset values give unit gain, no offset, and
   one window over the whole quadrant.

   .. list-table::
      :header-rows: 1

      * - Address
        - Name
        - Reset
        - Contents
      * - 0
        - ``GAIN0``
        - 0x1000
        - Factor for gain code 00, unsigned, 12 fractional bits
      * - 1
        - ``GAIN1``
        - 0x1000
        - Factor for gain code 01
      * - 2
        - ``GAIN2``
        - 0x1000
        - Factor for gain code 11
      * - 3
        - ``OFFSET1``
        - 0x0000
        - Offset subtracted at gain code 01, unsigned
      * - 4
        - ``OFFSET2``
        - 0x0000
        - Offset subtracted at gain code 11, unsigned
      * - 5
        - ``WIN_EN``
        - 0x0001
        - Bit w enables window w (bits 15:4 are ignored)
      * - 6 + 2w
        - ``WIN<w>_LO``
        - 0x0000
        - ``{3'b0, y0[4:0], 3'b0, x0[4:0]}`` (bits 15:13 and 7:5 are
          ignored)
      * - 7 + 2w
        - ``WIN<w>_HI``
        - 0x1F1F (w = 0), 0x0000
        - ``{3'b0, y1[4:0], 3'b0, x1[4:0]}`` (bits 15:13 and 7:5 are
          ignored)

   Addresses 14 to 31 are not in the map. x is the column and y the row.
   Window bounds are inclusive. A window whose x0 > x1 or y0 > y1 holds no
   pixel.

Decoding
--------

For each pixel of an accepted frame, with gain code g, code c (0 to 16,383)
and the unsigned 16-bit pedestal P of that pixel, the difference d is taken
as a signed number:

.. list-table::
   :header-rows: 1

   * - g
     - Difference d
     - Factor F
   * - 00
     - c - P
     - ``GAIN0``
   * - 01
     - c - ``OFFSET1``
     - ``GAIN1``
   * - 11
     - c - ``OFFSET2``
     - ``GAIN2``
   * - 10
     - invalid
     -

The result is r = (d * F + 2048) >> 12, with an arithmetic shift, limited to
-32,767 .. 32,767. A sample with gain code 10 is an invalid code of the
front end, and its result is -32,768, which no valid sample gives.

A pixel is kept when it lies in at least one enabled window. Kept pixels
are packed in raster order in groups of eight. Each group is a 4-bit width
code k (1 to 15) and eight fields of width k+1, which is the narrowest
two's-complement width, and at least 2, that holds all eight results. Every
field is sent most significant bit first. A
frame's last group is filled up with results of 0. After the last group
comes the end code 0000, then the 8-bit settings version, then the pedestal
flag (1 bit), then zeros up to the end of the 64-bit word. The bits run from
bit 63 of a partition output word downwards and continue into the next word.
A frame with no kept pixel is one word that starts with the end code. A
pedestal row is taken as written during a frame's decode when it is written
between the first and the last memory read of that frame. For a frame that
keeps no pixel the flag carries no meaning.

Reading skips each run of 16 pixels (half a row) that lies outside every
enabled window, so a frame whose windows cover part of the rows takes less
than 256 cycles to decode.

Lane frames
-----------

Every accepted tag gives exactly one frame on every lane, except a frame cut
by a reset and a frame that breaks while it is written. A frame is a sequence of 32-bit words:

.. list-table::
   :header-rows: 1

   * - Word
     - Contents
   * - H0
     - ``{8'hA5, q[1:0], discard, 6'b0, tag[14:0]}``
   * - H1
     - ``{lost[7:0], dropped[7:0], ignored[7:0], bad_packets[7:0]}``
   * - payload
     - Partition output words, each as two lane words, bits 63:32 first
   * - T0
     - ``{8'h5A, 7'b0, cut, words[15:0]}`` with cut = 0 and ``words`` the
       number of 64-bit payload words
   * - T1
     - CRC-32 of the frame, with ``lane<q>_last``

``discard`` is 1 in the first header after a link reset (see `Clocks and
resets`_). The four counters in H1 are the block's own, counted since
the core reset and wrapping at 256. They are sampled when the framer makes
the header, which is after the frame's tag has been issued to its partition
and before the first word of the frame leaves the lane:
lost (overwritten or released at a tag wrap), dropped (no slot, or broken),
ignored decisions and bad configuration packets.

The CRC is CRC-32 of IEEE 802.3 (reflected, polynomial 0xEDB88320, initial
value 0xFFFFFFFF, final inversion), over H0 to T0, each word taken as four
bytes with the most significant byte first. It is the value that zlib's
``crc32`` gives on those bytes.

The closing word after a core reset alone is ``{8'h5A, 7'b0, 1'b1,
16'h0000}`` with ``lane<q>_last``, and is not followed by a CRC.

Each lane has a FIFO of 16 words of 64 bits and a last bit between the core
and link clocks, with one further word held on each side of it. A full FIFO holds back the partition's output stream,
which pauses decoding in whole pairs of cycles. A lane held not ready long
enough stops its partition's reading, so accepted slots stay READING, the
slots fill, and later frames are first overwritten and then dropped, as
stated under `Slots and tags`_.

Throughput
----------

A frame decodes in at most 256 cycles plus a fill of the pipeline, and a
lane sends 40 bits per core cycle. With frames every 129 cycles and every
second frame accepted, one accepted frame arrives every 258 cycles. The
block then delivers every accepted frame, at 465 kHz or more, when each
frame's lane output is at most 60% of the raw sample bits, no pedestal row
is loaded and no register packet is committed during the burst, and one
limit holds for the whole frame: either
no run of four rows that are read holds more than 62.5% of their raw bits
(the reader sets the pace), or every such run holds at least 62.5% (the
lane sets the pace). A frame that puts dense rows ahead of a long run of
sparse rows inside its windows can take up to the lane time of the dense
part plus the decode time of the sparse part. That case is not covered by
the throughput target.

The sustained workload of the testbench offers frames every 129 cycles,
accepts every second one about two frame periods after it ends, keeps every
lane ready, and uses windows and data that give 55% to 60% of the bits with
no run of four rows over 62.5%. Over a steady window of at least 32
accepted frames it reports ``accepted_frame_rate_khz`` (frames delivered on
all four lanes per millisecond), ``accepted_frames_lost`` and
``output_bits_pct`` (payload bits over raw sample bits), and prints the
start and end of a full-load window and of an idle window.

Partition ports
---------------

``roi_quad`` is placed four times. Every port is registered beside its pin.
Its parameter ``PIXELS_PER_CYCLE`` (2 to 4) sets the width of the decode
datapath.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Description
   * - ``core_clk``
     - 1
     - in
     - Core clock.
   * - ``rst_n``
     - 1
     - in
     - Synchronized core reset, registered once more inside.
   * - ``test_mode``, ``scan_en``
     - 1
     - in
     - Test controls.
   * - ``scan_in``, ``scan_out``
     - 4
     - in, out
     - Scan chains.
   * - ``pix_data``
     - 128
     - in
     - Pixel word of this quadrant.
   * - ``pix_valid``, ``pix_sof``
     - 1
     - in
     - Pixel controls, as at the top.
   * - ``wr_valid``
     - 1
     - in
     - Write the delayed pixel word in this cycle.
   * - ``wr_slot``
     - 3
     - in
     - Slot of the write.
   * - ``wr_index``
     - 7
     - in
     - Word index 0 to 127 within the frame.
   * - ``rd_valid``
     - 1
     - in
     - Pulse: read slot ``rd_slot`` next.
   * - ``rd_slot``
     - 3
     - in
     - Slot to read.
   * - ``rd_done``
     - 1
     - out
     - Pulse: the oldest slot not yet reported has been read from memory.
   * - ``cfg_valid``
     - 1
     - in
     - A configuration operation for this partition.
   * - ``cfg_op``
     - 2
     - in
     - 0 register write, 1 pedestal row write, 2 commit with version.
   * - ``cfg_addr``
     - 8
     - in
     - Register address (op 0) or pedestal row (op 1).
   * - ``cfg_data``
     - 64
     - in
     - Register value in bits 15:0, pedestal row (pixel 4row in bits 15:0),
       or the version in bits 7:0 (op 2).
   * - ``out_valid``, ``out_ready``
     - 1
     - out, in
     - Output stream handshake.
   * - ``out_data``
     - 64
     - out
     - Packed payload word.
   * - ``out_last``
     - 1
     - out
     - Last payload word of a frame.

Write commands
   The slot manager sends a write command for each word of a frame that it
   writes: ``wr_valid``, ``wr_slot`` and ``wr_index`` arrive at the
   partition's pins two cycles after the pixel word arrives at its pins.
   Word 2j of a frame goes to bank A (macros 0 and 1) and word 2j+1 to bank
   B (macros 2 and 3), with samples 0 to 3 in the even macro and 4 to 7 in
   the odd one, at address slot*64 + j. Bank A is written only on even
   cycles of the partition's free-running phase bit, and bank B only on odd
   ones. When word 0 of a frame would fall on an odd cycle, ingest delays
   the whole frame by one more cycle.

Read commands
   The slot manager holds two credits for each partition. It sends
   ``rd_valid`` with the next queued slot while it has a credit, and gets
   the credit back when the partition's output stream has transferred that
   slot's ``out_last`` word to the framer. ``rd_done`` frees the slot in
   memory and comes earlier. At most two frames of a lane are therefore
   between issue and the end of their output, which bounds the framer's
   tag queue at two. The partition reads one slot at a time
   in pairs of cycles, bank A on odd cycles and bank B on even ones, so a
   read never meets a write on one macro. In each group of 16 pixels it
   reads pixels 0-3, 8-11, 4-7 and 12-15. A slot starts at its first memory
   read, which is when pending settings are applied. The partition starts
   the next slot in the cycle after the last read of the previous one, or,
   when a commit is pending, once the previous slot has left the decode
   pipeline.

Configuration bus
   Operations arrive one per cycle at most. Bits of ``cfg_addr`` and
   ``cfg_data`` that an operation does not use are ignored. A pedestal row
   write may come
   at any time, at most one every seven cycles; the partition holds it and
   writes it in the next pair of cycles in which decode does not read the
   pedestal memory, pausing decode for that pair. A commit makes the staged
   registers and the version pending; they are applied at the next slot
   start, or at once when no slot is being read.

Output stream
   A word is transferred when ``out_valid`` and ``out_ready`` are both high.
   Once ``out_valid`` is high, it and the word stay unchanged until the
   transfer. Every slot that is read gives exactly one run of words that ends with
   ``out_last``.
