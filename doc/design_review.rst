Abutilon-ROI design review
==========================

The architecture was reviewed before design work by working concrete cases
through it and recomputing its budgets. Rows DR-1 to DR-10 are the faults
found then. Rows DR-11 to DR-14 come from a second review of *Abutilon-ROI
design specification* after the architecture changed. Rows R-1 to R-8 come
from a review of the routed runs P8 and T6, read from their scripts, reports
and records. Each row gives the failing case, its severity, the fix or the
reason for none, and the testbench run or sign-off run that covers it. The
runs named here are in the run table, and their record is *Closure of both
levels from one scripted flow*.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - After an idle period with the ingest branch stopped, the first sign
       of a frame at the partition was the write command in cycle 3, so
       words 0 to 2 of the first frame of every burst were lost.
     - Serious
     - ``pix_valid`` and ``pix_sof`` enter each partition at its north edge,
       and the input register's clock gate is enabled straight from
       ``pix_valid``.
     - ``+test=burst``
   * - DR-2
     - A quadrant with every window disabled emitted nothing for a slot, so
       its lane skipped the tag or merged two frames under one header and
       CRC.
     - Serious
     - Every decoded slot ends with a word that carries ``last``, and a
       reserved width code (now 0) ends the groups.
     - ``+test=config``, with one quadrant's windows all disabled and with
       no pixel inside any window
   * - DR-3
     - The bank and reorder scheme held only at 4 pixels per cycle. At 3 a
       read needed both banks while one was written, and at 2 the
       two-entry reorder stage overflowed.
     - Serious
     - Reads stay 64-bit half words in A-then-B pairs for every value,
       pauses are whole pairs, and a reorder buffer of four half words
       feeds the narrower datapath.
     - The partition bench at 2, 3 and 4 pixels per cycle,
       ``+test=backpressure``
   * - DR-4
     - A frame whose decision never came stayed UNDECIDED. After 32,768
       frame starts its tag was given again, and one decision matched two
       slots.
     - Serious
     - At every frame start, an UNDECIDED slot with the new tag is
       released as lost (narrowed by DR-12). Age is kept in a list of its
       own.
     - The Murphi message model at a reduced tag width,
       ``+test=overflow``, ``roi_wrap_tb`` in ``tests/directed.sh``
   * - DR-5
     - The ``test_mode`` reset bypass sat before the partition's boundary
       register, which scan put on a chain, so shifted zeros cleared the
       partition.
     - Serious
     - ``test_mode`` selects the reset pin after the last register of every
       reset path.
     - The scan shift simulation through every chain, with zeros held in
       every reset register (``tests/scan_shift.sh``), with the routed
       delays at slow and fast. It fails when the bypass is removed, and
       passes through all 20 chains on runs P9 and T7, and P10 and T8.
   * - DR-6
     - At 3 or 2 pixels per cycle a frame decodes in 596 or 512 cycles
       against one accepted frame every 258, so the accepted rate settles
       near 201 or 234 kHz.
     - Serious
     - None in the design. The specification states that only 4 meets the
       target, and a smaller value leaves the target open with its figure.
     - ``+test=workload`` (``accepted_frame_rate_khz``)
   * - DR-7
     - A core reset alone cleared the link side with a frame in flight, so
       the serializer saw no ``last`` and appended the next frame, and a
       word could be withdrawn before its handshake.
     - Serious
     - On a core reset alone the link side completes the handshake of the
       word that it holds, then sends one closing word with ``last`` and
       the cut flag.
     - ``+test=core_reset``, ``+test=link_reset``, ``+test=resets_min``
   * - DR-8
     - The decision path is one cycle longer than the frame start path, so
       an accept one cycle before ``pix_sof`` lost its frame to an
       overwrite although "decision first" held at the slot manager.
     - Minor
     - The specification states the two-cycle window at the pins.
     - ``+test=release``, with all slots held and an accept for the oldest
       tag 0 to 3 cycles before ``pix_sof``
   * - DR-9
     - The macros' data input hold (1.05 ns at slow, 0.41 ns at fast) was
       more than the 0.8 ns clock lead, so all 1,280 macro data inputs
       failed hold at slow with OCV.
     - Serious
     - A macro clock lead of about 1.2 ns at slow, or one buffer for each
       data bit where the tree cannot give it, never a delay cell.
     - Hold at the macro inputs at both corners in the sign-off run, and
       the clock report's macro lead in runs/. After P8's fifth repair
       round the lead is 0.87 to 1.06 ns at slow and 0.405 to 0.475 ns at
       fast, short of the planned 1.2 ns, and hold at every memory input
       still passes at both corners without delay cells.
   * - DR-10
     - Without an enable flip-flop, each of the 4,160 FIFO storage bits
       needed a hold multiplexer, which put the top at 16,000 to 18,000
       cells.
     - Minor
     - Each FIFO entry has its own clock gate.
     - The top's first synthesis cell count in runs/
   * - DR-11
     - A window over rows 0 to 17 with 16-bit results gives 9,504 bits
       (58%), but the 14 dropped rows were still read, so the frame took
       about 324 cycles.
     - Serious
     - Reading skips half rows outside every window, so this frame is
       lane-limited at about 241 cycles. A frame whose windows put dense
       rows ahead of a long sparse run that is still read can still take
       over 258 cycles. That case stays open, and the throughput is stated
       only where one limit holds for the whole frame.
     - ``+test=rows``, which runs that window at the sustained rate
   * - DR-12
     - A tag wrap released a READING slot whose lane was stalled, and its
       frame was overwritten while it was read.
     - Serious
     - A tag match at a frame start releases only UNDECIDED slots, and a
       decision matches only WRITING and UNDECIDED slots.
     - ``+test=overflow`` (tag wrap with a stalled lane), the Murphi
       message model
   * - DR-13
     - A settings packet changed the windows in the middle of a frame.
     - Serious
     - Register writes are staged and applied together at the next slot
       start. Each frame's payload ends with the settings version applied
       at its start and a flag for a pedestal row written during its
       decode.
     - ``+test=config``, ``+test=windows``, ``roi_commit_tb`` in
       ``tests/directed.sh``
   * - DR-14
     - A 4-bit width code had 17 meanings, widths 1 to 16 and the end.
     - Serious
     - The minimum width is 2, code k means width k+1, and code 0 is the
       end.
     - ``+test=config`` with saturated results (width 16),
       ``+test=workload``
   * - R-1
     - The top's supply pins covered whole TopMetal2 straps, so the drop
       analysis fed every strap along its length (0.095% in T6), while the
       chip feeds them at the west and east edges. About 0.36 A over some 30
       VDD straps of 4.5 um x 6.5 mm, fed at both ends, drops about 2.5%.
     - Serious
     - The supply pins cover only the first and last 10 um of each strap.
       The straps are 10 um wide in pairs about 40 um apart, with five whole
       pairs over the south strip. The IR drop is shared as 1.0% inside each
       partition and 2.0% at the top.
     - The top's sign-off (ir) in run T7
   * - R-2
     - The top's tree was balanced against partition views without wire
       delay, to the middle of their earliest and latest clock paths: flat
       hold -0.747 ns at the partitions' inputs.
     - Serious
     - The views are written on extracted wires, and the abstract writes the
       mean clock arrival at the partition's registers, to which the top is
       balanced.
     - Flat timing in both modes at slow and fast, run T7
   * - R-3
     - Top idle power 20.7% of full load against 15%, mostly clock power of
       an ungated trunk and about 700 balancing buffers.
     - Serious
     - The slot manager's enabled registers get inferred gates, gated
       branches are delayed behind their gates, each partition clock pin has
       its own buffer, and the top's tree uses buffers of drive 8 at most.
       Each pixel register sits under its pin, so that the pixel bus's
       idle toggling drives no long partition wire.
     - The idle power check, trials T7a to T7f, run T7 (15.1%) and run T8
       (13.3%)
   * - R-4
     - Seven loads over 600 fF behind buffers that the last repair round's
       resizer judged on wire load models.
     - Serious
     - The repair rounds repeat until a check on the extracted wires finds
       no slew, load or fanout miss, with setup and hold met.
     - The electrical check of runs P9 and T7
   * - R-5
     - Setup -0.046 ns from ``lane2_ready``, which moved with each route.
     - Serious
     - The top's repair rounds aim at 0.15 ns of setup margin and stop only
       when setup is met on the extracted wires.
     - The top's timing in run T7
   * - R-6
     - The scan shift failed in a zero-delay simulation at a register behind
       one extra clock buffer, and the cause was not shown.
     - Serious
     - The shift runs with the routed database's delays from SDF at the slow
       and fast corners.
     - The scan shift check, run T7
   * - R-7
     - Partition at 55.8% utilization against 53%, with its outline derived
       from each synthesis.
     - Minor
     - Both outlines are fixed as numbers: a partition die of 1,633.92 x
       1,632.96 um (2.668 mm2) and a top of 6,684.48 x 1,874.46 um.
     - Runs P9 and T7
   * - R-8
     - ``pix_sof`` reaches every partition pin and is not read there.
     - Minor
     - It stays until an RTL change that a report calls for, for the reason
       given in the design specification under Floorplan.
     - The partition's sign-off (structure), with its allowed unread input
