Wire estimate against extraction
================================

The partition lost its timing between global and detailed routing. In P12,
global route ended at +0.082 ns with no slew miss, while the stop rule of
the repair rounds read -1.552 ns, 22 slew and 18 load misses on the
extracted wires of the routed database, and the three repair rounds carried
all of the closure. This record compares the flow's wire estimate with the
extraction net by net on that routed database, and gives the cause and the
fix.

The database is the routed and filled partition before the first repair
round, ``5_3_fillcell.odb``, of a rebuild of release 1.0 from 74dae15,
whose sources differ from 349e67d only in documents. Its stop rule read the
figures of P12 exactly::

    Repair rounds: 5_3_fillcell FAIL setup -1.552 ns (target 0.250), hold -0.016 ns, slew 22, capacitance 18, fanout 4

The comparison is ``make quad-wire-estimate``
(``scripts/wire_estimate.tcl``). It measures every routed net's length on
each layer and its vias from the database, reads each net's total
capacitance and resistance from the slow corner's extraction that the first
repair round reads (``flow/common/extract.tcl``, OpenRCX with the kit's
rules, capacitance times 1.12 as sign-off scales it), and fits each layer's
values per micron to them by least squares over the 35,044 nets of 5 um and
more. It then sets each layer RC setting against the extraction in two ways:
as the routed length of each layer times the setting's values, and as the
tool's own estimate from the global route (``estimate_parasitics
-global_routing``), which is what the flow reads up to detailed routing. An
extraction with the technology LEF's via resistances, as sign-off sets them,
gave the same capacitance and resistance for every net.

Layer values
------------

Capacitance is at the slow corner, in fF/um. Resistance is in ohm/um, and
for a via in ohm.

.. list-table::
   :header-rows: 1

   * - Layer
     - Routed length (um)
     - Platform C
     - Extraction fit C
     - Platform R
     - Extraction fit R
   * - Metal2
     - 604,910
     - 0.169
     - 0.158
     - 2.535
     - 0.438
   * - Metal3
     - 1,042,596
     - 0.183
     - 0.175
     - 1.543
     - 0.441
   * - Metal4
     - 656,781
     - 0.166
     - 0.184
     - 0.631
     - 0.437
   * - Metal5
     - 481,188
     - 0.086
     - 0.226
     - 0.684
     - 0.440
   * - Via
     - 300,735 vias
     - 
     - 
     - 2
     - 20.1

The resistance fit repeats the kit's rules (0.44 ohm/um for a minimum-width
wire on Metal2 to Metal5) and the LEF's 20 ohm a via to within 1%. The
platform's values are a correlation over other designs. Its wire resistance
is 1.4 to 5.8 times too high and its via resistance 10 times too low, which
partly cancel on a long net. Its capacitance is within 8% on Metal2 to
Metal4, but Metal5 gets 0.086 fF/um, less than the kit's rules give an
isolated Metal5 wire (0.093 nominal) and well under the 0.226 fF/um that the
partition's Metal5 wires extract to. The platform's values are also nominal,
while sign-off times the slow corner's capacitance by 1.12.

Sign-off's own extraction of the rebuild's final database (``6_final.odb``,
after three repair rounds, setup +0.273 ns as in P12) gives values within 4%
of these: Metal2 0.156, Metal3 0.183, Metal4 0.185 and Metal5 0.219 fF/um,
0.44 ohm/um on every layer and 20.1 ohm a via.

Totals and figures
------------------

Each total is the sum of the nets' wire capacitance (pF) against the
extraction's. The nets out of the memory column are the 1,039 nets with pins
both in the column of memories and east of it: the write data into the
channels and the captured read data out of them.

.. list-table::
   :header-rows: 1

   * - Nets
     - Extraction (pF)
     - Platform, global route
     - Platform, routed lengths
   * - All 43,591
     - 528.2
     - -1.0%
     - -16.0%
   * - 3,059 over 200 um
     - 271.2
     - -21.3%
     - -23.9%
   * - 1,039 out of the memory column
     - 116.1
     - -32.2%
     - -33.8%
   * - 1,716 to a memory pin
     - 16.2
     - +8.1%
     - -10.1%

No routed wire crosses a memory, as the floorplan intends. The short nets
hide the error in the total, since the global route's lengths include its
routing cells' pin access and run about 28% over the routed lengths, while
the long nets, which carry 31% of their length on Metal5 against 17% for all
nets, lose a fifth of their capacitance.

The stop rule's figures under each set of parasitics, on the same database:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Slew misses
     - Load misses
   * - Extraction
     - -1.552
     - -3.128
     - 22
     - 18
   * - Platform's estimate from the global route
     - +0.082
     - 0
     - 5
     - 2

The slew misses are the 20 pins of ten feeder nets, up to 3.24 ns against
2.51 ns, and the pedestal memory's clock and one data input. The load misses
are the outputs of 15 capture registers, all but one of port A, at up to
0.38 pF against 0.30 pF, one gate of the slot memory, and two read data
outputs of the pedestal memory.

Worst nets
----------

Six of the worst nets by extracted slew, with the detailed route's and the
global route's lengths and the platform's estimate from the global route:

.. list-table::
   :header-rows: 1

   * - Net (driver)
     - Detailed route (um, Metal5)
     - Global route (um, Metal5)
     - C extracted / platform (fF)
     - Slew extracted / platform (ns)
   * - ``u_feeder/_0355_`` (nand3_1)
     - 909, 768
     - 950, 835
     - 237.8 / 86.4
     - 3.239 / 1.231
   * - ``u_feeder/_0498_`` (a22oi_1)
     - 884, 383
     - 914, 418
     - 228.0 / 115.9
     - 2.986 / 1.575
   * - ``u_feeder/_0013_`` (nand3_1)
     - 710, 637
     - 756, 670
     - 190.9 / 66.5
     - 2.755 / 1.088
   * - ``samples[19]`` (capture register)
     - 1,470, 978
     - 1,512, 994
     - 371.8 / 168.5
     - 2.394 / 1.114
   * - ``u_slot_mem/_059_`` (a21oi_2)
     - 1,366, 749
     - 1,375, 756
     - 320.2 / 167.0
     - 2.121 / 1.133
   * - ``u_feeder/_0328_`` (nand3_1)
     - 881, 106
     - 1,087, 137
     - 186.9 / 160.0
     - 2.568 / 2.214

The detailed router follows the global route's guides. On each of these nets
it keeps the layers of the global route, routes 1 to 19% shorter, and adds 2
to 10 vias at the pins, and none of them detours around a memory. The one
net that runs mostly on Metal3 (``u_feeder/_0328_``) is estimated to within
15%. Over the 39 nets that miss a limit or carry the most capacitance, the
platform's estimate gives a median 0.55 of the extracted slew (0.35 to
1.43).

Cause
-----

The platform gives Metal5 less than half the capacitance that the kit's
extraction finds on this partition, and the estimate is nominal where
sign-off's slow corner is 12% higher. The global router puts the partition's
longest nets, the feeder's write data into the channels and the captured
read data out of them, on Metal4 and Metal5, and the detailed router keeps
them there, side by side on neighbouring tracks. Every repair before
detailed routing sized and buffered those nets for half their load or less,
so the drivers, most of them of single drive, slewed up to 3.24 ns once the
wires were extracted. Global route guides, detours around the memories and
pin access are not the cause.

Fix
---

The partition now estimates its wires with its own layer values
(``flow/roi_quad/layer_rc.tcl``, read by every stage through
``LAYER_PARASITICS_FILE``):

.. list-table::
   :header-rows: 1

   * - Layer
     - C nominal (fF/um)
     - Rules, isolated / one free track / neighbours at minimum spacing
     - R (ohm/um)
   * - Metal1
     - 0.123
     - 0.086 / 0.169 / 0.267
     - 0.688
   * - Metal2
     - 0.141
     - 0.118 / 0.176 / 0.270
     - 0.440
   * - Metal3
     - 0.157
     - 0.097 / 0.172 / 0.270
     - 0.440
   * - Metal4
     - 0.164
     - 0.094 / 0.173 / 0.271
     - 0.440
   * - Metal5
     - 0.202
     - 0.093 / 0.172 / 0.269
     - 0.440

The capacitance of Metal2 to Metal5 is the extraction's fit divided by the
slow corner's 1.12. The rules' columns are a minimum-width wire over the
layer below it, with both neighbours at more than 2.5 um, at 0.42 um (one
free track) and at minimum spacing. Each fitted value lies within them, and
Metal5's, between one free track and minimum spacing, shows the bundled
routing. Metal1 carries no routing in the partition and takes the rules'
value at the spacing (about 0.68 um) at which Metal2's rules give Metal2's
fit. Resistance is the rules' value and each via the LEF's 20 ohm. Each
corner scales the capacitance as sign-off does (1.12 slow, 0.88 fast),
placement's single wire value is the layers' values weighted by routed
length (0.163 fF/um for signal and 0.152 fF/um for clock nets, against the
platform's 0.173 and 0.145), and the ECO scales the capacitance by the late
kit update's 1.15, as the update scales the platform's.

On the same routed database, the comparison with the new values:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Setup WNS / TNS (ns)
     - Slew misses
     - Load misses
     - C, all nets
     - C, nets over 200 um
     - C, nets out of the memory column
     - Slew of the 39 worst nets, median (range)
   * - Extraction
     - -1.552 / -3.128
     - 22
     - 18
     - 528.2 pF
     - 271.2 pF
     - 116.1 pF
     - 
   * - Platform, global route
     - +0.082 / 0
     - 5
     - 2
     - -1.0%
     - -21.3%
     - -32.2%
     - 0.55 (0.35 to 1.43)
   * - Partition, global route
     - -1.210 / -2.782
     - 10
     - 19
     - +10.5%
     - +2.4%
     - -0.8%
     - 0.92 (0.77 to 1.42)
   * - Partition, routed lengths
     - 
     - 
     - 
     - -3.8%
     - -0.3%
     - -2.6%
     - 

The estimate from the global route now holds the total capacitance of the
long nets to within 3% and gives the worst nets' slew to within 23% below
and 42% above the extraction, with the median 8% low. The feeder's nets,
with neighbours at minimum spacing along most of their length, stay up to
21% under in capacitance (``u_feeder/_0498_``, 180 fF against 228 fF). That
is inside the margins that placement, the tree and global route repair
with: a net that the estimate leaves at 70% of the 2.51 ns slew limit
extracts to at most 2.29 ns at the lowest ratio seen, 0.77. Net by net, the
fitted values on the routed lengths leave 90% of the nets over 100 um within
26% of their extracted capacitance.

The routed stage with the fix (run P13)
---------------------------------------

Run P13 took the partition of commit 18c2a7a with this fix applied (the
commits a8b0dda and 8420151 of the main branch; the tree of drive 8 at most
of *Power recovery for release 1.1* included) from
synthesis through detailed routing, at six threads. The global route read
setup +0.192 ns and hold +0.068 / +0.031 ns at slow and fast with no
overflow, and the stop rule of the repair rounds read on the extracted
wires of the routed database, before any round::

    Repair rounds: 5_3_fillcell FAIL setup 0.333 ns (target 0.250), hold -0.004 ns, slew 3, capacitance 4, fanout 3

against P12's -1.552 ns with 22 slew and 18 load misses. The first round
then read setup +0.480 ns, hold +0.024 ns and one fanout miss, and the
second +0.378 ns, +0.033 ns and the same fanout miss, so the
rounds now carry only small repairs, and setup at the routed stage reads
0.14 ns better than at global route instead of 1.63 ns worse.

The third round passed the stop rule (setup +0.440 ns, hold +0.035 ns,
no slew, load or fanout miss). Sign-off of the final database (``signoff
run signoff/roi_quad.toml``, the full run, six threads) passed 28 checks
and failed one, ``clocks``: three register clock pins slewed over the
150 ps limit at the typical corner, 167 ps at worst at
``u_ingest/late_valid``. They hang on a drive-8 branch buffer of the tree,
``clkbuf_2_3_0_core_clk_regs``, 200 um away. Its figures: setup
+0.440 ns, hold +0.004 ns, power 82.808 mW (P12: 92.146 mW, release 1.0's
frozen partition), cell area 674,920 um2. The repair rounds now give such
a buffer the next drive and count such pins in their stop rule (see
*Repair rounds that keep unchanged paths*, section "Partition trial
P14").

Metal5 kept off the memories (W1, W2)
-------------------------------------

Run W1 took the partition of commit c2a9745 from placement through global
and detailed routing with 4 threads (``make quad-route QUAD_CORES=4
QUAD_ECO_ROUNDS=0``), on the synthesized and floorplanned databases of the
rebuild, which the layer values do not change. Its stop rule on the routed
stage, before any repair round::

    Repair rounds: 5_3_fillcell FAIL setup -0.159 ns (target 0.250), hold 0.018 ns, slew 1, capacitance 3, fanout 6

Detailed routing of W1 ended with three Metal5 shorts between one net and
the VSS strap of the memories' grid that runs along bank 1's top edge::

    violation type: Short
        srcs: net:VSS net:u_slot_mem/net17465
        bbox = (395.8000, 1263.7200) - (396.0000, 1265.3200) on Layer Metal5

The net runs from a buffer that the global route's repair added in the logic
column to a gate in channel A. The comparison finds it as the one net of W1
that crosses a memory. Its guides ran along channel A on Metal3 and left the
channel at its mouth, but the detailed router laid it 350 um along bank 1 on
Metal5, south of the strap, where it could reach the channel only across the
strap. The router stayed at 2 to 4 markers from its eighth pass on. The
first repair round, which routes the whole block again, read setup -0.082
ns, no slew miss and one load miss, and left the same shorts. No wire of P12
crosses a memory. Metal5 over a memory is clear of the memory's own
obstructions, so only the straps kept wires off it, while the plan routes no
signal there. The routing stage now places a Metal5 obstruction over each
memory before global routing (``flow/roi_quad/route_setup.tcl``, commit
74bc81e). Run W2
repeated W1's global and detailed routing with it, on W1's placement and
tree.

.. list-table::
   :header-rows: 1

   * - Stage
     - P12
     - W1
     - W2
   * - Placement repair
     - 162 buffers in 157 nets
     - 195 buffers in 181 nets
     - W1's
   * - Global route repair
     - 68 buffers in 65 nets, 16 cells resized
     - 155 buffers in 114 nets, 44 cells resized
     - as W1
   * - Global route, setup / hold slow (flow's estimate)
     - +0.082 / +0.071 ns
     - +0.063 / +0.071 ns
     - +0.063 / +0.071 ns
   * - Global route, cells and hold buffers
     - 43,500 cells, 700,079 um2, 1.34% hold buffers
     - 42,936 cells, 697,116 um2, 0.45% hold buffers
     - as W1
   * - Routed stage, setup WNS / TNS (extracted)
     - -1.552 / -3.128 ns
     - -0.159 / -0.159 ns
     - -0.158 / -0.158 ns
   * - Routed stage, hold
     - -0.016 ns
     - +0.018 ns
     - +0.017 ns
   * - Routed stage, slew / load / fanout misses
     - 22 / 18 / 4
     - 1 / 3 / 6
     - 1 / 3 / 6
   * - Router markers after detailed routing
     - 0
     - 3
     - 0
   * - Detailed routing time
     - 18 minutes at 14 threads (the rebuild)
     - 47 minutes at 4 threads
     - 26 minutes at 4 threads

The slew miss left is the pedestal memory's clock pin (0.66 ns against its
own 0.60 ns), which P12 also missed. The load misses are three capture
registers' outputs at 0.31 pF against 0.30 pF. The fanout misses are
``test_mode`` and five cells over eight loads, which the stop rule counts
with ``test_mode`` free (four in P12). The comparison on W2's routed
database reads the extraction's per-layer values within 8% of P12's (Metal5
0.222 fF/um at slow), and the partition's estimate from the global route
within 2.3% of the extracted capacitance of the 3,106 nets over 200 um.
Setup on the routed stage is 1.39 ns better than P12's.

The three capture registers drive ``samples[201]``, ``samples[65]`` and
``samples[140]``, which run 895 to 961 um on Metal3 beside the other read
data bits. Their Metal3 extracts to 0.27 to 0.28 fF/um at slow, against
0.176 in the estimate and near the rules' 0.30 for neighbours at minimum
spacing on both sides. The estimate gave them 0.22 pF, under the 20% margin
of the capacitance repair, so the repair left them. A per-layer value cannot
tell a wire in a bundle from a lone wire, and such nets stay for the repair
rounds on extracted wires. The global route's estimate of setup is now 0.22
ns above the extraction's (+0.063 against -0.158 ns), where it was 1.63 ns
above in P12.

What W1 and W2 did not check
----------------------------

* Sign-off did not run on W1 or W2, which stop before the final stages.
  The routed stage's figures are the stop rule's, on the flow's own
  extraction, which equals sign-off's on the same database. Whether
  sign-off's routing check accepts the Metal5 obstructions over the
  memories, where the grid's own straps lie, is not shown.
* The repair rounds and the final stages were not run to the end with the
  fix, so the number of rounds that the partition now needs, its area and
  its idle power at sign-off are not known.
* The top keeps the platform's layer values, and its own wires were not
  compared with their extraction.
* The ECO's scaling of the partition's values by 1.15 was not run.
* The global route of W1 and W2 needed 346 hold buffers against P12's
  1,031, with the same 0.03 ns margin. Hold at sign-off with so few is not
  shown.
* Metal1 carries no routing in the partition, so its value rests on the
  rules alone.

The obstruction in a record run (P17)
-------------------------------------

Run P17, the partition of the record run of release 1.1 at commit 74bc81e
(see *Release runs*, section "Release 1.1 record run"), routed with the
Metal5 obstructions over the memories, on the same placement and clock tree
as P16 (the stages up to the tree have the same inputs in both), at 14
threads:

.. list-table::
   :header-rows: 1

   * - Figure
     - P16 (no obstruction)
     - P17 (obstruction)
   * - Detailed routing stage
     - 21 minutes, three Metal5 shorts of ``samples[107]`` with the VSS
       strap along bank 1's top edge
     - 13 minutes, no marker
   * - Stop rule on the routed stage (extracted)
     - setup +0.333 ns, hold -0.122 ns, 3 slew, 4 load, 3 fanout misses
     - setup +0.337 ns, hold -0.123 ns, 3 slew, 4 load, 3 fanout misses
   * - Repair rounds
     - four, the first three routing every net again for the shorts
     - three, each keeping the wires of unchanged nets
   * - From the clock tree to the written views
     - 1 hour 24 minutes
     - 48 minutes
   * - Sign-off
     - SIGNOFF PASS, 29 checks, setup +0.454 ns
     - SIGNOFF PASS, 29 checks, setup +0.419 ns

The shorted net of P16 ran along bank 1 on Metal5 as W1's did, from a
capture register in channel A towards the logic column. Sign-off's
``routing``, ``lvs`` and ``grid`` checks pass on P17 and on its ECO P17-E
with the obstructions in place.
