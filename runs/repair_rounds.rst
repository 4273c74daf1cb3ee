Repair rounds that keep unchanged paths
=======================================

Each repair round reads a routed database with its extracted wires,
repairs it and routes it again. Until commit 76a412f a round removed the
wires of every signal net and routed the whole block again from the global
route's guides. In the frozen top's first round of run T10 (release 1.0)
setup went from +0.054 ns to -0.274 ns at seven of the slot manager's
clock gate enables, and the second round closed them. This record traces
that drop, describes the change to the rounds, and gives the figures of a
trial on the same routed database.

The figures come from a rebuild of T10's flow at 349e67d, which repeated
T10's check figures at every stage (+0.054, -0.274 and +0.336 ns), and
from the databases of its top: ``5_3_fillcell`` (routed, before the
rounds), ``5_4_eco`` (after round 1) and ``5_5_eco`` (after round 2). All
timing is at the slow corner with the flow's functional constraints and
``scan_en`` held low, as the rounds' check reads it, on each database's own
extracted wires. ``make top-round-paths`` writes the comparison: the
stages of the worst clock gate enables with each stage's cell, place, slew,
routed length by layer and extracted capacitance and resistance, and for
every endpoint within 2 ns of slack and every net, whether the round kept
its cells and pins. Set ``ROUND_BEFORE`` and ``ROUND_AFTER`` to compare
other stages, and ``ROUND_NAMED`` to a file of endpoints to report other
paths.

Cause
-----

After the round, the worst path to all seven enables starts at
``u_slot_manager/slot_tag[4][0]`` and shares six gates before it fans out.
From that register:

.. list-table::
   :header-rows: 1

   * - Gate enable (``u_slot_manager/``)
     - ``5_3_fillcell`` (ns)
     - ``5_4_eco``, T10 round 1 (ns)
     - Change (ns)
     - ``5_4_trial``, trial round 1 (ns)
   * - ``_6363_/GATE``
     - +0.057
     - -0.274
     - -0.331
     - +0.153
   * - ``_6354_/GATE``
     - +0.187
     - -0.264
     - -0.451
     - +0.170
   * - ``_6356_/GATE``
     - +0.240
     - -0.228
     - -0.468
     - +0.215
   * - ``_6358_/GATE``
     - +0.289
     - -0.173
     - -0.462
     - +0.271
   * - ``_6351_/GATE``
     - +0.318
     - -0.144
     - -0.462
     - +0.294
   * - ``_6353_/GATE``
     - +0.329
     - -0.141
     - -0.470
     - +0.309
   * - ``_6348_/GATE``
     - +0.459
     - -0.021
     - -0.480
     - +0.442

The round changed 106 cells: 43 buffers and 7 resizes of the slew repair,
20 hold buffers, 29 clock buffers at far registers, 3 output port buffers,
one buffer on ``test_mode``, two clock fanout buffers and one setup resize.
It moved one clock gate, ``_6363_``, one delay buffer down its chain, which
delays its clock pin by 0.102 ns. No cell on the seven data paths changed,
and their clock arrivals moved by at most 0.04 ns. The loss is in two nets
of the shared part whose pins, length and layers stayed as they were, while
their coupled capacitance rose::

    data   u_slot_manager/_4011_/Y (sg13g2_nor3_1 1960.9,123.1)    6.590 ->   6.786 (+0.721 -> +0.946)  0.745 -> 1.038
             net u_slot_manager/_0794_: 250 um, [2:6 3:3 4:13 5:228], 8 vias, C 33.8 fF (2.0 coupled), R 270 ohm
                                     250 um, [2:6 3:7 4:14 5:223], 8 vias, C 49.4 fF (30.3 coupled), R 271 ohm
    data   u_slot_manager/_4051_/Y (sg13g2_nand3_1 2101.6,111.6)    8.428 ->   8.826 (+0.425 -> +0.529)  0.440 -> 0.573
             net u_slot_manager/_0834_: 173 um, [2:6 3:7 4:24 5:136], 13 vias, C 23.4 fF (3.2 coupled), R 337 ohm
                                     173 um, [2:7 3:6 4:24 5:136], 13 vias, C 33.4 fF (18.4 coupled), R 337 ohm

The new route put ``_0794_`` beside ``u_slot_manager/net21351`` (14.9 fF)
and ``net20020`` (13.6 fF) on Metal5, and ``_0834_`` beside
``u_slot_manager/net16502`` (17.7 fF). These three nets kept their pins
too. Driven by drive-1 gates, the two nets cost 0.33 ns directly and about
0.09 ns more through the slower edges at the next two gates. The drop
therefore comes from the route, not from the repair, since the whole route
placed unchanged nets on other tracks. Across the block, 5,368 of the 45,404 nets that kept their
pins changed their length by over 1 um, and 1,007 changed their
capacitance by over 5 fF. Of the 252 endpoints within 2 ns whose cells and
nets the round did not change, the worst lost 0.214 ns and the best gained
0.276 ns.

Fix
---

A round now keeps the wires of every net whose pins are unchanged. It
records each signal net's pins before the repair and removes the wires only
of nets that are new, gained or lost a pin, or touch a cell that was added,
resized or moved. The incremental global route already removes the wires of
the nets that it routes again. The router then routes the nets without
wires first and leaves the kept wires alone in its first three passes.
Antennas are repaired after the route, as the routing stage repairs them,
since a repair on the guides would take the kept wires as the routing.

The comment in the round script said that an earlier round of this kind had
left the router in its repair passes for over an hour. That was not seen
here. When the router reads any routed database of this top again, it finds
2,365 spacing markers (2,071 on Metal1, 292 on Metal2) at the pins of 463
nets, 317 of them clock nets. The same count appears on the routing stage's
own database and with the fillers left in place, so neither the fillers nor
the repair causes them. The router's fourth pass clears them, routing 120 to
210 unchanged nets again in the trial's rounds, and the first route of the
trial took 15 minutes at 4 threads.

Trial
-----

Two rounds ran on a copy of ``5_3_fillcell`` with the round script of
76a412f at 4 threads, with the flow's environment (``make -n top-route``)
and results under another folder: ``5_4_trial`` and ``5_5_trial``, run
T10-R in the run table. T10's rounds ran at 8 threads. Both ran beside
other jobs on a full machine, so their times are rough.

.. list-table::
   :header-rows: 1

   * - Figure
     - T10 round 1
     - Trial round 1
     - T10 round 2
     - Trial round 2
   * - Check after the round: setup / hold (ns)
     - -0.274 / +0.004
     - +0.089 / -0.045
     - +0.336 / +0.024 (pass)
     - +0.123 / +0.025 (pass)
   * - Slew / load / fanout misses
     - 2 / 1 / 2
     - 0 / 1 / 0
     - 0 / 0 / 0
     - 0 / 0 / 0
   * - Cells added, resized or moved
     - 106
     - 106
     - 8
     - 9
   * - Nets that kept their pins, of them over 1 um longer or shorter
     - 45,404, 5,368
     - 45,462, 207
     - 45,596, 4,837
     - 45,619, 120
   * - Of those, capacitance changed by over 5 fF
     - 1,007
     - 254
     - 632
     - 0
   * - Unchanged endpoints within 2 ns: count, worst and mean change (ns)
     - 252, -0.214, -0.003
     - 304, -0.101, -0.013
     - 477, -0.149, +0.009
     - 524, -0.017, +0.002
   * - Detailed routing, first route and antenna route (min)
     - 23.4 and 5.9
     - 14.6 and 8.3
     - 25.3 and 7.1
     - 11.4
   * - Whole round (min)
     - 39, 8 threads
     - 36, 4 threads
     - 43, 8 threads
     - 18, 4 threads

The seven enables lost 0.017 to 0.025 ns in trial round 1, apart from
``_6363_``, whose moved gate gained it 0.096 ns. The worst path to some of
them then starts at ``u_slot_manager/slot_state[10]``, whose net the round
changed: it also drives ``scan_out[17]``, which gained a port buffer, and
its new route has 104 fF more. What unchanged paths still lose in round 1
comes from the new nets of the round. A kept net with the same wires gains
coupling where a new long net is routed beside it, for example
``u_framer2/_0764_`` (7.1 fF) beside the 2.4 mm ``cfg_addr[3]`` net that the
slew repair buffered. Round 2, with nine changes, moved no unchanged
endpoint by more than 0.017 ns.

Not done
~~~~~~~~

* The trial stopped at the rounds. Neither database was filled, written as
  GDS or signed off, so the router's clean result (0 markers, 0 antenna
  violations) is the only check of its layout.
* After trial round 1, hold was -0.045 ns at the fast corner at
  ``u_slot_manager/rd_slot[7]/SCD``, a path that the round changed: the
  register's new clock buffer hangs on a net that the round routed again,
  1,065 um long against 1,018 um before. Round 2 repaired it.
* The top ends at +0.123 ns instead of +0.336 ns. T10's second round moved
  nine gates by one to four buffers to recover its loss, and the trial's
  moved four gates by one buffer.
* The partition's rounds and both levels' ECO rounds, which run the same
  script, were not run with it. A whole ``make signoff`` will change the
  record in ``runs/signoff.csv``.

Partition trial P14
-------------------

Run P14 took the routed partition of trial run P13 (``5_3_fillcell``,
commit 18c2a7a with the tree of drive 8 at most and the fitted wire
estimate) through the repair rounds of 76a412f with two further changes,
at 8 and then 4 threads beside other jobs.

* A tree of drive 8 at most (*Power recovery for release 1.1*) left three
  register clock pins of P13 over sign-off's 150 ps clock slew limit at
  the typical corner (167 ps at ``u_ingest/late_valid``), 200 um from a
  drive-8 branch buffer. The flow loads only the slow and fast corners;
  there the same pins read 0.25 to 0.26 ns, 1.55 times the typical slew.
  A round now gives each buffer that drives a standard cell's clock pin
  over ``ECO_CLOCK_SLEW`` (0.2 ns at the slow corner, about 130 ps at the
  typical one) the next larger drive, and the stop rule counts such pins
  (``flow/common/clock_slew.tcl``). P14's first round found seven pins
  over the limit and upsized two buffers; its check then read none.
* The routing stage of P13 left three router markers: Metal5 shorts of
  the net ``samples\[107\]`` with a VSS strap. With every unchanged net's
  wires kept, they would stay. A round now reads the markers that the
  route before it left (``flow/common/route_markers.tcl``; the routing
  stage's report, a round's own, or the late update's preparation's), and
  the stop rule counts them. P14 first routed the marked net again alone,
  with the other wires kept: its first route ended with the short still
  there (one marker left). A round whose stage holds markers therefore
  routes every net again, as every round did up to release 1.0, and P13's
  first round, routed so, cleared them. Other rounds keep unchanged nets'
  wires.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup / hold (ns)
     - Slew / load / fanout misses
     - Clock pins over 0.2 ns
     - Router markers
     - Round
   * - ``5_3_fillcell`` (P13's routed stage)
     - +0.333 / -0.004
     - 3 / 4 / 3
     - 7
     - 3
     -
   * - After round 1, unchanged wires kept (P14)
     - +0.394 / +0.032
     - 0 / 0 / 1
     - 0
     - 1 left by the first route (the short)
     - 59 cells changed, 43,224 nets kept; 17 min at 8 threads
   * - After round 1, every net routed again (P13)
     - +0.480 / +0.024
     - 0 / 0 / 1
     - not counted
     - 0
     - 46 min at 6 threads

P14 stopped in its rounds once these changes were made; its database was
not finished or signed off. The release run of 1.1 makes the first round
of the partition a whole route and the later ones keep unchanged wires.

Release 1.1 record run
----------------------

The record run of release 1.1 (``make signoff``; runs P15, T11, P15-E and
T11-E in the run table) used the rounds with both rules. Each line is the
stop rule's reading before the round named; times are at the level's
thread count beside the run's other jobs.

Partition P15, 14 threads::

    5_3_fillcell FAIL setup 0.333 ns (target 0.250), hold -0.004 ns, slew 3, capacitance 4, fanout 3, clock slew 7, route markers 3
    5_4_eco FAIL setup 0.357 ns (target 0.250), hold 0.023 ns, slew 0, capacitance 0, fanout 1, clock slew 0, route markers 0
    5_5_eco PASS setup 0.379 ns (target 0.250), hold 0.041 ns, slew 0, capacitance 0, fanout 0, clock slew 0, route markers 0

Round 1 routed every net again, since the routing stage left three markers
(about 5 minutes); round 2 kept 43,000 nets' wires (about 3 minutes).

Top T11, 8 threads::

    5_3_fillcell FAIL setup -0.239 ns (target 0.000), hold -0.019 ns, slew 144, capacitance 1, fanout 3, clock slew 13, route markers 0
    5_4_eco FAIL setup 0.106 ns (target 0.000), hold -0.035 ns, slew 0, capacitance 0, fanout 1, clock slew 4, route markers 0
    5_5_eco FAIL setup 0.172 ns (target 0.000), hold -0.144 ns, slew 0, capacitance 0, fanout 0, clock slew 4, route markers 0
    5_6_eco FAIL setup 0.172 ns (target 0.000), hold 0.033 ns, slew 0, capacitance 0, fanout 0, clock slew 4, route markers 0

Round 1 changed 337 cells, upsized five clock buffers and kept 45,876
nets' wires (21 minutes); round 2 changed 19 and round 3 11 (12 and 10
minutes). No round lost setup: the first round, which in T10 went from
+0.054 to -0.274 ns, went from -0.239 to +0.106 ns. Four clock pins stay
over the flow's 0.2 ns at the slow corner through all three rounds: they
hang on drive-16 buffers (``clkbuf_1_0_7_link_clk``,
``clkbuf_1_1_7_link_clk``, ``clkbuf_3_5_1_clock_tap_quad1_out``), which
cannot grow, so the stop rule never passed and the last round's database is
the routed one; sign-off's clock slew check judges them at its own limit.
Round 2's hold miss (-0.144 ns at fast from ``lane1_ready`` to
``u_framer1/cut_pending`` on ``link_clk``; the round had moved six clock
gates down their delay chains) was repaired by round 3.

A first start of the run was stopped in the partition's first round to
take the whole-route rule (see "Partition trial P14"). The second stopped
at two faults of the rounds, each fixed before the run went on from the
stage it had reached:

* The top's first round stopped in the clock slew rule, which looked the
  driver up by the pin's printed name (``invalid command name "NULL"``);
  it now takes the timer's pin. The partition's rounds had not met it.
* The late update's partition (first P15-E) passed its stop rule after one
  round (+0.033 / +0.035 ns) and failed sign-off on hold by 0.005 ns at
  the fast corner, from ``pix_valid`` to ``u_ingest/valid_stage1``. The
  port budgets count from the register nearest the mean clock arrival
  (``at_mean_arrival`` of sign-off's SDC helper), which each session
  chooses once. The flow, with the slow and fast corners loaded together,
  chose ``u_pedestal.g_capture[0].row[0]`` (1.166 ns at fast), and
  sign-off, with the fast corner alone, ``u_output.spare_data[50]``
  (1.062 ns): the flow read that path +0.099 ns, 0.105 ns better. The
  partition's rounds now give the clock pins of the cells that capture a
  data input port (290 in the partition) 0.2 ns of hold uncertainty in
  place of the constraints' 0.05 ns (``flow/common/port_hold.tcl``,
  ``PORT_HOLD_UNCERTAINTY``); the stop rule reads hold the same way. With
  it the ECO partition read -0.107 ns before its round and +0.030 ns after
  it, and passed sign-off. The top leaves the setting unset (see the
  partition's ``config.mk``). The frozen partition's rounds had already
  run without it and were kept; a release run builds them with it.

Trial T12: the top's rounds with clones
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

T11's sign-off failed the link clock's port skew (0.579 ns against 0.5 at
slow, ``u_framer1/low_half[26]``) and output hold at 14 lane outputs
(-0.010 ns at fast). The cause of the skew: round 1 upsized the drive-8
buffer ``clkbuf_1_0_7_link_clk`` for clock slew, so that its net was routed
again, and the antenna repair after that route put eight diodes on it. With
its two link gates and two delay chains it then had 12 pins, and round 2
split it by a new level of drive-16 buffers, which delayed both framers'
link gates by about 0.33 ns against the other framers'. Commit f459fb8 splits
such a net in the rounds by clones of its driver on the driver's own input
net, so that its sinks keep their depth.

Trial T12 ran the top's three rounds again from T11's routed stage with
that commit, on P15's views, then the final stage and sign-off, at T11's
thread counts::

    5_3_fillcell FAIL setup -0.239 ns (target 0.000), hold -0.019 ns, slew 144, capacitance 1, fanout 3, clock slew 13, route markers 0
    5_4_eco FAIL setup 0.107 ns (target 0.000), hold -0.034 ns, slew 0, capacitance 0, fanout 2, clock slew 4, route markers 0
    5_5_eco FAIL setup 0.173 ns (target 0.000), hold -0.060 ns, slew 0, capacitance 0, fanout 0, clock slew 5, route markers 0
    5_6_eco FAIL setup 0.173 ns (target 0.000), hold 0.029 ns, slew 0, capacitance 0, fanout 0, clock slew 5, route markers 0

Round 2 split the 12-pin net by a clone of its driver. Sign-off of the
final database: SIGNOFF PASS, 30 checks; setup +0.100 ns at slow, hold
+0.038 ns at slow and +0.029 ns at fast, output hold +0.029 ns at fast
(``lane3_data[3]``, -0.010 ns in T11), link clock port skew 0.483 ns at
slow (at most 0.5; 0.222 ns in T10), 378.72 mW. T11's output hold misses,
at ``u_framer3``, did not recur. In T11 the late branch had moved the link
clock's mean register arrival at slow, from which the port budgets count,
to 2.762 ns (2.680 ns in T12); that it caused the misses is likely but was
not traced. T12 is a trial: it took T11's routed stage, and its ECO was not
run.

Second record run: P16, P16-E and T13
-------------------------------------

A whole ``make signoff`` from a clean clone of commit 7f472e7, with an
empty build folder, gave P16, P16-E and T13. It was stopped after the
top's rounds, which left setup at -0.344 ns, so T13 was not signed off and
its ECO did not run.

Partition P16, 14 threads::

    5_3_fillcell FAIL setup 0.333 ns (target 0.250), hold -0.122 ns, slew 3, capacitance 4, fanout 3, clock slew 7, route markers 3
    5_4_eco FAIL setup 0.362 ns (target 0.250), hold -0.071 ns, slew 0, capacitance 0, fanout 0, clock slew 0, route markers 3
    5_5_eco FAIL setup 0.371 ns (target 0.250), hold 0.002 ns, slew 0, capacitance 0, fanout 0, clock slew 0, route markers 2
    5_6_eco FAIL setup 0.454 ns (target 0.250), hold 0.007 ns, slew 0, capacitance 0, fanout 1, clock slew 0, route markers 0
    5_7_eco FAIL setup 0.243 ns (target 0.250), hold 0.030 ns, slew 0, capacitance 0, fanout 0, clock slew 0, route markers 0

The stages up to the route are those of P15. The hold readings include the
port hold uncertainty, which P15's rounds did not have. The routing stage's
three Metal5 shorts of ``samples\[107\]`` with a VSS strap (at y 1,263.7 um)
came back after the whole routes of rounds 1 and 2, which they had not in
P15, and the third whole route cleared them. The three whole routes took
18, 14 and 13 minutes and the last round 5 minutes, so the partition took
1 h 35 min, against 47 minutes in P15.

In the last round a hold buffer went onto the net of the input port
``cfg_valid``, for the port hold uncertainty at
``u_config/command_valid``. It drives the port's 0.083 pF wire in 0.36 ns
at slow and also delays the configuration gate's enable, so the stop rule
read 0.243 ns there. Sign-off reads that path above its worst path, +0.454
ns, since it counts the port budgets from the clock pin of
``u_config/gain[23]``, which arrives about 0.2 ns earlier than the
flow's reference register. The frozen partition keeps its 0.25 ns for
the late update at sign-off. A trial of the same round with the hold repair
held to the setup target (``-setup_margin 0.25``) placed the same buffer
and read 0.243 ns again: within a round the resizer times a net that it
has changed without wires (``EST-0027``, wire load models), so the buffer
looked cheap. It was not adopted.

P16: SIGNOFF PASS, 29 checks; setup +0.454 ns, hold +0.047 ns at slow and
+0.032 ns at fast, 82.933 mW. P16-E passed its stop rule after one round
(-0.158 to +0.224 ns) and signed off: SIGNOFF PASS, 30 checks; setup
+0.224 ns, hold +0.069 and +0.040 ns, 84.618 mW.

Top T13, 8 threads::

    5_3_fillcell FAIL setup -0.029 ns (target 0.000), hold -0.039 ns, slew 137, capacitance 1, fanout 4, clock slew 17, route markers 0
    5_4_eco FAIL setup 0.039 ns (target 0.000), hold 0.009 ns, slew 0, capacitance 0, fanout 3, clock slew 3, route markers 0
    5_5_eco FAIL setup -0.114 ns (target 0.000), hold 0.030 ns, slew 0, capacitance 0, fanout 3, clock slew 3, route markers 0
    5_6_eco FAIL setup -0.344 ns (target 0.000), hold 0.030 ns, slew 0, capacitance 0, fanout 1, clock slew 3, route markers 0

``make top-round-paths`` on rounds 2 and 3 found the loss at the framers'
link gate enables (``u_framer3/u_link_gate``, +0.373 to -0.114 to -0.344
ns), on the branch of the link reset that feeds two framers. Liberty's
fanout limit of 8 counts antenna diodes. The routing stage had hung one
diode on ``net18335``, whose eight cell loads it took to 9. Round 1's
resizer moved all eight loads behind a new drive-2 buffer beside the
driver, which then drove about 800 um of wire, and the round's route
hung a diode on that buffer's net. Rounds 2 and 3 did the same again::

    place18336 -> fanout22049 -> fanout22100 -> fanout22118 -> 8 loads
    each net before the last: the next buffer and one antenna diode

Each buffer added 0.45 to 0.63 ns, which the resizer did not see when it
placed it, since it timed the new net without wires. The rounds now move
the far half of the cell loads of every net that its diodes take over a
cell output's fanout limit behind a drive-4 buffer at their centre, so
that both nets have room for the diodes of the next route
(``flow/common/diode_fanout.tcl``, commit e10aa61). Nets driven by a
partition's pins are left alone, since the timer finds no fanout miss on
them. A first form of the change (commit 352ab94, trial T14) also removed
the diodes, and the antenna repair after the round's route crashed
(signal 11 in ``RepairAntennas::setDiodeLoc``), since the incremental
global route, open while the round edits the netlist, most likely still
held them (not traced).

Trial T15 ran T13's three rounds again from its routed stage with commit
e10aa61, on P16's views, at T13's thread count::

    5_3_fillcell FAIL setup -0.029 ns (target 0.000), hold -0.039 ns, slew 137, capacitance 1, fanout 4, clock slew 17, route markers 0
    5_4_eco FAIL setup 0.115 ns (target 0.000), hold 0.010 ns, slew 0, capacitance 0, fanout 1, clock slew 3, route markers 0
    5_5_eco FAIL setup 0.168 ns (target 0.000), hold 0.028 ns, slew 0, capacitance 0, fanout 1, clock slew 3, route markers 0
    5_6_eco FAIL setup 0.165 ns (target 0.000), hold 0.030 ns, slew 0, capacitance 0, fanout 0, clock slew 3, route markers 0

Round 1 split five nets and rounds 2 and 3 one each. No round lost setup,
where T13's rounds 2 and 3 lost 0.153 and 0.230 ns; the last round ends
at +0.165 ns against T13's -0.344 ns. One fanout miss stood after rounds
1 and 2, each on a buffer that the resizer's own fanout repair had given
exactly eight loads (``fanout22056`` after round 1,
``u_slot_manager/fanout22060`` after round 2), to which the round's route
then added a diode. The split takes such a net one round later, so a last
round can leave one, although T15's did not. Keeping a free pin on every
net that the round's resizer creates would close that gap; it was not
tried. The three clock pins over 0.2 ns at slow hang on drive-16 buffers,
as in T11, so the stop rule did not pass. Sign-off of T15's final
database: SIGNOFF PASS, 30 checks; setup +0.165 ns at slow, hold +0.051
ns at slow and +0.030 ns at fast, output hold +0.055 ns at fast, link
clock port skew 0.325 ns at slow (0.483 ns in T12), 378.49 mW. T15 is a
trial on T13's routed stage, and its ECO was not run.
