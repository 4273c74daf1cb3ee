Partition clock tree and trial global route
===========================================

Run P5 took the partition through placement, clock tree and timing repair
(``make quad-grt``, commit f92b701), and tried
global routing.

Channels
--------

A trial global route of the placed partition gave 3,510 overflows, 2,689 of
them vertical over the memories, where Metal1 to Metal4 are blocked and
Metal5 carries the grid. Decode logic placed in the two channels and in the
band under the pedestal memory was wired straight across the memories.
The floorplan script now puts an inclusive region over each channel and
band beside the memory pins. The regions take the registers that drive or
capture the memory pins, their clock gates, and the tie cells; the global
placer keeps every other cell out. The regions are deleted before detailed
placement, after stray cells have been moved east of the memory column,
because detailed placement failed with them (DPL-0036).

.. list-table::
   :header-rows: 1

   * - Step
     - Overflow (vertical / horizontal)
   * - No regions
     - 3,510 (2,689 / 821)
   * - Regions with the pin registers only
     - 22,813 (16,693 / 6,120), tie cells pushed across the memories
   * - Tie cells added to the regions, no tree
     - 127 (126 / 1)
   * - With the tree and its repair buffers, stray cells moved east
     - 401 (370 / 31)

About five nets still cross each memory vertically (``samples``, the
``write_word`` fan-out buffers and feeder gates that take inputs from both
channels), and the channel mouths are short of horizontal tracks. The
global router did not converge (GRT-0116), so the run stops there, and no
detailed routing was started.

Clock tree
----------

The memory clock pins are taken off the clock net before the tree is built
and tied to their branch gate's output after it, so the memories are clocked
ahead of the registers without delay cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - Mean register arrival
     - 2.662 ns
     - 1.325 ns
   * - Skew at the registers
     - 0.442 ns
     - 0.227 ns
   * - Memory clock lead, bank A / bank B / pedestal
     - 1.057 / 0.991 / 1.103 ns
     - 0.493 / 0.477 / 0.501 ns
   * - Setup WNS / TNS after repair
     - -0.159 / -0.159 ns
     - +2.200 / 0 ns
   * - Hold WNS / TNS after repair
     - +0.044 / 0 ns
     - -0.049 / -0.483 ns
   * - Hold buffers
     - 674 cells, 6,115 um2, 1.03% of the cell area
     -

The lead comes within 0.2 ns of the plan's 1.2 ns at slow and meets the
memories' data input hold at both corners (0.04 to 0.07 ns of slack at the
memory inputs). The only setup miss is the clock-gating check of the
pedestal branch gate, whose enable arrives late because the gate sits early
in the tree. A few port paths of the ingest and configuration units miss
hold at fast, where repair stopped with RSZ-0064. Skew at the registers,
0.44 ns at slow, is more than the port budgets allow and is open.

Timing at placement
-------------------

With the regions, the capture registers stay in the channels and the
reorder buffer's registers in the logic column, so the paths between them
run about 800 um. The placement stage repairs only slew and capacitance, and
its report (run P6, the CI run of commit f92b701) reads a slow setup WNS of
-2.111 ns, TNS -15.6 ns, at ``u_feeder/beat_sample``. Timing repair after
the tree brings the partition to -0.159 ns (P5), on the one gating check.
Before the regions, placement read +1.061 ns (P4).

Global route without overflow
-----------------------------

Commit 730a774 moves the cells whose drivers or loads lie in two channel
regions, and any cell left over a memory, to the east edge of the memory
column, and gives each signal net with loads in two channels one buffer at
each channel mouth (260 buffers, mostly on ``write_word``). Metal5 keeps
more of its capacity for signals (adjustment 0.05). Nets crossing the
memories fell from 198 to 1 (``test_mode``). Run P7, a clean run from
synthesis of that commit (``make quad-report quad-grt``), routed globally
with no overflow::

    Metal2   142859   76456   53.52%   0 / 0 / 0
    Metal3   272642  134058   49.17%   0 / 0 / 0
    Metal4   352233   96752   27.47%   0 / 0 / 0
    Metal5   526286   87081   16.55%   0 / 0 / 0

.. list-table::
   :header-rows: 1

   * - Stage of P7
     - Slow setup WNS / TNS (ns)
     - Slow hold WNS (ns)
     - Fast hold WNS / TNS (ns)
     - Hold buffers
   * - Placement
     - -1.102 / -7.049
     - -0.806 (no tree)
     - -0.336 / -92.7 (no tree)
     - 0
   * - Clock tree and repair
     - -0.102 / -0.102
     - +0.049
     - -0.062 / -0.674
     - 649 (0.98%)
   * - Global route and repair
     - -0.214 / -0.259
     - -0.037
     - -0.216 / -0.507
     - 913 (1.38%)

The worst setup path is still the gating check of the pedestal branch gate.
Hold repair stopped with RSZ-0064 on about 150 endpoints led by the ingest's
``late_index`` registers, and skew at the registers on the routed
parasitics is 0.79 ns at slow, which the tree must bring down before
detailed routing.
