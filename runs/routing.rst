Detailed routing and the first sign-off runs
============================================

Trial route of the unscanned partition (L1)
-------------------------------------------

Run L1 took the global route of run P7 (commit 730a774, no scan) through
detailed routing, fill and GDS, and sign-off judged it with
``signoff run signoff/roi_quad.toml -D flow=... --only logic,timing,layout,decks``.
Detailed routing converged in 392 s at 8 threads, from 10,666 markers after
the first pass to none after the sixth, and antenna checking found nothing.
From global route to GDS the run took 14 minutes.

Sign-off passed placement, macros, grid, routing, antenna, power, IR drop,
DRC (the kit's main and extra rules, 71 minutes), LVS, equivalence with the
synthesized netlist, crossings, constraints and exceptions. It failed these:

.. list-table::
   :header-rows: 1

   * - Check
     - Sign-off's line
     - Cause
   * - electrical
     - ``slew/func/slow_1p08V_125C: 115 pins over; worst u_slot_mem/place11257/A 4.461 ns (at most 2.507)``
     - nets between the channels and the logic column, 600 to 1,000 um long,
       driven by drive-1 gates
   * - electrical
     - ``fanout/func/slow_1p08V_125C: 2 pins over; worst clkbuf_1_0_0_pixel_clk/X 16 (at most 8)``
     - the tree builder hung 16 leaf buffers on two branch buffers of the
       pixel input branch
   * - slack
     - ``setup/func/slow_1p08V_125C: -1.974 ns``, ``hold/func/fast_1p32V_m40C: -0.053875 ns``
     - the slews above, and pixel input registers clocked later than the
       mean arrival that their budget counts from
   * - clocks
     - ``slew/func/typ_1p20V_25C: 511.26 ps (at most 150), u_ingest/valid_stage1$_DFF_PN0_/CLK; 13 of 4593 pins over``
     - the same two overloaded branch buffers
   * - structure
     - unread ``pix_sof``, ``scan_en``, ``scan_in``; constant ``scan_out``
     - no scan yet; ``pix_sof`` is now listed with its reason
   * - rtl
     - ``1617 of 4581 registers' next states differ from the RTL``
     - the layout predates the change to the pedestal clock gate's enable

The global route's estimate had kept every slew under the library's 2.5 ns,
while the extracted wires gave up to 4.5 ns, so the estimate does not bound
the long channel nets. Three changes followed. Placement and the tree repair
slew and capacitance with margins of 30% and 20%. A script after the tree
splits every clock net with more than eight sinks into groups of up to
eight, each behind its own buffer at the group's centre. A repair round
after detailed routing extracts the routed wires in a session of its own,
repairs slew, capacitance, setup (to a 0.25 ns margin) and hold on them,
legalizes only new and resized cells, and routes again the nets that they
touch (``flow/common/eco_repair.tcl``, run by ``make quad-route``).
Extraction drops the router's patches from the wires in memory, so the
repair session reads the parasitics from a file and never extracts, or the
database it writes breaks the router (DRT-1010, non-orthogonal wires).

Partition with scan, from synthesis to GDS (P8)
-----------------------------------------------

Run P8 (commits 297b4bc to 712c926) took the partition from synthesis with
scan, the pedestal gate's new enable, the banned cells left out, slew and
capacitance margins and the clock fanout split, through routing and repair
rounds to GDS. Synthesis gave 33,960 cells. Scan replaced 4,593 flip-flops
(+12.8% cell area) and stitched four chains of 1,148 or 1,149 registers.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS slow (ns)
     - Hold WNS slow / fast (ns)
     - Other
   * - Clock tree and repair
     - +0.058
     - +0.046 / +0.030
     - skew 0.525 / 0.312 ns; memory lead 0.89 to 1.02 / 0.42 to 0.48 ns;
       298 hold buffers (0.39%)
   * - Global route
     - +0.166
     - +0.030 / +0.005
     - no overflow after Metal3 gave up 0.1 more at the channel mouths;
       758 hold buffers (0.98%)
   * - Detailed route, sign-off parasitics
     - -1.32
     - -0.04
     - 55 slews, 35 loads over; no router marker
   * - First repair round, sign-off
     - -0.052 (gating check of ``u_gate_bank_a``)
     - met
     - 5 slews, 2 loads, 4 unbuffered scan outputs, one clock pin at
       244 ps; DRC, LVS, IR drop, power, equivalence, RTL and gate
       simulation pass
   * - Second repair round, sign-off
     - met
     - met
     - 7 new nets unrouted; 3 slews and 4 loads still over
   * - Third repair round, whole sign-off
     - +0.363
     - +0.090 / +0.026
     - 3 slews (2.76 ns) and one load (325 fF) over; every other check
       passes

The first repair round read nominal parasitics, on which the bank gate's
enable had +0.37 ns, while sign-off's slow corner takes 1.12 times the
capacitance and gave -0.052 ns. Extraction now writes each corner's file
scaled as sign-off scales it, and the round then saw -0.05 ns and repaired
it. The register that missed the clock slew limit sat at the north edge
on a leaf of the south edge, 1,500 um from its driver, so the round gives
every clock sink over 300 um from its driver a buffer of its own. The round
also buffers every output port that shares its net with logic, which the
scan chains' last registers did. The second round added these cells before
the incremental global route was opened, so their nets got no guide and
stayed unrouted; the third round adds them after it.

Routing only the repaired nets into the finished layout kept the router in
its repair passes for over an hour (3,998 markers after the first pass, 181
after the ninth). The round now removes every signal wire after the
incremental global route and routes the whole block again from its guides,
which took about 15 minutes with antennas repaired on the guides first.

The third round's whole run (``signoff run signoff/roi_quad.toml
--record``) passed 27 checks, among them DRC with no marker, LVS, IR drop
(0.08% with the supplies ideal at the TopMetal1 pins), power (92.5 mW, of
which 29.3 mW in the memories), equivalence, RTL comparison, gate-level
simulation of all twelve runs, mutants and coverage. Port skew is 0.353 ns
and the worst clock pin slew 70 ps. The four electrical items that remain
are listed in ``signoff/pending``. Each repair round moves the long channel
nets, so that a few of them come out just over the limits again after the
block is routed anew.

The project's own checks on this database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Utilization and aspect
     - 55.8% (band 48% to 58%), aspect 1.000: pass
   * - Hold-buffer share
     - 781 buffers, 1.01% of cell area: pass
   * - Idle against full load
     - 2.28 mW against 51.24 mW, 4.4%: pass (wires estimated from placement)
   * - Scan shift
     - 4 chains, no mismatch: pass
   * - Clock report
     - insertion 2.52 to 3.09 ns slow, skew 0.571 ns with 142 registers over
       0.30 ns from the mean; memory lead 0.88 to 1.05 ns slow and 0.41 to
       0.46 ns fast, under the plan's 1.2 and 0.55 ns: fail. Sign-off's hold
       at every memory input passes at both corners.

Partition repair rounds 4 and 5 (P8)
------------------------------------

Of the three slews that round 3 left, two were a 460 um net from the feeder's
``_1086_`` (a single-drive AOI gate) and the third was the pedestal memory's
clock pin at 0.76 ns against its own limit of 0.60 ns, on the clock gate's
output net beside two tree buffers. The load was a capture register's output
at 325 fF. The round's resizer had found them on the extracted wires, but
after ``global_route -start_incremental`` it estimates the nets that it
changes from wire load models (EST-0027), so it judged them repaired. The
round now reads the limit report on the extracted wires after the resizer and
buffers every net at 95% of a slew or load limit beside its driver
(``flow/common/eco_limits.tcl``).

.. list-table::
   :header-rows: 1

   * - Round
     - Setup WNS slow (ns)
     - Hold WNS (ns)
     - Electrical
     - Sign-off
   * - 3 (run P8 above)
     - +0.363
     - +0.090 / +0.026
     - 3 slews, 1 load over
     - FAIL
   * - 4, six nets buffered
     - -0.087
     - +0.024
     - passes
     - FAIL (slack)
   * - 5, setup margin 0.4 ns
     - +0.247
     - +0.030
     - passes
     - PASS

Round 4 passed every electrical check, but its route from fresh guides moved
the wires of a feeder path (``u_feeder/pointer[0]`` to
``u_feeder/beat_sample[2]``) that the round's own view, read from round 3's
wires, had at over 0.3 ns. Round 5 read round 4's wires and repaired with a
0.4 ns setup margin. Its whole run (``signoff run signoff/roi_quad.toml
--record``) says ``SIGNOFF PASS roi_quad: 28 passed``. Setup is 3 ps short of
the 0.25 ns that the plan keeps for the late update's wire capacitance.
``make quad-route`` now runs two rounds, the second on the first one's wires.

Top with scan, from synthesis to GDS (T4)
-----------------------------------------

Run T4 (commits ab42fc3 to b917c76) built the top on views of the partition
of run P8, from synthesis with scan through the clock trunk, global route,
detailed route, two repair rounds and GDS. Scan replaced 6,745 flip-flops
and stitched three core_clk chains of 2,038 or 2,039 registers and one
link_clk chain of 629.

With soft blockages over the channels only, timing-driven placement moved
slot manager gates into the north band beside ``pix_sof``, 1.6 mm from the
rest of the unit, and a path between two of its registers missed by 3.75 ns
at placement. A soft blockage over the north band took the placement figure
to -0.41 ns. At global route the incremental route after timing repair
overflowed in the framer under the third partition (GRT-0116, up to 4
tracks in 40 routing cells), so the top leaves more of Metal2 and Metal3 to
the router, and it re-reads its constraints at that stage, since the stage's
own copy still gave ``scan_en`` the functional budget.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS slow (ns)
     - Hold WNS slow / fast (ns)
     - Other
   * - Global route
     - -0.132
     - +0.032 / +0.005
     - no overflow; core_clk mean arrival 4.72 ns slow, register skew
       0.60 ns; partitions' clock pins 2.1 to 2.35 ns ahead of the top's
       registers; 4,797 hold buffers (4.5%)
   * - Second repair round, whole sign-off
     - +0.456
     - -0.749 / -0.231
     - DRC 0, electrical, crossings, equivalence, RTL comparison, gate
       simulation, power (435 mW, of which 370 mW in the partitions) pass

The first sign-off run of the top found a buffer that the tree builder had
cloned from a register tap with its input left open, so eight status
registers of the configuration decoder had no clock (structure, constrained,
equivalence, RTL and gate simulation failed on it). The repair round now
connects such a clone to its original's input. The branch then arrives
0.9 ns after the mean, which leaves the 15 hold misses and the one port
register over the port skew limit that ``signoff/pending`` lists. The same
run showed the reset pins' crossing bound counting from the clock's mean
arrival (recovery -0.47 ns), and the shift mode bounding the reset net to
every register by 6.666 ns (-4.6 ns); the inputs now count from the clock
edge, and shift holds both reset pins inactive.

The top was placed and routed against the partition's abstract from its
global route, and sign-off judged it with that LEF. LVS finds six top wires
that touch the routed partition's Metal2 and Metal4 at its west edge, where
the obstructions of the two abstracts differ. ``make signoff`` builds the
top on the routed partition's abstract, which this run did not.

The project's own checks on the top: utilization 57.9% of the core outside
the partitions and aspect 3.554 (pass), hold buffers 6.27% (pass), TopMetal2
has no line wider than 5 um (pass), the scan shift through all 20 chains of
the final databases (pass), flat timing with setup +1.057 ns and hold
-0.818 ns at slow (fail, the same late branch). The idle power check and the
clock report were not run on the top.

Top on the routed partition's views (T5, T6)
--------------------------------------------

Three changes answered run T4's misses. The clock trunk now gives a net's
registers one tap for each group within 500 um (``CLOCK_TAP_REACH``), so no
tap serves the configuration decoder and its status registers 1.5 mm away,
and no clone appears. The top's TopMetal2 straps come in VSS and VDD pairs
3 um apart, placed so that one pair lies in the north band, whose VDD rails
had no strap of their own. The flat timing script reads each SPEF with its
own divider, which left 210,000 drivers without parasitics before.

Run T5 (commits 219c5eb to f516d81) built the top on the views of the
partition's third round and was judged with the fourth round's partition.
Hold, port skew and IR drop passed. LVS still found six top wires touching
the partition at its west edge, because the fourth round's wires reached
2.255 um from the edge, where the third round's abstract had obstructed from
2.735 um. Five loads of up to 646 fF sat on buffers that the repair round's
resizer had added and judged on wire load models.

The partition's abstract now obstructs its whole outline on every routing
layer (``flow/roi_quad/abstract_obs.py``; the partition has pins only on its
north and south edges), so it no longer changes with the partition's
routing, and the routing stage runs two repair rounds, the second on the
first one's wires. Run T6 (commits e25f6e0 to d50d5fb) built the top on these
views.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS slow (ns)
     - Hold WNS slow / fast (ns)
     - Other
   * - Global route
     - +0.129
     - -0.043 / -0.036
     - no overflow; core_clk skew 0.482 ns slow; 24 register taps; 3,588
       hold buffers (3.39%)
   * - Detailed route
     -
     -
     - no router marker after 23 minutes
   * - First repair round
     -
     -
     - 29 far clock sinks, 2 output ports and the ``test_mode`` port
       buffered
   * - Second repair round
     -
     -
     - 9 buffers that the first round added, each at 0.57 to 0.63 pF
       against 0.60 pF, buffered again
   * - Whole sign-off
     - -0.046
     - met
     - SIGNOFF OPEN, 28 checks pass, among them DRC, LVS, IR drop
       (0.095%), port skew (0.209 ns), equivalence, RTL comparison, gate
       simulation, power (431 mW) and levels; hold +0.028 / +0.029 ns

The first sign-off run of T6 found a loop and two drivers on
``scan_out[18]``, and wrong data in the second framer's FIFO in
equivalence, RTL comparison and gate simulation. The first repair round had
put a buffer before that port, and the net that the port left kept the name
``scan_out[18]``, so the written netlist joined it to the port again. The
round now renames such a net (``flow/common/port_names.tcl``), and the same
step renamed the one net of T6's final database, which changes no shape.

The whole run after it (``signoff run signoff/roi_top.toml --record``)
misses setup at -0.046 ns (6 endpoints from ``lane2_ready``) and on seven
loads of up to 696.5 fF behind buffers that the second round's resizer
added, again judged on wire load models. Both stand in ``signoff/pending``.

Flat timing over both final netlists then showed what the top's sign-off
did not: hold -0.747 ns at slow at the partitions' configuration inputs,
because the partitions' registers are clocked 1.36 to 1.65 ns after the
top's. The partition's views had been written without wire delay, since
OpenROAD's timer takes no parasitics from its extractor unless they pass
through a SPEF file, and the top's tree was balanced against a partition
latency of 1.50 ns where the routed partition has 2.72 ns. The views are now
written with the extracted wires (clock tree path 1.34 to 2.77 ns in place
of 0.90 to 2.10 ns); the top has not been rebuilt on them. The clock
balance also takes the middle of the view's earliest and latest paths, which
is still short of the registers' mean.

The project's own checks on T6 and the partition of round 5:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Utilization and aspect
     - top 55.7% outside the partitions, aspect 3.554: pass; partition
       55.8%, aspect 1.000: pass
   * - Hold-buffer share
     - top 3.39%, partition 1.03%: pass
   * - TopMetal2 wide lines
     - no line wider than 5 um: pass
   * - Idle against full load
     - partition 3.13 mW against 62.37 mW, 5.0%: pass; top 12.54 mW
       against 60.69 mW, 20.7%: fail, of which 6.65 mW is clock power in the
       ungated trunk, taps and balancing buffers
   * - Clock report
     - fail: partition memory lead 0.87 to 1.06 ns slow and 0.405 to
       0.475 ns fast; top skew 0.823 ns slow
   * - Flat timing
     - fail: setup -0.046 ns, hold -0.747 ns slow and -0.315 ns fast
   * - Scan shift
     - fail: each partition's chain 1 loses one register behind the
       round-4 buffer on the pedestal clock; with the round-3 partition
       the same top passes
