Area growth from synthesis to the routed design
===============================================

The partition synthesizes to 33,960 cells and is routed with 43,766 cells of
702,964 um2, against 22,929 cells and 393,689 um2 in its first synthesis
(run P1). This record counts the cells and their area by class at every
stage database of both levels, and accounts for the partition's growth by
cause.

Runs
----

The databases are those of a rebuild of release 1.0 (runs P12r and T10r in
the run table): the sign-off targets of both levels, frozen and ECO, with
the release's thread counts, in a clean checkout of tag v1.0, whose flow
and RTL are those of commit 349e67d.
The partition's repair rounds gave P12's setup figures (-1.552, +0.362,
+0.291 and +0.273 ns), and its sign-off said ``SIGNOFF PASS roi_quad: 29
passed`` with P12's setup, hold, cell area and wire length. The top repeated
T10 in the same way. No checksum of P12's or T10's databases was kept, so
the rebuild is not shown to be them byte for byte.

``scripts/area_growth.tcl`` reads every stage database of one level and
sorts the standard cells into classes. Memories, partitions and fillers
are left out. It was run on the rebuild's results folders
(``build/flow/roi_quad/results`` and ``build/flow/roi_top/results`` of its
checkout) as::

   AREA_RESULTS=build/flow/roi_quad/results openroad -no_init -exit -threads 1 scripts/area_growth.tcl

``make area-growth`` runs it on both levels of your own build. The classes are:

* scan flip-flops and plain registers, by the scan data pin of the master
* clock gates, by the gated clock pin
* clock tree buffers and inverters, found by tracing every register, gate,
  memory and partition clock pin back to the ports, and every buffer whose
  input is on a traced net (the tree builder's dummy loads)
* hold buffers, which hold repair names ``hold<N>``, and any delay cell
* repair cells, every other cell that synthesis did not write: the
  resizer's buffers and the flow's own port, channel mouth and limit buffers
* tie cells and antenna diodes, by master
* logic, every other cell that synthesis wrote, at its current size

The script fails on a missing or unreadable database or Liberty file, or a
cell named as a hold buffer that is not one. On a copy of the partition's
results without the clock tree database it stopped before reading any
stage, with exit status 1::

   FAIL  area growth: no database build/area_missing/4_cts.odb

Partition by class and stage
----------------------------

Each entry is cells / um2. The routed column is the database after the
third repair round, which ``6_final.odb`` repeats.

.. list-table::
   :header-rows: 1

   * - Class
     - Synthesis
     - Floorplan, before scan
     - Floorplan, scan
     - Placed
     - Clock tree
     - Global route
     - Detailed route
     - Routed
   * - Scan flip-flops
     - 0 / 0
     - 0 / 0
     - 4,593 / 291,674
     - 4,593 / 291,674
     - 4,593 / 291,674
     - 4,593 / 291,674
     - 4,593 / 291,674
     - 4,593 / 291,688
   * - Plain registers
     - 4,593 / 225,006
     - 4,593 / 225,006
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - Clock gates
     - 15 / 463
     - 15 / 463
     - 15 / 463
     - 15 / 463
     - 15 / 463
     - 15 / 463
     - 15 / 463
     - 15 / 463
   * - Clock tree buffers and inverters
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 1,424 / 55,989
     - 1,424 / 55,989
     - 1,424 / 55,989
     - 1,444 / 56,482
   * - Hold buffers
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 462 / 4,191
     - 1,031 / 9,353
     - 1,031 / 9,353
     - 1,059 / 9,607
   * - Repair cells
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 4,752 / 44,758
     - 4,752 / 44,774
     - 4,820 / 46,374
     - 4,820 / 46,374
     - 4,927 / 47,868
   * - Tie cells
     - 25 / 181
     - 4,915 / 35,671
     - 4,915 / 35,671
     - 4,911 / 35,642
     - 4,911 / 35,642
     - 4,911 / 35,642
     - 4,911 / 35,642
     - 4,911 / 35,642
   * - Antenna diodes
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 169 / 920
     - 209 / 1,138
     - 280 / 1,524
   * - Logic
     - 29,327 / 293,813
     - 26,537 / 259,541
     - 26,537 / 259,541
     - 26,537 / 259,559
     - 26,537 / 259,559
     - 26,537 / 259,664
     - 26,537 / 259,664
     - 26,537 / 259,690
   * - Total
     - 33,960 / 519,463
     - 36,060 / 520,680
     - 36,060 / 587,348
     - 40,808 / 632,095
     - 42,694 / 692,292
     - 43,500 / 700,079
     - 43,540 / 700,297
     - 43,766 / 702,964

From stage to stage:

* At the floorplan the resizer removes the 2,790 buffers that ABC put in
  synthesis (``RSZ-0026 Removed 2790 buffers``, 34,272 um2) and gives every
  tied pin a tie cell of its own (``RSZ-0042 Inserted 4202 tie sg13g2_tiehi
  instances``, and 713 tie-low cells). Of the tie cells, 3,876 hold high the
  reset pin of a register without reset, because every flip-flop of the
  library has a reset. Most of the others tie the memories' test and
  bit mask inputs.
* Scan replaces the 4,593 flip-flops by their scan twins, 14.5 um2 larger
  each (+66,668 um2, 12.8%).
* Placement buffers 799 nets for 764 fanout, 65 slew and 23 capacitance
  misses (``RSZ-0038 Inserted 3864 buffers in 799 nets``). With the later
  passes these are 4,039 buffers of 37,355 um2 in the routed partition. The
  289 port buffers and the 262 buffers at the channel mouths add 4,999 um2.
* The clock tree adds 1,424 cells of 55,989 um2: 1,091 tree buffers
  (49,488 um2), 288 dummy loads (4,460 um2), 41 delay buffers (1,860 um2)
  and 4 register tap buffers. Hold repair adds 462 buffers at this stage.
* Global route adds 569 hold buffers, 68 repair buffers and 169 antenna
  diodes.
* The three repair rounds add 226 cells of 2,667 um2: 107 repair buffers
  (limit, port and resizer buffers), 20 clock buffers, 19 of them for far
  clock sinks, 28 hold buffers and 71 antenna diodes. The rounds' swap of
  banned cells finds none, since the floorplan has already removed the
  drive-1 buffers that synthesis puts on assignments.

Synthesized logic keeps its count from the floorplan on and grows by only
149 um2 of resizing, so the flow's growth lies in added cells, not in
larger ones.

Partition growth from the first synthesis
-----------------------------------------

Four synthesis runs on one thread (S1 to S4), beside the rebuild's own
synthesis, separate the RTL from the method. They use the RTL of P1 (commit
df8b2e8) and the frozen RTL of release 1.0, by P1's method (Yosys alone) or
by the flow's synthesis. S3 and S4 were ``make quad-synth`` with a
``FLOW_VARIANT`` of their own, S3 with ``DONT_USE_CELLS`` holding only the
platform's own list and S4 with ``VERILOG_FILES`` naming P1's files.

.. list-table::
   :header-rows: 1

   * - Run
     - Synthesis
     - RTL
     - Cells
     - Cell area (um2)
   * - P1
     - P1's method, as recorded
     - df8b2e8
     - 22,929
     - 393,689
   * - S1
     - P1's method repeated (``read_slang``, ``synth``, ``dfflibmap`` and
       ``abc`` with the slow Liberty, memories as black boxes)
     - df8b2e8
     - 22,922 and the 5 memories
     - 393,674
   * - S2
     - P1's method
     - release 1.0
     - 24,412
     - 432,106
   * - S3
     - The flow's synthesis with the banned cells allowed, ABC's buffers
       left out
     - release 1.0
     - 30,841 (33,331 with 2,490 buffers)
     - 457,691 (487,380)
   * - Release 1.0 rebuild
     - The flow's synthesis, ABC's buffers left out
     - release 1.0
     - 31,170 (33,960 with 2,790 buffers)
     - 485,191 (519,463)
   * - S4
     - The flow's synthesis, ABC's buffers left out
     - df8b2e8
     - 28,663 (31,237 with 2,574 buffers)
     - 444,492 (483,347)

S1 and S2 ran these Yosys commands, with the slow Liberty of the standard
cells and of both memories::

   read_liberty -lib LIBERTY
   read_slang FILES --top roi_quad
   synth -top roi_quad
   dfflibmap -liberty LIBERTY
   abc -liberty LIBERTY
   opt_clean
   stat -liberty LIBERTY

S1 comes within 2 cells and 15 um2 of P1's record, and the account below
starts from it. ABC's buffers are left out of the
comparisons, since the floorplan removes every one of them.

.. list-table::
   :header-rows: 1

   * - Cause
     - Cells
     - Cell area (um2)
     - Measured from
   * - First synthesis, P1's method repeated (S1)
     - 22,922
     - 393,674
     -
   * - RTL changes up to the freeze: pipeline stages in the packer,
       calibration and memory captures, the registered subtrahend, and the
       packer's whole group a cycle (517 more flip-flops, 25,327 um2)
     - +1,490
     - +38,432
     - S2 against S1 (+40,699 um2 by the flow's synthesis, the rebuild
       against S4)
   * - The flow's synthesis: ABC's area script aiming at 7,083 ps, the
       units kept as hierarchy, one tie cell per module
     - +6,429
     - +25,585
     - S3 against S2
   * - The banned drive-1 cells kept out of synthesis
     - +329
     - +27,500
     - the rebuild against S3
   * - Tie cells, one for each tied pin
     - +4,886
     - +35,461
     - classes, the rebuild's synthesis to its routed database
   * - Scan flip-flops
     -
     - +66,682
     - classes
   * - Buffering and repair at placement, global route and the repair
       rounds, with resizing
     - +4,927
     - +48,017
     - classes
   * - Clock tree
     - +1,444
     - +56,482
     - classes
   * - Hold buffers
     - +1,059
     - +9,607
     - classes
   * - Antenna diodes
     - +280
     - +1,524
     - classes
   * - Routed partition
     - 43,766
     - 702,964
     -

Of the 11,038 cells between S1 (22,922) and the 33,960 of the rebuild's
synthesis, 1,490 come from the RTL, 6,429 from the flow's mapping,
329 from the ban and 2,790 are ABC's buffers. ``PIXELS_PER_CYCLE`` was 4 in
both. Scan, the clock tree and buffering take 171,181 um2 of the 309,290
um2 that the partition grew from its first synthesis.

The ban of the drive-1 cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The report prices every drive-2 twin of a banned cell at its Liberty area
over the drive-1 cell (buf_2 and inv_2 1.81 um2, nand2_2 and nor2_2
3.63 um2 more). In the routed partition that comes to 25,732 um2:

* 15,063 um2 in the synthesized logic (2,800 inv_2, 2,400 nand2_2 and 351
  nor2_2)
* 10,669 um2 in the 5,820 buf_2 and 60 inv_2 that placement, the tree, hold
  repair and the repair rounds added, an upper bound, since these tools
  choose drive 2 for their own loads as well

Synthesis with and without the ban differs by 27,500 um2, not 15,063,
because ABC maps around the banned cells with larger gates as well as
twins. With the ban it uses 3,239 more nand2b_1, 1,732 more nand3_1 and
1,578 more nor2b_1, in place of 6,937 nand2_1, 3,009 nor2_1 and 2,489
inv_1. The ban therefore costs about 27,500 um2 in synthesis and up to
10,700 um2 more in the flow's buffers, 3.9% to 5.4% of the routed cell
area. The delay cells that it also bans do not appear, since hold repair
uses buffers.

Top by class and stage
----------------------

The top's setup went from +0.054 ns after routing to -0.274 and +0.336 ns
in its two repair rounds, and its sign-off said ``SIGNOFF PASS roi_top: 30
passed`` with T10's setup, hold and cell area. Its routed database holds
46,254 cells of 862,972 um2.
The four partitions are left out. Each entry is cells / um2.

.. list-table::
   :header-rows: 1

   * - Class
     - Synthesis
     - Floorplan, before scan
     - Floorplan, scan
     - Placed
     - Clock tree
     - Global route
     - Detailed route
     - Routed
   * - Scan flip-flops
     - 0 / 0
     - 0 / 0
     - 6,745 / 428,334
     - 6,745 / 428,578
     - 6,745 / 428,579
     - 6,745 / 428,583
     - 6,745 / 428,583
     - 6,745 / 428,583
   * - Plain registers
     - 6,745 / 330,429
     - 6,745 / 330,429
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - Clock gates
     - 113 / 3,485
     - 113 / 3,485
     - 113 / 3,485
     - 113 / 3,485
     - 114 / 3,516
     - 114 / 3,516
     - 114 / 3,516
     - 114 / 3,516
   * - Clock tree buffers and inverters
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 3,962 / 80,797
     - 3,962 / 80,797
     - 3,962 / 80,797
     - 3,993 / 81,572
   * - Hold buffers
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 136 / 1,234
     - 256 / 2,322
     - 256 / 2,322
     - 277 / 2,513
   * - Repair cells
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 5,906 / 58,375
     - 5,914 / 58,611
     - 6,009 / 61,307
     - 6,009 / 61,307
     - 6,060 / 62,136
   * - Tie cells
     - 9 / 65
     - 4,707 / 34,162
     - 4,687 / 34,016
     - 4,683 / 33,987
     - 4,683 / 33,987
     - 4,683 / 33,987
     - 4,683 / 33,987
     - 4,683 / 33,987
   * - Antenna diodes
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 1,232 / 6,706
     - 1,240 / 6,750
     - 1,251 / 6,809
   * - Logic
     - 25,709 / 278,451
     - 23,131 / 243,351
     - 23,131 / 243,351
     - 23,131 / 243,485
     - 23,131 / 243,496
     - 23,131 / 243,819
     - 23,131 / 243,819
     - 23,131 / 243,855
   * - Total
     - 32,576 / 612,431
     - 34,696 / 611,427
     - 34,676 / 709,187
     - 40,578 / 767,910
     - 44,685 / 850,221
     - 46,132 / 861,038
     - 46,140 / 861,082
     - 46,254 / 862,972

The top grows in the same steps as the partition. The floorplan removes
2,578 of ABC's buffers (35,100 um2) and adds 4,698 tie cells, 4,677 of them
on the reset pins of registers without reset, 4,160 of which are the
framer FIFOs' storage. Scan adds 97,905 um2 (16.0%) to its 6,745 flip-flops.
Placement buffers 1,008 nets for 809 fanout misses and adds 723 port
buffers. The clock tree takes 3,993 cells of 81,572 um2: 3,031 buffers that
the tree builder puts below the trunk (71,493 um2), 668 delay buffers that
balance the gated branches and the partitions (6,060 um2), 219 dummy loads
(2,119 um2), 44 buffers of the trunk, its taps and the partition clock
pins, and 31 that the repair rounds add for far clock sinks and fanout.
Hold buffers stay at 277 (2,513 um2, 0.29%). Of the 1,251 antenna diodes
(6,809 um2), 1,224 are placed before global route beside each partition
input pin and each gate that a partition output drives, since the
partition's abstract carries no antenna figures.

The top's first synthesis (T0, 15,976 cells without the slot manager and
the partitions) and its 32,576 cells today were not separated by cause as
the partition's were.

Not measured
------------

* Whether the rebuild's databases are those of P12 and T10 byte for byte,
  since no checksum of them was kept. The figures read here equal their
  records.
* The ban's cost beyond synthesis. The trials without the ban stopped at
  synthesis, so the buffers' share rests on the twin estimate above. What
  hold repair would have taken with the delay cells allowed was not tried.
* P1's own script, which was not kept. Its method was repeated from the
  description in *First synthesis and the choice of pixels per cycle*.
* The top's growth from its first synthesis by cause, and the ECO levels.
