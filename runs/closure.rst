Closure of both levels from one scripted flow
=============================================

This record follows the closure of the partition and the top after runs P8
and T6, miss by miss, in the classes that sign-off and the project's own
checks report. Figures are at the slow corner unless stated. The release
runs P9 and T7 ran ``make signoff`` stages in a fresh clone with the locked
limits of the RTL freeze, at 8 threads. Trials T7a to T7f ran single stages
of the top on views of the partition of P8 written with wire delay, to judge
each fix at the tree stage before the release run of the top started.

Outline and repair rounds (P9)
------------------------------

The locked limits now hold the partition's die between 2.62 and 2.72 mm2.
P8's die of 1,591 um (2.53 mm2) came from each synthesis and put the final
cells at 55.8%. The outline is now fixed as 3,384 sites by 430 rows, a die
of 1,633.92 x 1,632.96 um (2.668 mm2), derived in the design specification
under Floorplan.

The repair rounds after detailed routing are a loop in ``flow/flow.mk``. Each
round extracts the routed stage, and ``flow/common/eco_check.tcl`` reads it at
both corners. The loop stops when setup keeps its target (0.25 ns at the
partition, 0 at the top), hold is met and no slew, load or fanout limit is
broken. Otherwise the next repair round runs, at most four at the partition
and three at the top. Run P9 went through three rounds without a hand step:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Hold (ns)
     - Slew / load / fanout misses
     - Stop rule
   * - route
     - -1.855
     - -0.045
     - 25 / 21 / 7
     - fail
   * - round 1
     - +0.314
     - +0.039
     - 0 / 3 / 0
     - fail
   * - round 2
     - +0.301
     - +0.040
     - 2 / 0 / 0
     - fail
   * - round 3
     - +0.311
     - +0.032
     - 0 / 0 / 0
     - pass

The first whole sign-off of P9 failed on its netlist, before any judgement of
the design::

    ERROR rtl  ... final.v:47363: ERROR: Cannot add cell `\clknet_1_0_0_pixel_clk_split_0'
    because a signal with the same name was already created

The clock fanout split had named each of its buffers after the net that the
buffer drives. P8's tree had needed no split, so the fault had not shown.
The split now names its buffers with a suffix, and a step after the repair
rounds (``flow/common/unique_names.tcl``) renames any cell that has a net's
name; it renamed the four buffers of P9 on the routed database. After the
final stages ran again, sign-off passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - P8 (round 5)
     - P9
   * - Sign-off
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
   * - Die
     - 1,590.72 x 1,591.38 um
     - 1,633.92 x 1,632.96 um
   * - Utilization (sign-off)
     - 55.8%
     - 52.7%
   * - Setup WNS slow
     - +0.247 ns
     - +0.311 ns
   * - Hold WNS slow / fast
     - +0.112 / +0.030 ns
     - +0.168 / +0.024 ns
   * - Power, full-load window
     - 92.6 mW
     - 91.5 mW
   * - Static IR drop
     - 0.08%
     - 0.054% (limit 1.0%)
   * - Port skew
     - 
     - 0.284 ns
   * - Repair rounds
     - five, by hand
     - three, by the stop rule

Top trials on views with wire delay (T7a to T7f)
------------------------------------------------

The partition views of P8 were written again with ``flow/roi_quad/abstract.tcl``
as it now stands, which reads the extracted wires through a SPEF file and
writes the mean clock arrival at the partition's 4,593 registers beside each
view: 2.398 ns at slow and 1.109 ns at fast after the clock pin, against the
1.50 ns at slow that T6 had balanced to (the middle of 0.90 and 2.10 ns in
views without wire delay). The trials took the top of the commit under test
through the tree stage, some through global route, and read the idle power
at the tree stage with the project's script on estimated parasitics.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Core clock mean / skew, slow (ns)
     - Setup / hold at global route (ns)
     - Idle / full load (mW)
   * - T6 (final)
     - views without wire delay
     - 
     - -0.046 / +0.028 (sign-off)
     - 12.54 / 60.69, 20.7%
   * - T7a
     - wire-delay views, mean arrival, inferred gates in the slot manager,
       edge-fed grid
     - 5.495 / 0.437
     - +0.330 / +0.015
     - 8.44 / 47.77, 17.7%
   * - T7b
     - one tap for each of the slot manager and the decoder
     - 8.119 / 1.451
     - detailed placement failed (DPL-0036)
     - 
   * - T7c
     - a buffer of drive 16 at each partition clock pin
     - 4.235 / 0.353
     - +0.334 / -0.017
     - 
   * - T7d
     - gated branches delayed behind their gates
     - 4.230 / 0.325
     - +0.008 / -0.050
     - 7.13 / 46.54, 15.3%
   * - T7f
     - tree buffers of drive 8 at most
     - 4.276 / 0.250
     - not run
     - 5.71 / 39.08, 14.6%

The causes behind each step were read from the trials' instance power in the
idle window and from the balance step's log:

* In T6, the hold repair had strung 3,496 buffers at the top, most of them
  on the 512 pixel data bits between the ports and the partitions' pins,
  because the partitions' registers were clocked 1.2 ns later than the views
  said. The chains took 2.46 mW of the idle 12.54 mW, since the bench keeps
  the pixel bus toggling between frames. With the views and the mean arrival,
  T7a needed 607 hold buffers (0.59% of the area).
* The slot manager's registers are not gated in the RTL. Their clock pins
  took 2.35 mW idle. Synthesis now infers a gate for each set of at least
  four registers that share an enable (20 gates over 276 registers, in
  ``flow/roi_top/synth.tcl``), and scan holds them open through
  ``test_mode``. Sign-off proves such gates as enables.
* Balancing put a chain of delay buffers ahead of each gate, 312 of them
  ahead of the 20 new gates alone, and they ran while the gates were closed.
  A shared tap for each unit (T7b) made that unit's branch the deepest one
  and delayed every other branch to it. Delaying each gated branch behind
  its gate (T7d) lets the chain stop with the gate. It takes the same delay
  from the time that the gate's enable has: the tree repair saw -0.862 ns at
  the slot manager's gate enables and mended them to +0.147 ns.
* The balance loop delayed the partitions' clock pins with delay buffers of
  drive 2, which drove the pins' 234 fF so slowly that three of them moved
  the partitions by 1.45 ns instead of 0.36 ns, and the loop never settled.
  Each pin now has a buffer of drive 16 beside it (0.112 ns of slew at slow),
  and the balance delays that buffer's input.
* With drive-16 buffers in the tree list, clock power was 4.1 of the idle
  7.1 mW in T7d; with drive 8 at most it was 2.7 of 5.7 mW (T7f).

The grid was judged with OpenROAD's drop analysis on T7c, with the
partitions as 92.6 mW each and the top's cells at a default activity that
overstates their power by about three times. It read 4.43% on VDD against
2.04% on VSS, worst at the framers in the middle of the south strip: with
9 um straps 40 um apart, the lowest VDD strap lay over the partitions' south
edge, so the strip had one VDD strap fewer than VSS straps. The straps are
now 10 um wide, 5.2 um apart in each pair, and the pitch (40.49 um in T7)
centres one pair in the north band and puts five whole pairs in the strip.
The release run's sign-off measures the drop with the workload's power.

Top release run (T7)
--------------------

Run T7 took the top of commit 19f21ea from synthesis to GDS on the views of
P9. The tree stage balanced the top to a mean of 4.389 ns at slow, with the
partitions' registers within 0.04 ns of it, and 20 inferred gates in the
slot manager. The stop rule passed after the third round:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Hold (ns)
     - Slew / load / fanout misses
     - Stop rule
   * - route
     - -0.264
     - +0.008
     - 138 / 1 / 3
     - fail
   * - round 1
     - -0.119
     - -0.005
     - 0 / 0 / 0
     - fail
   * - round 2
     - +0.067
     - +0.028
     - 0 / 0 / 1
     - fail
   * - round 3
     - +0.096
     - +0.028
     - 0 / 0 / 0
     - pass

The 138 slews after the route were the ``test_mode`` net, which fans out to
131 clock gate test pins and which the resizer leaves alone while the
functional constraints hold it constant; the repair round frees it. The
first attempt at the rounds stopped on one tree buffer that drove 16 leaves,
a fanout that repair_design never mends on a clock net, so each repair round
now splits such nets as the partition's tree stage does. After the rounds,
the worst setup paths were the slot manager's gate enables, which the delay
behind each gate takes time from (-0.119 ns after round 1, mended in round
2). ``lane2_ready``'s paths kept +0.55 ns.

The first whole sign-off of T7 passed 25 checks, among them slack and
electrical in substance, IR drop, clocks, power, equivalence, gate
simulation, mutants and routing. Its verdict failed for three reasons that
are not faults found in the layout::

    fail pending/capacitance/func/slow_1p08V_125C: nothing fails under the pending row ...: remove the row
    error inside/roi_quad: nothing shows that this macro is clean
    error run: klayout exited with -9: ... Executing rule GFil.d

The pending list still held the rows of T6 for the top's loads and setup.
LVS and the levels check found no run that had judged the partition's GDS,
since the flow had merged that GDS again after the partition's sign-off. The
main DRC deck was stopped by the kernel at 17 GB, while the other deck, the
partition's trials and helper runs shared the machine's 48 GB. The rows are
gone, the final stages now run only for a newer routed database, and the
partition's sign-off ran again on its GDS (SIGNOFF PASS, 29 checks). The
top's sign-off then ran again and said SIGNOFF PASS with 30 checks (setup
+0.096 ns, hold +0.097 / +0.028 ns, IR drop 0.833% or 10.0 mV against 2.0%,
415 mW over the full-load window, DRC and LVS clean).

.. list-table::
   :header-rows: 1

   * - Class
     - T6
     - T7
   * - Setup WNS slow (sign-off)
     - -0.046 ns, 6 endpoints
     - +0.096 ns
   * - Hold WNS slow / fast (sign-off)
     - +0.028 / +0.029 ns
     - +0.097 / +0.028 ns
   * - Loads over the limit (sign-off)
     - 7, up to 696.5 fF
     - 0
   * - Static IR drop
     - 0.095%, fed along every strap
     - 0.833%, fed at the west and east ends (limit 2.0%)
   * - Flat timing, func slow (setup / hold)
     - -0.046 / -0.747 ns
     - +0.096 / +0.097 ns
   * - Flat timing, func fast (setup / hold)
     - hold -0.315 ns
     - +2.299 / +0.024 ns
   * - Flat timing, shift slow / fast (hold)
     - 
     - +0.097 / +0.024 ns
   * - Clock report
     - fail (lead, skew)
     - pass at both levels, partition pins' slew 0.107 ns at slow (limit 0.14 ns)
   * - Hold buffers
     - 3.39% of cell area
     - 0.41%
   * - TopMetal2 wide-line spacing
     - pass
     - pass
   * - Idle against full load
     - 20.7% (12.54 of 60.69 mW)
     - 15.1% (7.435 of 49.273 mW), limit 15%
   * - Scan shift through every chain
     - zero-delay run lost one register of each partition's chain 1
     - 20 chains pass with the routed delays at slow and fast (about 90 minutes)

The idle figure of T7 on extracted wires is 0.5 points above the trial's
estimate at the tree stage and 0.1 points above the limit. Of the idle
7.4 mW, the input buffers of the pixel bus take about 1.3 mW, since the
bench keeps the bus toggling between frames, and the slot manager's
registers that have no enable, with the trees of their taps, about 2 mW.
The next steps are a gate for those registers in the RTL, which the idle
report is reason enough for, and balancing delay of drive 2 in place of the
tree's drive-8 buffers ahead of the ungated taps.

The late kit update's trial on the partition of P8, and why the top's ECO of
T6 stopped, are recorded in *Late kit update by ECO (runs P8-E and T6-E)*.

One whole run of make signoff (P10 and T8)
------------------------------------------

The idle window of T7 was read instance by instance before this run. The
566 input buffers of the pixel bus took 1.674 mW of the idle 7.435 mW, each
driving a partition pin of 156 fF (the typical view of P9). The global
placer had put the pixel registers up to 580 um from their pins, and the
wire from a pin to its register toggles with the bus even while the
register's gate is closed, since the bench keeps the bus toggling between
frames. The partition's placement now puts each pixel register and its port
buffer under its pin (``flow/roi_quad/placed.tcl``), as the north band of
the design specification intends. In a placement trial the path from pin to
register spanned 27 um on average and 44 um at most, against 366 um and
827 um in P9. The routed partition of P10 gives the pin 25 fF.

``make signoff`` now runs as one graph under ``make -j6``. The partition's
flow runs alone on 14 threads. Its sign-off (3 threads), the top's flow (8)
and the partition's ECO (4) then run side by side, and the top's sign-off
and the own checks run beside the top's ECO. Each own check waits for the
database and the sign-off parasitics that it reads.

The run started in a fresh clone at 290dfc8. The partition's third repair
round stopped in the antenna repair on the global routes::

    [INFO GRT-0015] Inserted 1 diodes.
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The global route just before it had finished without overflow. The ECO's
routing settings already passed ``-allow_congestion`` to this repair for the
same fault on the updated kit, so the repair rounds now pass it too
(6514a6b), and the same make ran again in the same clone. The stages up to
the routed database were kept, since the fix changes only the rounds, which
ran again from the routed stage and repeated the first two rounds' figures
exactly at the same thread count. P10 and T8 are therefore one
``make signoff`` from a clean checkout, resumed once at the partition's
repair rounds after that fix.

.. list-table::
   :header-rows: 1

   * - Stage
     - P10 setup / hold (ns)
     - P10 slew / load / fanout
     - T8 setup / hold (ns)
     - T8 slew / load / fanout
   * - route
     - -1.552 / -0.016
     - 22 / 18 / 4
     - -0.115 / -0.184
     - 129 / 1 / 3
   * - round 1
     - +0.362 / +0.033
     - 2 / 1 / 3
     - -0.075 / +0.003
     - 2 / 1 / 2
   * - round 2
     - +0.291 / +0.026
     - 0 / 0 / 1
     - -0.070 / +0.031
     - 0 / 0 / 0
   * - round 3
     - +0.273 / +0.034 (pass)
     - 0 / 0 / 0
     - -0.061 / +0.034 (fail, last round)
     - 0 / 0 / 0

The top's stop rule failed in every round on the paths from ``scan_en`` to
the partitions' ``scan_en`` pins. The flow's constraints give ``scan_en`` an
input delay in ``func`` so that hold repair covers the shift paths, while
sign-off holds it at 0 in ``func`` and times it at 40 ns in ``shift``. The
next worst paths, the slot manager's gate enables, kept +0.16 ns after
round 2, and sign-off read +0.157 ns. The stop rule should read sign-off's
modes, which would have saved the top's third round. That change is not
made.

.. list-table::
   :header-rows: 1

   * - Check
     - P9 / T7
     - P10 / T8
   * - Partition sign-off
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 28 checks (the clone had no locked limits beside it, so
       ``lock`` was not applicable, and ``signoff lock`` passes)
   * - Partition setup, hold slow / fast
     - +0.311, +0.168 / +0.024 ns
     - +0.273, +0.066 / +0.025 ns
   * - Partition IR drop, utilization, power
     - 0.054%, 52.7%, 91.5 mW
     - 0.071%, 52.9%, 92.1 mW
   * - Top sign-off
     - SIGNOFF PASS, 30 checks (second run)
     - SIGNOFF PASS, 30 checks
   * - Top setup, hold slow / fast
     - +0.096, +0.097 / +0.028 ns
     - +0.157, +0.099 / +0.031 ns
   * - Top IR drop, power over the full-load window
     - 0.833%, 415 mW
     - 0.829% (9.95 mV), 416 mW
   * - Flat timing, func setup, hold slow / fast
     - +0.096, +0.097 / +0.024 ns
     - +0.157, +0.099 / +0.018 ns
   * - Clock report, partition pins' slew at slow
     - pass, 0.107 ns
     - pass, 0.116 ns (limit 0.14 ns)
   * - Hold buffers, partition / top
     - 0.80% / 0.41%
     - 1.37% / 0.29%
   * - Idle against full load, partition
     - 4.6% (2.857 of 61.549 mW)
     - 4.7% (2.932 of 62.194 mW)
   * - Idle against full load, top
     - 15.1% (7.435 of 49.273 mW)
     - 13.3% (6.332 of 47.649 mW)

The top's idle combinational power fell from 1.869 to 1.053 mW. Utilization,
TopMetal2 spacing and the clock report pass at both levels. The scan shift
(``tests/scan_shift.sh``) passes through all 20 chains with the routed
delays at slow and fast and in its zero-delay run, in about 95 minutes.

A weakness of the clock report was found while the integration figures were
renewed from this run. It reads sign-off's SPEF with over 1,000 warnings of
nets not found, on clock nets whose names hold escaped characters (such as
the clones of ``u_config_decoder/u_parse_gate``), and it gives the top's
registers a mean ``core_clk`` arrival of 4.014 ns at slow where sign-off and
flat timing give 4.306 ns. Its insertion figures may therefore be low. The
check should fail on a clock net without parasitics. That change is not
made, and the report's verdict on T8 rests on partly annotated clock nets.

The report now reads the SPEF onto the database with the names outside the
kept modules escaped, as the hand-off escapes them, and no longer sets the
SPEF's divider (``|``) on the timer: with that divider, every top-level net
whose name holds a slash, such as ``clknet_4_1__leaf_u_config_decoder/output_clk``,
was missed, and 2,903 drivers of T8 had no parasitics. It then fails on any
driver with loads that lacks parasitics, through the same procedure as flat
timing (``scripts/parasitic_annotation.tcl``). Run again on T8 and P10 at
447b760, it passes at both levels, modes and corners; the only drivers
without parasitics are the trees' dummy loads (219 at the top, 289 in the
partition), which drive nothing. The top's registers now read
4.120 / 4.306 / 4.775 ns at slow and 1.694 / 1.764 / 1.947 ns at fast, the
mean equal to sign-off's 4.306 ns; the partition's read
2.497 / 2.713 / 2.978 ns at slow. ``tests/clock_report.sh`` gained a case
with one clock net's parasitics taken out of the partition's SPEF, which
fails as it should. Its late-enable case delayed bank 0's read enable by
5 ns, which P10's lead still met (1.02 ns against at most 1.14 ns), so the
report passed it rightly and the test missed; it now delays the enable by
7 ns and fails as it should. The test passes in full on P10 and T8.
