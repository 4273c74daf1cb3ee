Power recovery for release 1.1
==============================

Release 1.0 draws 93.9 mW in the partition and 424.6 mW in the whole block
over the workload's full-load window (P12-E and T10-E, typical corner), and
the top's idle standard-cell power is 13.5% of its full load. Release 1.1
recovers power without moving the outlines, pins, memories or supply feeds
that chip integration places against. This record gives where the power of
release 1.0 goes, the fixes chosen from it, largest share first, and each
fix's figures before and after.

Breakdown of release 1.0
------------------------

Release 1.0 was rebuilt from tag ``v1.0`` in a fresh clone with an empty
build folder (runs P12r, T10r, P12r-E and T10r-E, the same make targets and
thread counts as the release). The rebuilt partition's sign-off repeats
P12's figures exactly: 92.146 mW, setup +0.273 ns, hold +0.025 ns.

``scripts/power_breakdown.py`` sorts each instance's power into classes and
units. The full load is sign-off's own figure for each instance
(``power/instances.tsv`` of the level's sign-off); the idle window comes
from the project's idle check (``scripts/check_idle_power.sh``), which now
writes each instance's power in both windows and marks the cells of the
clock network, found from each clock's source through buffers, inverters
and clock gates. The script fails when the idle check's full-load total
differs from sign-off's by more than 2%. The classes:

- clock tree buffers: buffers and inverters on the clock network. A net's
  switching power counts at its driver, so this class holds the clock
  wires and the clock pins' capacitance too.
- clock gates.
- registers: flip-flops and latches. A cell's internal power is one
  figure, so the register class holds the internal power of the clock pins;
  the idle window, in which the data stand still, shows that share.
- hold buffers (``hold<N>``), port buffers (``input<N>``, ``output<N>``),
  other buffers (repair), combinational logic, and memories or partitions
  apart.

A unit is the first part of an instance's hierarchical name. The tree
builder names its cells after the net that they drive, so a tree buffer is
given the unit in that name, and the partition's trees on its branch clocks
count as "(level)".

Partition, frozen (P12r)::

    Full load from sign-off's instance power: standard cells 62.855 mW, macros 29.291 mW; the idle check reads 62.194 mW (-1.1%)
    roi_quad: standard cells, full load 62.855 mW, idle 2.932 mW (4.7%); macros 29.291 / 0.002 mW

    Class                   Full (mW)   Share  Idle (mW)   Share
    clock tree buffers         23.564   37.5%      1.451   49.5%
    clock gates                 0.099    0.2%      0.012    0.4%
    registers                  24.680   39.3%      0.570   19.4%
    hold buffers                0.311    0.5%      0.327   11.1%
    port buffers                0.197    0.3%      0.115    3.9%
    repair buffers              7.445   11.8%      0.301   10.3%
    combinational               6.559   10.4%      0.156    5.3%

    Unit                          Full (mW)    tree+regs  Idle (mW)    tree+regs
    (level)                          26.455       24.582      2.085        1.494
    u_packer                          9.670        5.102      0.002        0.001
    u_beat_fifo                       7.152        4.301      0.001        0.001
    u_ingest                          5.238        4.462      0.411        0.397
    u_slot_mem                        4.576        3.756      0.279        0.059
    u_feeder                          2.430        1.296      0.010        0.003
    u_calibrate.g_lane[0..3]          6.244        3.970      0.000        0.000
    u_reader                          0.583        0.382      0.130        0.070
    u_pedestal                        0.474        0.474      0.000        0.000

Partition after the late kit update (P12r-E, the release 1.0 figure that
the 1.1 targets count from; sign-off on the updated kit, 93.878 mW)::

    Full load from sign-off's instance power: standard cells 64.588 mW, macros 29.290 mW; the idle check reads 63.910 mW (-1.1%)
    roi_quad: standard cells, full load 64.588 mW, idle 3.043 mW (4.7%); macros 29.290 / 0.002 mW

    Class                   Full (mW)   Share  Idle (mW)   Share
    clock tree buffers         23.981   37.1%      1.494   49.1%
    clock gates                 0.101    0.2%      0.012    0.4%
    registers                  24.910   38.6%      0.570   18.7%
    hold buffers                0.318    0.5%      0.333   10.9%
    port buffers                0.204    0.3%      0.119    3.9%
    repair buffers              8.177   12.7%      0.360   11.8%
    combinational               6.897   10.7%      0.154    5.1%

    Unit                          Full (mW)    tree+regs  Idle (mW)    tree+regs
    (level)                          27.052       25.003      2.156        1.536
    u_packer                          9.987        5.147      0.002        0.001
    u_beat_fifo                       7.373        4.305      0.001        0.001
    u_ingest                          5.410        4.544      0.411        0.397
    u_slot_mem                        4.731        3.783      0.313        0.059
    u_feeder                          2.548        1.308      0.010        0.003
    u_calibrate.g_lane[0..3]          6.362        4.014      0.000        0.000
    u_reader                          0.597        0.383      0.136        0.070
    u_pedestal                        0.484        0.484      0.000        0.000

The clock network and the registers' clock pins take three quarters of the
partition's standard-cell power, and the memories (29.3 mW) a third of the
whole. 1,131 of the tree's buffers are of drive 16 (the tree builder's
default list), each driving at most eight clock pins. The beat queue and
the packer hold 1,778 of the 4,593 registers; they load on a push or a
finished group, yet their clock pins toggle in every cycle.

Top, at the tree stage of T10r (the idle check on ``4_cts.odb`` without
parasitics, see below; the breakdown from sign-off's power of
T10r-E was not made, since T10r-E's sign-off had not finished)::

    roi_top: standard cells, full load 38.606 mW, idle 5.246 mW (13.6%)

    Class                   Full (mW)   Share  Idle (mW)   Share
    clock tree buffers         10.308   26.7%      2.635   50.2%
    clock gates                 0.231    0.6%      0.063    1.2%
    registers                  18.587   48.1%      1.583   30.2%
    hold buffers                0.069    0.2%      0.055    1.0%
    port buffers                0.959    2.5%      0.905   17.3%
    repair buffers              3.575    9.3%      0.001    0.0%
    combinational               4.878   12.6%      0.003    0.1%

    Unit                          Full (mW)    tree+regs  Idle (mW)    tree+regs
    u_framer0..3                     30.522       22.120      0.544        0.540
    (level)                           6.965        5.913      3.687        2.738
    u_slot_manager                    1.055        1.039      0.950        0.949
    u_config_decoder                  0.065        0.054      0.066        0.054

At the top the idle power is the target. Of its 5.2 mW idle, 175 of the
slot manager's 451 registers were clocked in every cycle and took 0.9 mW
with their clock pins, and the drive-8 tree under the tap that clocks 142
of them another 0.5 mW. The 567 input buffers of the pixel bus take 0.9 mW, since the
workload toggles the bus between frames; sign-off wants a buffer at every
input port that switches. The trunk to the partitions' clock pins runs in
every cycle.

Fixes
-----

Each fix was judged at the tree stage first: a trial clone took the level
through ``make quad-grt`` (or the top's flow through its tree stage on the
release 1.0 partition's views) at four threads, and the idle check read the
tree stage's database. Given no parasitics, the idle check estimates them
from placement with the tool's default wire values, which are zero here
(EST-0018), so these figures hold the cells and their pins' capacitance
but no wire capacitance. They are lower than sign-off's, which reads the
routed wires, and compare one trial with another only in what the cells
and pins draw; a clock wire that a fix shortens is not counted.

.. list-table:: Partition trials at the tree stage
   :header-rows: 1

   * - Trial
     - Change
     - Full load (mW)
     - Idle (mW)
     - Setup after the tree's repair (ns)
     - Skew at slow (ns)
     - Hold buffers
     - Global route
   * - P12r
     - release 1.0
     - 50.455
     - 1.866
     - +0.008
     - 0.433
     - 462
     - no overflow
   * - PT1
     - tree buffers of drive 8 at most
     - 41.392
     - 1.480
     - +0.084
     - 0.545
     - 575
     - no overflow
   * - PT2
     - inferred clock gates in every unit
     - 44.812
     - 2.293
     - -0.037
     - 0.673
     - 1,002
     - 24 overflows (GRT-0116)
   * - PT3
     - both
     - 35.939
     - 1.479
     - +0.016
     - 0.732
     - 757
     - 20 overflows at the mouth of channel B

1. Tree buffers no larger than slew needs (largest share, adopted). The
   partition's tree now takes buffers of drive 2, 4 and 8 only
   (``CTS_BUF_LIST``), and clock nets split after the tree take drive 8.
   PT1 saves 9.1 mW (18%) of full-load standard-cell power at the tree
   stage and 0.4 mW idle, and meets setup after the tree's repair.
2. Clock gates inferred for the enabled registers of every partition unit
   (second share, not adopted yet). Synthesis gives a gate to each set of
   at least four registers that share an enable, as it does in the top's
   slot manager: 46 gates, 5,383 cells and 53,000 um2 fewer, since the hold
   multiplexers go. With the tree of fix 1 (PT3) the tree stage reads
   35.9 mW. The gated clocks and the enables add nets at the east mouth of
   channel B, where global routing overflowed by one track in 20 routing
   cells. With Metal3's adjustment at 0.35 in place of 0.4 the global route
   had no overflow, but the incremental route after its repair stopped with
   GRT-0232. A trial that left the feeder ungated diverged in global
   placement (GPL-0307). The channel's routing needs a fix of its own
   before this one is taken.
3. Slot manager clock gates in the RTL (top idle, adopted, commit
   1a5a282). Each slot's state, the age registers, the read queue and each
   partition's read pointers and credits now take a ``roi_clock_gate`` of
   their own, enabled when they change. At the top's tree stage (trial TT2)
   the idle power falls from 5.246 to 4.148 mW and the full load from
   38.606 to 37.931 mW: 10.9% of full load, from 13.6%. The slot manager's
   idle power falls from 0.950 to 0.161 mW.
4. Inferred clock gates in the framers, CRC units, FIFOs and configuration
   decoder (trial TT1, rejected). The full load falls from 38.6 to
   33.5 mW at the tree stage, but the idle power rises from 5.25 to
   5.45 mW, since the framers are already gated by branch when idle, so
   idle rises to 16.3% of full load. The whole block's power target is met
   by the partitions without it.
5. Top tree buffers of drive 4 at most, on top of fix 3 (trial TT3,
   rejected). The idle power falls from 4.148 to 3.891 mW at the tree
   stage, but the full load falls further, from 37.931 to 34.452 mW, so
   idle rises to 11.3% of full load. The tree's mean register arrival rises
   from 4.53 to 5.50 ns at slow.

What is left of the top's idle power at the tree stage of TT2 (4.15 mW):
2.38 mW in the level's clock network, of which 0.57 mW in 188 delay
buffers of drive 2 ahead of the 20 ungated register taps (chains of 1 to
17 buffers that balance the top's own registers, the synchronizers and the
decoder's input words to the partitions' internal latency), 0.22 mW in the
four drive-16 buffers at the partitions' clock pins, and the trunk; 0.90 mW
in the pixel bus's input buffers; 0.77 mW in registers, mostly the FIFO
pointer synchronizers and the decision and decoder input words, which run
whatever the load. Each of these runs at full load too, so lowering the
full-load clock power raises the ratio, as TT1 and TT3 show: the idle
target is met only by taking idle power away, not by lowering both.

On the routed databases, read the same way (cells and pins, no wire
capacitance): release 1.0's final partition (P12r) draws 51.014 mW at full
load and 2.250 mW idle, and P13 after its first repair round 41.848 mW and
1.685 mW, 18% and 25% less. P13's final database and sign-off had not
finished when this was written, so the signed-off power of the 1.1
partition is not known yet.


Release 1.1 record run
----------------------

The record run of release 1.1 (``make signoff``, runs P15, T11 and P15-E;
see *Repair rounds that keep unchanged paths*, section "Release 1.1 record
run", for its rounds and restarts) signed off the partition at both kit
states and stopped at the top, whose sign-off failed on output hold and
the link clock's port skew (see the run table). Its power figures, from
sign-off's power check (full load) and the idle power check on the same
databases with sign-off's typical parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Record run of 1.1
     - Target of 1.1
   * - Partition, frozen: sign-off power
     - 92.146 mW (P12)
     - 82.829 mW (P15), -10.1%
     -
   * - Partition, ECO: sign-off power
     - 93.878 mW (P12-E)
     - 84.610 mW (P15-E), -9.9%
     - at most 89.2 mW: met
   * - Partition, frozen: idle standard-cell power
     - 2.932 of 62.194 mW, 4.7% (P12)
     - 2.315 of 52.825 mW, 4.4% (P15)
     -
   * - Partition, ECO: idle standard-cell power
     - 3.043 of 63.909 mW, 4.8% (P12-E)
     - 2.511 of 54.588 mW, 4.6% (P15-E)
     - at most 15%, and at most 3.043 mW: met
   * - Top, frozen: sign-off power, partitions included
     - 416.4 mW (T10)
     - 378.79 mW (T11), -9.0%; 378.72 mW (trial T12)
     -
   * - Top, ECO: sign-off power, partitions included
     - 424.6 mW (T10-E)
     - not run
     - at most 403.4 mW
   * - Top, frozen: idle standard-cell power
     - 6.425 of 47.754 mW, 13.5% (T10)
     - 5.672 of 47.450 mW, 12.0% (T11); 5.634 of 47.380 mW, 11.9% (trial T12)
     -
   * - Top, ECO: idle standard-cell power
     - 6.610 of 49.105 mW, 13.5% (T10-E)
     - not run
     - at most 10%

The second record run (P16, P16-E and T13, see *Repair rounds that keep
unchanged paths*, section "Second record run") built the partition again
with the port hold uncertainty in its rounds. It signed off both
partition levels and stopped in the top's rounds:

.. list-table::
   :header-rows: 1

   * - Figure
     - P16 (frozen)
     - P16-E (ECO)
     - Target of 1.1
   * - Sign-off power
     - 82.933 mW
     - 84.618 mW
     - ECO at most 89.2 mW: met
   * - Idle standard-cell power
     - 2.414 of 52.929 mW, 4.6%
     - 2.514 of 54.595 mW, 4.6%
     - at most 15%, and at most 3.043 mW: met

P15 read 2.315 mW idle; the 0.1 mW between them was not broken down.

The ECO partition by class (``scripts/power_breakdown.py`` with sign-off's
instance power; the idle check reads the standard cells' full load 1.3%
below sign-off):

.. list-table::
   :header-rows: 1

   * - Class
     - P12r-E full (mW)
     - P15-E full (mW)
     - P15-E idle (mW)
   * - Clock tree buffers
     - 23.98
     - 14.81
     - 0.99
   * - Registers
     - 24.91
     - 24.89
     - 0.58
   * - Repair buffers
     - 8.18
     - 8.05
     - 0.37
   * - Combinational
     - 6.90
     - 6.97
     - 0.17
   * - Hold and port buffers, clock gates
     - 0.62
     - 0.60
     - 0.41
   * - Memories
     - 29.29
     - 29.29
     - 0.00

The tree of drive 8 at most takes 9.2 mW of the partition's 9.3 mW saving;
the rest of the partition is as in release 1.0. Four partitions then save
about 37 mW of the block's full load.

The frozen top by class (T11; the idle check reads 0.1% below sign-off):
clock tree buffers 13.95 mW full and 3.50 mW idle, registers 18.54 and
0.77, repair buffers 6.41 and 0.00, combinational 6.89 and 0.00, port
buffers 1.00 and 0.85, hold buffers 0.42 and 0.47, clock gates 0.26 and
0.09. The slot manager's gates hold its idle power to 0.16 mW (0.95 mW at
T10r's tree stage). The top's idle ratio falls from 13.5% to 12.0%, short of
the 10% target: 3.50 mW of its 5.67 mW idle power is the level's own clock
network, which runs whatever the load: the trunk across the 6.7 mm die to
the four partitions' clock pins, the delay chains that balance the top's
registers to the partitions' latency, and the ungated register taps. With
extracted wires it reads 3.50 mW, where the tree-stage trials, which count no
wire capacitance, read 2.28 mW. The pixel bus's input buffers (0.85 mW) and
the hold buffers behind them (0.47 mW) switch with the pixel bus, which
keeps running while no frame is accepted. Of the three fixes tried for the
top's idle ratio (slot manager gates, adopted; framer gating and a top tree
of drive 4, both rejected, since they lower full load more than idle), none
reaches 10%. Changes that could, none of them tried: gating the trunk to
the partitions while no frame is open, or stopping the pixel bus's buffers
while the bus is idle, each a change of the architecture's clocking or of
the block's interface.

Record run at 74bc81e (P17, T16, P17-E and T16-E)
-------------------------------------------------

The third record run (see *Release runs*, section "Release 1.1 record
run") signed off all four levels. Its power figures, from sign-off's power
check (full load) and the idle power check on the same databases with
sign-off's typical parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Frozen (P17, T16)
     - ECO (P17-E, T16-E)
     - Target of 1.1
   * - Partition: sign-off power
     - 92.146 mW (P12), 93.878 mW (P12-E)
     - 82.967 mW, -10.0%
     - 84.659 mW, -9.8%
     - ECO at most 89.2 mW: met
   * - Partition: idle standard-cell power
     - 3.043 of 63.909 mW, 4.8% (P12-E)
     - 2.412 of 52.963 mW, 4.6%
     - 2.588 of 54.638 mW, 4.7%
     - at most 15%, and at most 3.043 mW: met
   * - Top: sign-off power, partitions included
     - 416.4 mW (T10), 424.6 mW (T10-E)
     - 378.98 mW, -9.0%
     - 387.29 mW, -8.8%
     - ECO at most 403.4 mW: met
   * - Top: idle standard-cell power
     - 6.610 of 49.105 mW, 13.5% (T10-E)
     - 5.518 of 47.083 mW, 11.7%
     - 5.893 of 48.634 mW, 12.1%
     - at most 10%: missed

The idle check's split of the top's idle power on T16-E: clock 3.926 mW,
sequential 0.766 mW and combinational 1.200 mW (T16: 3.595, 0.766 and
1.156 mW). The clock share rises by 0.33 mW, most likely with the late update's
wire capacitance, which the update raises; the
cause named above, the level's own clock network that runs whatever the
load, stands, and the target stays in the pending list.
