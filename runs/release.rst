Release runs
============

Three release runs are on record. The last, in one make from a clean
checkout at 4094576 and resumed once after a stop, is release 1.1; the
record run of release 1.1, whose figures ``runs/signoff.csv`` holds for it
to compare with, follows it. Of the two runs of release 1.0 the second,
from a clean checkout in one make, is release 1.0. The first signed off
every level but did not run the scan shift and was resumed and finished
outside its make; its record follows the second.

Release run of 1.1 (P18, T17, P18-E and T17-E)
----------------------------------------------

``make release`` ran in a fresh clone at 4094576, with an empty build
folder and the locked limits beside it. The commits after 4094576 change
only run records, the README and the scan shift's own check, none of them
the design or the flow. The machine stopped every job 4 hours 30 minutes
after the start, while the scan shift of both states was running; the
same ``make release`` was started again in the same clone 15 minutes
later and ended without an error 1 hour 51 minutes after that. The second
make found every database, view and sign-off report newer than its inputs
and built none of them again (the rounds and sign-offs only printed their
stored results); it ran the project's own checks again, the scan shift
from its start, and ``make handoff``.

1. Each level's final database is byte for byte that of the record run
   (equal SHA-256): P18 is P17, T17 is T16, P18-E is P17-E and T17-E is
   T16-E, after the same repair rounds.
2. Every level said SIGNOFF PASS under ``--release``, ``record`` among its
   checks (each figure within 2% of ``runs/signoff.csv``): P18 with 30
   checks, P18-E with 31, T17 with 31 and T17-E with 32. Every figure of
   their reports equals the record run's (see the next section), but for
   the bench's simulation time.
3. Every own check passed on all four levels, with the record run's
   figures: four-state reset, footprint, utilization, hold buffers, banned
   cells, TopMetal2 spacing, clock report, idle power (top 11.7% on T17 and
   12.1% on T17-E), flat timing, and the scan shift on the whole netlists,
   which this commit still simulates: all 20 chains at slow, fast and zero
   delay on both states, scan outputs changing 3.459 to 6.371 ns (slow) and
   1.472 to 2.537 ns (fast) after the clock edge on T17, 3.601 to 6.774 ns
   and 1.527 to 2.656 ns on T17-E, as in the record run. The two states'
   scan shifts ran side by side and took 6,247 s and 6,282 s.
4. ``make handoff`` wrote the views of all four levels and read every one
   back: each level's abstract, netlist, GDS and Liberty views, and its
   timing with each corner's resolved constraints in ``func`` and
   ``shift`` at slow, typical and fast, within 5 ps of sign-off (every
   difference printed was 0.000 ns). It took 6 minutes.
5. Times from the start: the partition's synthesis to its clock tree
   took 6 minutes; P18's GDS at 52 minutes and its sign-off at 72; T17's
   GDS at 3 hours 9 minutes and its sign-off at 3 hours 29 minutes;
   P18-E's GDS at 2 hours 20 minutes and its sign-off at 2 hours 42
   minutes; T17-E's GDS at 3 hours 46 minutes and its sign-off at 4 hours
   15 minutes. Counted without the stop, the run took 6 hours 21 minutes,
   of which the second make took 1 hour 51 minutes; with the scan shift on
   the logic that can reach a shift (see the section of that name), which
   took 2,199 s on T16-E against 8,917 s, the same make is expected to end
   about 5 hours 20 minutes after its start.

Second release run of 1.1, at the tag's content (P19, T18, P19-E and T18-E)
--------------------------------------------------------------------------

``make release`` ran once more in a fresh clone at 4050f95, with an empty
build folder, without a stop; 4050f95 differs from the tag ``v1.1`` only in
run records and the README, and from 4094576 in the scan shift's own
check as well. It ran beside the end of the first release run and one CI
run, at a lower priority.

1. Each level's final database is byte for byte that of the first release
   run (equal SHA-256): P19 is P18, T18 is T17, P19-E is P18-E and T18-E is
   T17-E.
2. Every level said SIGNOFF PASS under ``--release``: P19 with 30 checks,
   P19-E with 31, T18 with 31 and T18-E with 32.
3. Every own check passed on all four levels, the scan shift on the logic
   that can reach a shift among them (all 20 chains at slow and fast on
   both states, 1,766 s frozen and 1,943 s ECO), and ``make handoff`` wrote
   and read back every view of all four levels.
4. The make took 4 hours 43 minutes from its start to its end.

Release 1.1 record run
----------------------

``make signoff`` ran once in a fresh clone at 74bc81e, with the locked
limits beside it, and finished without a stop. The runs are P17
(partition), T16 (top on P17's views), P17-E and T16-E (their ECOs of the
kit's late update). The build folder was not empty: it held the
partition's stages from synthesis to the clock tree of P16 (the second
record run, a clean clone of 7f472e7), whose inputs are unchanged at
74bc81e, with every later result, log and report of the partition removed.
Everything from the partition's global route on, the top from its
synthesis, both ECOs, the four sign-offs and the own checks ran in the
make. Commits after 74bc81e change only the run records, this run's
figures in ``runs/signoff.csv``, and the reason text of the pending row.

1. Setup after routing and after each repair round, from the rounds' stop
   rule on extracted wires (target 0.25 ns at the frozen partition, 0 ns
   elsewhere; the rule also counts clock buffers whose pins slew over
   0.2 ns at slow, which sign-off does not bound so tightly):

   .. list-table::
      :header-rows: 1

      * - Level
        - Setup after routing, then after each round (ns)
        - Hold at the stop (ns)
        - Stop rule at the last round
      * - P17
        - +0.337, +0.396, +0.209, +0.419
        - +0.030
        - pass
      * - T16
        - -0.869, +0.159, +0.134, +0.157
        - +0.030
        - five clock buffer pins over 0.2 ns
      * - P17-E
        - -0.283, +0.163, +0.092, +0.364, +0.364
        - +0.031
        - one clock buffer pin over 0.2 ns
      * - T16-E
        - -0.186, +0.129, +0.163, +0.164
        - +0.031
        - five clock buffer pins over 0.2 ns

   T16's routed stage had 141 slew misses, which its first round cleared.
   Where setup fell between rounds (P17's second, T16's second, P17-E's
   third), the next round took it back; see item 7 for the paths of T16's
   second round.

2. Every level said SIGNOFF PASS (``record`` wrote the figures to
   ``runs/signoff.csv``):

   .. list-table::
      :header-rows: 1

      * - Level
        - Checks
        - Setup (ns)
        - Hold slow / fast (ns)
        - Output hold, fast (ns)
        - IR drop
        - Power at full load
        - Cell area (um2)
      * - P17
        - SIGNOFF PASS, 29
        - +0.419
        - +0.082 / +0.031
        - +0.138
        - 0.074%
        - 82.97 mW
        - 678,016
      * - T16 on P17
        - SIGNOFF PASS, 30
        - +0.157
        - +0.135 / +0.032
        - +0.099
        - 0.819%
        - 378.98 mW
        - 871,787
      * - P17-E
        - SIGNOFF PASS, 30
        - +0.415
        - +0.088 / +0.033
        - +0.142
        - 0.081%
        - 84.66 mW
        - 679,658
      * - T16-E on P17-E
        - SIGNOFF PASS, 31
        - +0.164
        - +0.142 / +0.031
        - +0.090
        - 0.847%
        - 387.29 mW
        - 872,146

   The ECO levels' ``[frozen]`` table counts 146 cells added, 12 resized
   and 21 moved in P17-E against P17, and 24 added, 7 resized and 2 moved
   in T16-E against T16, none removed, with the outline, ports, pins and
   pin order unchanged. The top's port skew at slow is 0.172 ns on
   ``core_clk`` and 0.233 ns on ``link_clk`` (T16), 0.181 and 0.242 ns
   (T16-E).

3. The own checks ran through their make targets on all four levels and
   all passed:

   .. list-table::
      :header-rows: 1

      * - Check
        - P17 and T16
        - P17-E and T16-E
      * - Four-state reset simulation (RTL)
        - pass: 4 of 4 quadrants, 6,016 checks of control outputs, none
          unknown
        - the same RTL
      * - Scan shift, routed delays at slow and fast
        - pass: all 20 chains at slow and fast, and in the zero-delay run
          (133 minutes)
        - pass: all 20 chains at slow and fast, and in the zero-delay run
          (149 minutes)
      * - Flat timing, func and shift at slow and fast
        - setup +0.157 ns, hold +0.082 / +0.031 ns
        - setup +0.164 ns, hold +0.088 / +0.031 ns
      * - Clock report, both levels and modes at slow and fast
        - pass
        - pass
      * - Utilization
        - 51.95%; top cell fill 49.23%
        - 52.01%; top cell fill 49.25%
      * - Hold buffers
        - 1.24% / 0.43%
        - 1.40% / 0.44%
      * - Idle against full-load standard-cell power
        - 4.6% (2.412 of 52.963 mW) / 11.7% (5.518 of 47.083 mW)
        - 4.7% (2.588 of 54.638 mW) / 12.1% (5.893 of 48.634 mW)
      * - TopMetal2 spacing (TM2.bR)
        - pass
        - pass
      * - Banned cells
        - none
        - none
      * - Footprint equal to release 1.0's
        - pass: 354 pin shapes and 5 macros / 918 pin shapes and 4
          macros, outline and edge order
        - the same

   The idle check's limit is the specification's 15%; the top's 12.1% on
   T16-E misses release 1.1's target of 10%, which stays in the pending
   list (*Power recovery for release 1.1*).

4. Against release 1.0's ECO levels: the partition's power falls from
   93.88 mW (P12-E) to 84.66 mW (P17-E, 9.8% lower, target at most
   89.2 mW) with its idle power from 3.043 to 2.588 mW, and the top's from
   424.6 mW (T10-E) to 387.3 mW (T16-E, 8.8% lower, target at most
   403.4 mW).

5. Times from the start of the make: P17's GDS at 47 minutes and its
   sign-off at 69; the top's synthesis at 50, T16's GDS at 3 hours 28
   minutes (its detailed route took 63 minutes, in repeated antenna
   repair passes) and its sign-off at 3 hours 49 minutes; P17-E's GDS at
   2 hours 33 minutes and its sign-off at 2 hours 59 minutes; T16-E's GDS
   at 4 hours 5 minutes and its sign-off at 4 hours 25 minutes; the frozen
   scan shift ended at 6 hours 2 minutes and the ECO's at 6 hours 53
   minutes, which ended the make. The partition's stages up to the clock
   tree, which this run took from P16, took about 11 minutes there, so a
   run from an empty build folder is expected to take about 7 hours 5
   minutes.

6. The scan shift is now the longest tail of the run. Each timed
   simulation runs on one thread, and its time per 1,000 shift cycles grew
   from 2 minutes at the start to 22 minutes at the end, as the chains
   fill with the bench's pseudo-random and single-one phases and the
   functional logic behind every register switches with them; the frozen
   one also shared the machine with T16-E's rounds and sign-off. A
   bounded queue was ruled out as a cause: Icarus indexes the bench's
   queue of sent bits in constant time. The bench is locked, so a shorter
   run has to come from the simulation netlist: see the next section.

7. Paths of T16's second round, where setup fell from +0.159 to
   +0.134 ns: ``make top-round-paths ROUND_BEFORE=5_4_eco
   ROUND_AFTER=5_5_eco``, run on the record run's databases after the
   make. Of the 590 endpoints within 2 ns of setup slack in both stages,
   589 lie on paths whose cells and pins the round did not change; they
   moved by -0.035 to +0.015 ns (mean -0.0004 ns), and 13 lost over 10 ps.
   The worst, the slot manager's ``g_slot[5]`` gate enable (+0.170 to
   +0.134 ns), lost its 35 ps in steps of 3 to 10 ps at eight cells whose
   nets kept their wires and gained coupled capacitance (for example
   ``u_slot_manager/_0787_``, 0.3 to 2.5 fF coupled), from neighbours that
   the round routed again. 46,244 nets kept their pins and 25 were new or
   changed. In release 1.0's T10 the first round lost 0.328 ns at seven gate
   enables, since every net was routed again.

After the make, in the same clone, ``make pictures`` wrote the layout
pictures of P17 and T16. Not run: ``make handoff``, which is part of
``make release``, not of ``make signoff``.

Scan shift on the logic that can reach a shift
----------------------------------------------

After the record run, ``scripts/scan_shift_views.tcl`` leaves out of the
simulation netlist every cell that cannot change what the chains hold.
With ``scan_en`` high a scan register does not read its data input, so
the views keep only the backward cone, through any cell but a register
or a partition, of every register input except a scan register's data
input, of every input of the clock network and of the scan paths, of
every partition input and of each ``scan_out`` port; every register and
partition stays. The data inputs whose logic goes have no driver in the
simulation, so a register that does not take its scan input catches an
unknown value, which the bench counts as a mismatch. The SDF is written
from the whole netlist before the cells go, so each kept cell and wire
keeps the delay of its full load; the wires into the memories' clock pins
go with the memories. The self-test has a fourth fault, one register's
scan enable tied low, and catches it (650 mismatches on chain 1).

Runs on the record run's frozen databases, with their sign-off
parasitics, at commit 2f785a5 with the change:

.. list-table::
   :header-rows: 1

   * - Run
     - Whole netlist (record run)
     - Logic that can reach a shift
   * - Cells in the partition's netlist
     - 43,655
     - 11,452
   * - Cells in the top's own netlist
     - 46,917
     - 20,750
   * - P17 alone, slow and fast
     - pass, 4 chains; outputs change 3.508 to 4.080 ns (slow) and 1.434
       to 1.620 ns (fast) after the clock edge; 574 s
     - pass, 4 chains; the same output times
   * - P17 alone, self-test
     - -
     - the link, bypass, race and enable faults caught; 551 s
   * - T16 on P17, slow, fast and zero-delay
     - pass, 20 chains; outputs change 3.459 to 6.371 ns (slow) and
       1.472 to 2.537 ns (fast) after the clock edge; 7,978 s
     - pass, 20 chains; the same output times; 1,978 s
   * - T16-E on P17-E, slow, fast and zero-delay
     - pass, 20 chains; outputs change 3.601 to 6.774 ns (slow) and
       1.527 to 2.656 ns (fast) after the clock edge; 8,917 s
     - pass, 20 chains; the same output times; 2,199 s

The top's runs took a quarter of the time, with the release run's flow
beside it on the machine as in the record run. The SDF annotation fell
from about 10 to 4 minutes, most likely since Icarus searches smaller
scopes, and the shift from 2 to 22 minutes per 1,000 cycles to 2 to 4.
The first try on
the ECO levels stopped with ODB-0362: the ECO marks the buffers that it
puts beside memory outputs don't-touch, so the views now clear that mark
in memory before they leave a cell out.

Release 1.0 (P12, T10, P12-E and T10-E)
---------------------------------------

``make -j6 release`` ran once in a fresh clone at 349e67d, with an empty
build folder and the locked limits beside it, and finished without a stop
in 5 hours 17 minutes: ``make signoff`` with ``signoff run --release`` at every
level, frozen and ECO, and the project's own checks on all four levels, then
``make handoff``. Nothing was run, resumed or changed outside the make.

1. Each level's final database is byte for byte that of the first release
   run (equal SHA-256): P12 is P11 (and P10), T10 is T9, P12-E is P11-E and
   T10-E is T9-E, after the same repair rounds:

   .. list-table::
      :header-rows: 1

      * - Level
        - Setup after routing and after each repair round (ns)
        - Hold at the stop (ns)
      * - P12 (target 0.25 ns)
        - -1.552, +0.362, +0.291, +0.273
        - +0.034
      * - T10
        - +0.054, -0.274, +0.336
        - +0.024
      * - P12-E
        - -0.151, -0.095, +0.074
        - +0.028
      * - T10-E
        - -0.041, +0.050, +0.247
        - +0.025

2. Every level said SIGNOFF PASS under ``--release``, ``record`` among its
   checks (each figure within 2% of the record in ``runs/signoff.csv``):

   .. list-table::
      :header-rows: 1

      * - Level
        - Checks
        - Setup (ns)
        - Hold slow / fast (ns)
        - IR drop
        - Power at full load
      * - P12
        - SIGNOFF PASS, 30
        - +0.273
        - +0.066 / +0.025
        - 0.071%
        - 92.1 mW
      * - T10 on P12
        - SIGNOFF PASS, 31
        - +0.336
        - +0.099 / +0.024
        - 0.831%
        - 416.4 mW
      * - P12-E
        - SIGNOFF PASS, 31
        - +0.074
        - +0.086 / +0.028
        - 0.074%
        - 93.9 mW
      * - T10-E on P12-E
        - SIGNOFF PASS, 32
        - +0.247
        - +0.112 / +0.025
        - 0.855%
        - 424.6 mW

   The ECO levels' sign-off (updated kit, ``[frozen]`` on the frozen
   database) counts 45 cells added, 21 resized and 27 moved in P12-E against
   P12, and 19 added, 9 resized and 22 moved in T10-E against T10, none
   removed, with the outline, ports, pins and pin order unchanged. Wire
   capacitance at slow, which the update raises: 526.6 pF in P12 and
   605.2 pF in P12-E, 623.4 pF in T10 and 716.6 pF in T10-E.

3. The own checks ran through their make targets on all four levels and
   all passed:

   .. list-table::
      :header-rows: 1

      * - Check
        - P12 and T10
        - P12-E and T10-E
      * - Four-state reset simulation (RTL)
        - pass: 4 of 4 quadrants, 6,016 checks of control outputs, none
          unknown
        - the same RTL
      * - Scan shift, routed delays at slow and fast
        - pass: all 20 chains at slow and fast, and in the zero-delay run
          (97 minutes)
        - pass: all 20 chains at slow and fast, and in the zero-delay run
          (104 minutes)
      * - Flat timing, func and shift at slow and fast
        - setup +0.273 ns, hold +0.099 / +0.016 ns
        - setup +0.074 ns, hold +0.100 / +0.024 ns
      * - Clock report, both levels and modes at slow and fast
        - pass
        - pass
      * - Utilization
        - 52.9%; top cell fill 48.7%, aspect 3.57
        - 52.9%; top cell fill 48.8%, aspect 3.57
      * - Hold buffers
        - 1.37% / 0.29%
        - 1.37% / 0.30%
      * - Idle against full-load standard-cell power
        - 4.7% (2.932 of 62.194 mW) / 13.5% (6.425 of 47.754 mW)
        - 4.8% (3.043 of 63.909 mW) / 13.5% (6.610 of 49.105 mW)
      * - TopMetal2 spacing (TM2.bR)
        - pass, 92 wide line parts
        - pass, 92 wide line parts
      * - Banned cells
        - none
        - none

4. ``make handoff`` wrote the views of all four levels (netlist, GDS, LEF,
   Liberty and SPEF at each corner, the SDC of each mode and the power
   table) and read each back: every level passed, and each of its 12
   timing figures (setup and hold in ``func`` and ``shift`` at slow,
   typical and fast) equals sign-off's to the picosecond.

5. Times from the start of the make (the partition's flow alone on 14
   threads, then the jobs side by side): P12's GDS at 49 minutes and its
   sign-off at 65; T10's GDS at 129 and its sign-off at 147; P12-E's GDS at
   125 and its sign-off at 143; T10-E's GDS at 186 and its sign-off at 207;
   the frozen scan shift ended at 244 and the ECO's at 311 (each runs its
   slow and fast simulations on one thread each), and the hand-off at 317.

6. After the make, in the same clone: ``make pictures`` wrote the layout
   pictures (only the routed top's changed, now T10's), and the typical
   corner's mean register arrivals of T10 and T10-E in the integration
   notes were read with sign-off's own mean arrival procedure on
   sign-off's typical SPEF; the slow corner's reading of T10 by the same
   means equals the clock report's (4.308 ns).

Open
~~~~

None of these is a target of the release, and none changes a view.

* In the frozen top's first repair round setup went from +0.054 ns after
  routing to -0.274 ns, at seven of the slot manager's clock gate enables;
  the second round's gate moves closed them (+0.336 ns). Each round routes
  every signal net again from its guide, so any path's wires can change
  between rounds; the cause of this drop was not traced further.
* The repair rounds' own check reads one cloned clock gate of the
  configuration decoder (``clone_1_u_config_decoder/u_parse_gate.u_cell``)
  without parasitics, about 36 SPEF lines unmatched. The clock report
  escapes names before it reads a SPEF and reads it whole; the rounds were
  left as they are.
* The resizer's buffer moves fail on every net in the repair rounds
  (RSZ-0075), since it builds no buffered net on wires read from SPEF.
* The banned-cell check cannot fail on the frozen levels, which hold no
  banned cell; it is seen to fail on a database with one cell swapped to a
  banned one.
* The scan shift and the hand-off's power table tie sign-off's parasitics
  and power to the database through sign-off's recorded inputs, which are
  files inside the project only, so they cannot judge a database built
  outside it.

First release run (P11, T9, P11-E and T9-E)
-------------------------------------------

``make -j6 release`` ran in a fresh clone at d76a186, with the locked limits
beside it: ``make signoff`` with ``signoff run --release`` at every level,
then ``make handoff``. It did not finish in one make.

What happened
~~~~~~~~~~~~~

1. The partition's flow ran from the clean checkout (P11). Its sign-off then
   stopped at once: ``SIGNOFF ERROR: CI and releases compare figures with
   the record; write it in a run of your own``. Sign-off refuses
   ``--record`` beside ``--release``, and the target passed both. The
   target now passes ``--release`` alone (411cf55), and the same make ran
   again in the same clone, keeping the partition's flow.
2. P11 repeated P10: its final database and DEF are byte for byte those of
   P10 (equal SHA-256), after the same repair rounds -1.552, +0.362,
   +0.291 and +0.273 ns against the target of 0.25 ns, and its release
   sign-off said SIGNOFF PASS with 30 checks (``record`` among them): setup
   +0.273 ns, hold +0.025 ns at fast, 92.1 mW.
3. The top (T9) differs from T8, since the repair rounds now read setup with
   ``scan_en`` held low and move clock gates down their delay chains:

   .. list-table::
      :header-rows: 1

      * - Stage of T9
        - Setup (ns)
        - Hold (ns)
        - Slew / load / fanout misses
      * - routed
        - +0.054
        - -0.184
        - 129 / 1 / 3
      * - round 1 (one gate moved by one buffer)
        - -0.274, at seven slot manager gate enables
        - +0.004
        - 2 / 1 / 2
      * - round 2 (nine gates moved by 1 to 4 buffers)
        - +0.336
        - +0.024
        - 0 / 0 / 0

   Its release sign-off passed 30 checks and failed ``record`` alone: setup
   +0.336 ns against the +0.157 ns that T8 had recorded, outside the 2% that
   the check allows. A sign-off of T9 with ``--record``, in a folder of its
   own, then said SIGNOFF PASS with 30 checks and wrote T9's figures to the
   clone's ``runs/signoff.csv``.
4. The make stopped on that failure after the jobs under way. The
   partition's ECO (P11-E) had finished: rounds -0.151, -0.095 and +0.074 ns,
   and its release sign-off said SIGNOFF PASS with 31 checks, within 2% of
   P10-E's record.
5. The top's ECO (T9-E) had finished its repair rounds under the same make:

   .. list-table::
      :header-rows: 1

      * - Stage of T9-E
        - Setup (ns)
        - Hold (ns)
        - Slew / load / fanout misses
      * - prepared (no banned cell, nothing changed)
        - -0.041
        - +0.013
        - 1 / 0 / 0
      * - round 1 (three gates moved by 1 or 2 buffers)
        - +0.050
        - +0.026
        - 2 / 0 / 0
      * - round 2 (one gate moved by one buffer)
        - +0.247
        - +0.025
        - 0 / 0 / 0

   Its fill and GDS ran in a further make of ``top-eco`` in the same clone.
   That make would have prepared the top's ECO again and repeated its rounds:
   the preparation keeps the frozen database when nothing changes, and its
   copy kept the source's time in whole seconds, older than the source. The
   copy now takes the time of its writing (``flow/eco/eco_prepare.tcl``);
   in this clone its time was set to the next second outside the make, before the
   rounds' record, which the make then kept.

6. With the new record in the clone, each level's release sign-off ran
   again with the make's own command line, outside the make, in the same clone, and every level
   passed under ``--release``:

   .. list-table::
      :header-rows: 1

      * - Level
        - Checks
        - Setup (ns)
        - Hold slow / fast (ns)
        - IR drop
        - Power at full load
      * - P11
        - SIGNOFF PASS, 30
        - +0.273
        - +0.066 / +0.025
        - 0.071%
        - 92.1 mW
      * - T9 on P11
        - SIGNOFF PASS, 31
        - +0.336
        - +0.099 / +0.024
        - 0.831%
        - 416.4 mW
      * - P11-E
        - SIGNOFF PASS, 31
        - +0.074
        - +0.086 / +0.028
        - 0.074%
        - 93.9 mW
      * - T9-E on P11-E
        - SIGNOFF PASS, 32
        - +0.247
        - +0.112 / +0.025
        - 0.855%
        - 424.6 mW

   T9-E's sign-off counts 19 cells added, 9 resized and 22 moved against
   T9, with its outline, ports, pins and pin order unchanged. Its wire
   capacitance at slow is 716.6 pF.

7. The own checks then ran in the same clone through their make targets,
   on the frozen and the ECO levels, all passing:

   .. list-table::
      :header-rows: 1

      * - Check
        - P11 and T9
        - P11-E and T9-E
      * - Flat timing, func and shift at slow and fast
        - setup +0.273 ns, hold +0.099 / +0.016 ns
        - setup +0.074 ns, hold +0.100 / +0.024 ns
      * - Clock report, both levels and modes at slow and fast
        - pass
        - pass
      * - Utilization
        - 52.9%; top cell fill 48.7%, aspect 3.57
        - 52.9%; top cell fill 48.8%, aspect 3.57
      * - Hold buffers
        - 1.37% / 0.29%
        - 1.37% / 0.30%
      * - Idle against full-load standard-cell power
        - 4.7% (2.932 of 62.194 mW) / 13.5% (6.425 of 47.754 mW)
        - 4.8% (3.043 of 63.909 mW) / 13.5% (6.610 of 49.105 mW)
      * - TopMetal2 spacing (TM2.bR)
        - pass
        - pass
      * - Banned cells
        - none
        - none

8. ``make handoff`` then wrote the views of all four levels in the same
   clone (netlist, GDS, LEF, Liberty and SPEF at each corner, the SDC of each
   mode and the power table) and read each back: every level passed, its
   timing equal to sign-off's at every mode and corner.

Not done
~~~~~~~~

The release's scan shift did not run (about 100 minutes at each state), and
the release is not one uninterrupted make from a clean checkout:
the make was resumed once after the sign-off flag fix, the top's ECO was
finished in a further make, and the sign-offs were repeated outside the make once
the record held T9 and T9-E. Release 1.0 above is that
run: one ``make release`` from a clean checkout at a commit whose record
holds these figures.
