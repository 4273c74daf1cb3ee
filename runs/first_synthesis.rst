First synthesis and the choice of pixels per cycle
==================================================

Run P1 synthesized the partition RTL of commit df8b2e8 on its own with Yosys
(``read_slang``, ``synth -top roi_quad``, the slow Liberty, the SRAMs as
black boxes) at each value of ``PIXELS_PER_CYCLE``. Run T0 synthesized the
top's own units with the partition as a black box.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - ``PIXELS_PER_CYCLE``
     - Cells
     - Cell area (um2)
     - Flip-flops
     - Slot read (cycles)
   * - P1
     - ``roi_quad``
     - 2
     - 15,250
     - 279,771
     - 3,092
     - 514
   * - P1
     - ``roi_quad``
     - 3
     - 18,609
     - 327,477
     - 3,328
     - 596
   * - P1
     - ``roi_quad``
     - 4
     - 22,929
     - 393,689
     - 4,076
     - 256
   * - T0
     - ``roi_top`` without partitions and slot manager
     - 
     - 15,976
     - 397,391
     - 5,294
     -

By cell count alone, 3 comes nearest the 17,000 cells planned for a
partition. It was not chosen. At 3 a slot takes 596 cycles to read, so the
accepted rate would settle near 200 kHz against the 465 kHz that the
specification requires, and only 4 reads a slot within the 258 cycles that
the throughput budget allows. ``PIXELS_PER_CYCLE`` stays at 4, the cell
estimate is revised to the measured count, and the outline follows from the
measured area (run P2). The locked limit of 34,000 cells, with synthesis
allowed 1.5 times that, holds either way.

At the top, the FIFOs' 4,160 storage flip-flops came out as planned, with no
hold multiplexers (DR-10), but their 16-way read multiplexers took about
1,070 cells a lane against the 325 planned, and the CRC-32 units about 840
cells each. With the slot manager (2,732 cells) the top is about 18,700
cells before buffering, against 12,000 planned and the locked 24,000.

The partition at 3 pixels per cycle reads a slot in 596 cycles, not the 342
of the plan, because the reader issues a pair only when both of its reorder
entries are free. That value is not used, and the weakness is listed.
