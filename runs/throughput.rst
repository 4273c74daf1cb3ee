Throughput of the sustained workload
====================================

Runs B1 to B3 measured ``accepted_frame_rate_khz`` with the full testbench on
the RTL (``signoff run signoff/roi_top.toml --only design,bench``).

B1 (commit 6fd6800, behavioural stand-in for the slot manager) read 464.87
kHz against the goal of 465. The workload then drew new random data for
every frame, so each frame's lane time differed, and the fit of delivery
times over 35 frames moved by a few cycles with the data. The core clock was
also generated as two half periods rounded to the 1 ps grid, 8.334 ns in all::

    SIGNOFF clock core_clk 8.334000 13566
    workload: accepted frame rate 464.87 kHz is below 465 kHz

The bench was changed to repeat one frame and to split the period exactly
(4.166 ns and 4.167 ns). B2 then showed a real drift of about one cycle per
accepted frame (delivery 667 cycles after the frame start at first, 703
after 36 frames), 463.34 kHz. Probes at the partitions found that partitions
0, 2 and 3 read each slot in 256 cycles, while partition 1 lost a pair in
every second slot: its reader was held by the beat FIFO reservation. The
cause was the packer. It fed a group of more than 64 bits to its word
builder over two cycles, so at 4 pixels per cycle it had no spare cycle, and
the end code of a slot, landing across a word boundary, or the framer's
two-cycle pause between frames cost a cycle that was never recovered.

The fix (commit b4f90ea) lets the word builder take a whole group a cycle,
carries the end code on the last group, and adds a two-entry item queue.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Rate (kHz)
     - Delivery after frame start (cycles)
   * - B1
     - 6fd6800
     - 464.87
     - 665 to 669, data-dependent
   * - B2
     - 6fd6800, bench repeating one frame
     - 463.34
     - 667 rising to 703
   * - B3
     - b4f90ea and later
     - 465.13
     - 667, constant

The offered rate is one accepted frame every 258 cycles of 8.333 ns, 465.13
kHz, so B3 delivers every accepted frame as it is offered. The goal leaves
no margin above that rate, and a single pair lost per frame fails it.
