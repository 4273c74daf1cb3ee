Late kit update by ECO (runs P8-E, T6-E, P10-E, T8-E and T8-Ec)
================================================================

The kit's late update bans seven cells and raises the wire capacitance of
Metal1 to Metal5 by 15%. ``make kit`` writes the updated platform and
sign-off's extraction rules under ``build/kit``, and the ECO then runs on the
frozen partition P8 and the frozen top T6 without new synthesis or placement.
Both runs used 4 threads, with the frozen databases named by ``FROZEN_QUAD``
and ``FROZEN_TOP`` and the variants under ``build/eco``.

Kit update
----------

The update script shows one changed line of each file and stops when a
pattern is missing:

.. code-block:: text

   Kit update: config.mk, minimum buffer
     before: export MIN_BUF_CELL_AND_PORTS = sg13g2_buf_1 A X
     after:  export MIN_BUF_CELL_AND_PORTS = sg13g2_buf_2 A X
   Kit update: setRC.tcl, Metal2 of 7 capacitances
     before: set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.69121E-04
     after:  set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 0.000194489
   Kit update: IHP_rcx_patterns.rules, rows 1001 ratio 1.1500
     before: Metal 2 OVER table row: 0.21 0.000117597 1.62371e-05 0.00022
     after:  Metal 2 OVER table row: 0.21 0.000135237 1.86727e-05 0.00022

The seven cells also join the platform's don't-use list. Sign-off extracts
with the PDK's own copy of the rules, which the script updates in the same
way. The partition's extracted wire capacitance rose from 512.0 to 589.4 pF
at the slow corner (1.151 times), so the update reached every corner.

Neither frozen database holds a banned cell, so the ECO swapped none. The
failing case of the check is a copy of P8 with one ``sg13g2_buf_2`` swapped
for ``sg13g2_buf_1``:

.. code-block:: text

   Banned cell check: 332376 instances of roi_quad against 7 banned cells
     sg13g2_buf_1  input4915
   FAIL  banned cells of roi_quad: 1 left

Partition
---------

On the updated kit, P8 missed setup by 0.447 ns on its extracted wires. The
worst path ran through ``u_feeder/_1113_`` (``sg13g2_a22oi_1``), which drove
159 fF with a 2.09 ns slew. Eight loads were over their limit, among them the
pedestal memory's ``A_DOUT[12]``. The repair rounds buffer only nets that a
cell drives, so the ECO first puts a buffer beside each memory output within
5% of its limit (five outputs), marks it do not touch, and routes the block.

The first round on the partition stopped in ``repair_antennas`` with
``[ERROR GRT-0232] Routing congestion too high``. The ECO therefore reads the
partition's own global route adjustments and lets the antenna repair route
through local congestion. Four repair rounds then met the stop rule:

.. code-block:: text

   Repair rounds: 5_3_fillcell FAIL setup -0.399 ns (target 0.000), hold 0.024 ns, slew 1, capacitance 4, fanout 0
   Repair rounds: 5_4_eco FAIL setup 0.078 ns (target 0.000), hold 0.028 ns, slew 1, capacitance 0, fanout 0
   Repair rounds: 5_5_eco FAIL setup 0.233 ns (target 0.000), hold 0.053 ns, slew 0, capacitance 1, fanout 2
   Repair rounds: 5_6_eco FAIL setup 0.094 ns (target 0.000), hold 0.058 ns, slew 0, capacitance 0, fanout 1
   Repair rounds: 5_7_eco PASS setup 0.247 ns (target 0.000), hold 0.057 ns, slew 0, capacitance 0, fanout 0

``make quad-eco`` took 2 h 34 min (buffers and route 25 min, rounds of 29,
28, 32 and 33 min, fill and GDS 4 min, peak memory 4.1 GB). The views took
93 s and the sign-off run 815 s. Sign-off passed 29 checks, among them
timing, electrical, frozen (ports, logic, pins, pin order, outline), routing,
antennas, DRC and LVS. It failed on two. The die area goal fails because P8
predates the outline that the limits now hold, and the record fails because
the trial ran without ``--record``:

.. code-block:: text

   fail die_area_um2/min: 2.5314e+06 (at least 2.62e+06)
   error run: runs/signoff.csv has no row for roi_quad-eco: run once with --record, and commit it
   SIGNOFF FAIL roi_quad-eco (not signed off): 29 passed; failed: goals, record

.. list-table:: Partition before and after the update
   :header-rows: 1

   * - Figure
     - P8, kit as installed (sign-off)
     - P8 on the updated kit (flow check)
     - P8-E, ECO (sign-off)
   * - Setup WNS, slow (ns)
     - +0.247
     - -0.447
     - +0.247
   * - Hold WNS, slow / fast (ns)
     - +0.112 / +0.030
     - +0.029 (worst corner)
     - +0.220 / +0.058
   * - Slew / load / fanout misses
     - 0 / 0 / 0
     - 1 / 8 / 0
     - 0 / 0 / 0
   * - Wire capacitance, slow (pF)
     - 512.0
     -
     - 589.4
   * - Cell area (um2)
     - 704,345
     -
     - 705,437
   * - Cells added / resized / removed
     -
     -
     - 51 / 30 / 0
   * - Hold buffers, share of cell area
     - 1.03%
     -
     - 1.04%
   * - Power, full load (mW)
     - 92.60
     -
     - 94.40
   * - Banned instances
     - 0
     - 0
     - 0

The memories, die and core are unchanged. Sign-off counts 62 frozen cells as
moved, by at most 24 um. Seventeen of them were resized, and the others keep
their cell, so ``placement`` is left out of the frozen items.

Top
---

The top's ECO reads the ECO partition's views, which are written with wire
delay. T6 was balanced against views without it, so its hold at the
partitions' pixel inputs fails before any repair. The slow view's hold
requirement at ``pix_data[0]`` is 1.306 ns in the views that T6 was built on,
1.747 ns in P8's views with wire delay and 1.810 ns in the ECO's. The first
round inserted 4,466 hold buffers on 730 endpoints and stopped in detailed
placement:

.. code-block:: text

   Repair check of 5_3_fillcell: FAIL setup -0.367 ns (target 0.000), hold -0.833 ns, slew 25, capacitance 22, fanout 1
   [INFO RSZ-0032] Inserted 4466 hold buffers.
   [ERROR DPL-0036] Detailed placement failed.

With the views that T6 was built on, the same check reads setup -0.367 ns,
hold -0.022 ns, 6 slews, 15 loads and 1 fanout over. That is the update's own
effect on the top, against -0.046 ns of setup and +0.028 ns of hold at T6's
sign-off. The top's ECO needs a frozen top that was balanced against views
with wire delay, and has not been run on one.

Not checked
-----------

No ECO top exists, so its sign-off, the banned cell check of the ECO top and
flat timing were not run. Idle power, the clock report and the scan shift
simulation were not run on the ECO partition. Its hold buffer share (1.04%)
and utilization (55.9%) checks pass.

On the own checks' ECO targets (``make own-checks-eco``), the ECO partition
of P8-E also passes the scan shift through its four chains at slow, fast and
zero delay, the clock report in both modes at both corners, and idle power
(5.1%, 3.280 of 64.148 mW).

ECO of the frozen levels of one whole run (P10-E and T8-E)
-----------------------------------------------------------

``make signoff`` runs the ECO of each level on the frozen databases that it
has just built, beside the frozen levels' sign-off, at 4 threads. The
frozen partition P10 holds no banned cell, so the preparation swapped none
and buffered six pedestal memory outputs that sat at their 64 fF limit on
the updated rules. The wire capacitance that sign-off extracts at slow rose
from 526.6 to 605.4 pF (15.0%).

.. list-table::
   :header-rows: 1

   * - Stage of P10-E
     - Setup (ns)
     - Hold (ns)
     - Slew / load / fanout misses
     - Stop rule (setup target 0)
   * - prepared
     - -0.151
     - +0.029
     - 2 / 2 / 0
     - fail
   * - round 1
     - -0.153
     - +0.024
     - 0 / 0 / 0
     - fail
   * - round 2
     - +0.130
     - +0.027
     - 0 / 0 / 0
     - pass

The ECO partition's sign-off on the updated kit said SIGNOFF PASS with 30
checks, among them ``frozen`` (outline, pins and pin order against P10) and
``lock``. Setup +0.130 ns, hold +0.073 / +0.027 ns at slow and fast, IR drop
0.074%, utilization 52.9%, 93.9 mW over the full-load window.

The top's ECO (T8-E) ran on the ECO partition's views and stopped in its
second repair round:

.. list-table::
   :header-rows: 1

   * - Stage of T8-E
     - Setup (ns)
     - Hold (ns)
     - Slew / load / fanout misses
   * - prepared
     - -0.343
     - +0.029
     - 0 / 0 / 0
   * - round 1
     - -0.324
     - +0.041
     - 0 / 0 / 0
   * - round 2
     - stopped in ``repair_timing``
     -
     -

::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_slot_manager/_4508_/Y' and net 'u_slot_manager/_1290_' at grid (1983600, 82800): found route to 1 pins, expected 8
    Error: eco_repair.tcl, 156 RSZ-0074

Each round chased the paths from ``scan_en`` to the partitions' ``scan_en``
pins (worst endpoint ``u_quad0/scan_en``). The flow's constraints time
``scan_en`` in ``func`` so that hold repair covers the shift paths, while
sign-off holds it at 0 in ``func``, and the frozen top T8 shows the same
artefact (-0.061 ns in the flow, +0.157 ns at sign-off). The resizer's
buffer move then failed to rebuild a slot manager net of eight loads from
its global route. Two changes are next and not made: let the stop rule and
the setup repair read the ``func`` mode as sign-off constrains it, and give
``repair_timing`` a move sequence without the buffer move on the top, or
repair the failing net's global route first. No ECO top exists, so its
sign-off and the own checks of the ECO levels (``make own-checks-eco``) did
not run in this run. The banned cell check passes on P10, T8 and P10-E; it
was run outside the make on these three databases, since its target waits for the
ECO top.

A trial of the top's ECO (T8-Ea, 8 threads, in a copy of the run's ECO
folders) then read setup with ``scan_en`` held low in the stop rule and in
the setup repair, as the repair rounds now do. The prepared top read
-0.212 ns and the first round -0.183 ns, both at the slot manager's inferred
gate enables (``u_slot_manager/_6348_/GATE``, ``_6356_/GATE``), which lose
the delay that balancing puts behind each gate. The first round ran without
RSZ-0074. The trial stopped with the session, in its second round. The ECO
top needs about 0.2 ns more at those enables, for example less delay behind
the slot manager's gates or their enables registered nearer the gates.

The top's ECO on T8: clock gates moved down their chains (T8-Eb, T8-Ec)
-----------------------------------------------------------------------

T8-Ea's second round had finished before the trial stopped. T8-Eb went on in
the same folders at 8 threads, at e770530, which keeps a repair round's
database that is newer than its source, so that rounds 1 and 2 were kept and
checked again (the same figures) and round 3 ran:

.. list-table::
   :header-rows: 1

   * - Stage of T8-Ea / T8-Eb
     - Setup (ns)
     - Hold (ns)
     - Slew / load / fanout misses
   * - prepared
     - -0.212
     - +0.029
     - 0 / 0 / 0
   * - round 1
     - -0.183
     - +0.033
     - 0 / 0 / 0
   * - round 2
     - -0.019
     - +0.040
     - 0 / 0 / 0
   * - round 3
     - -0.151
     - +0.034
     - 0 / 0 / 0

Round 3 resized three cells and swapped the pins of 14, judged on wire load
models (EST-0027), and made the worst enable 0.13 ns worse once routed and
extracted. Every buffer move of its setup repair failed
(``RSZ-0075 makeBufferedNet failed``, for example on
``u_slot_manager/slot_state[10]$_DFF_PN0_/Q``, which drove five loads and
258 fF at a 0.68 ns slew on the worst path), since the resizer builds no
buffered net on wires read from SPEF. T8-Eb was stopped before its sign-off.

The worst path of round 2 shows the cause: the enable of
``u_slot_manager/_6356_`` is launched at 4.659 ns by a register of the
slot manager and captured at the gate's clock pin at 2.118 ns. The clock
balance delays each gated branch behind its gate, where the buffers stop
while the gate is idle (roi_top/clock_balance.tcl), so the gate's clock pin
comes 17 delay buffers, about 2.5 ns, ahead of the registers around it, and
its enable has that much less of the cycle. The late update's wire
capacitance took the rest.

The repair rounds now move such a gate down its own chain before the setup
repair (``flow/common/eco_gates.tcl``): a gate whose enable misses the setup
target and margin is rewired after as many of its delay buffers as make up
the miss, at 0.12 ns each, keeping at least one behind it. No cell is added,
removed or moved; the gate's clock pin takes those buffers' delay, and its
registers keep their arrival, since the same cells stay on their path in
another order. Those buffers then run while the gate is idle. On T8-Ea's
prepared database the timer, with the changed nets on wire load models,
read the eight slot manager enables at +0.10 to +0.22 ns after the moves.

T8-Ec ran the top's ECO again from T8-Ea's prepared database, at 6322e5d, at
8 threads, beside the release run's partition flow. Its first round moved
eight gates by 1 to 4 of their 17 buffers (20 buffers in all), and the stop
rule passed after it:

.. list-table::
   :header-rows: 1

   * - Stage of T8-Ec
     - Setup (ns)
     - Hold (ns)
     - Slew / load / fanout misses
     - Stop rule
   * - prepared
     - -0.212
     - +0.029
     - 0 / 0 / 0
     - fail
   * - round 1
     - +0.072
     - +0.035
     - 0 / 0 / 0
     - pass

The ECO top's sign-off on the updated kit (``make signoff-top-eco``, 8
threads) said SIGNOFF PASS with 31 checks, among them ``frozen`` (ports,
logic, pins, pin order and outline against T8), ``lock``, DRC and LVS.
Setup +0.072 ns and hold +0.104 / +0.035 ns at slow and fast, IR drop 0.854%
fed at the west and east strap ends, 424.5 mW over the full-load window
(375.4 mW of it in the partitions' views). The wire capacitance that sign-off
extracts at slow rose from 622.8 pF in T8 to 717.1 pF (15.2%). Sign-off counts
15 cells added (the round's three hold buffers among them) and 5 resized,
and none moved.

The own checks of the ECO levels ran on P10-E and T8-Ec in the same folders:

.. list-table::
   :header-rows: 1

   * - Check
     - P10-E
     - T8-Ec
   * - Flat timing, func and shift at slow and fast
     - inside T8-Ec
     - pass: setup +0.072 ns, hold +0.104 / +0.027 ns
   * - Clock report, both modes at slow and fast
     - pass: registers 2.558 / 2.788 / 3.071 ns at slow
     - pass: registers 4.250 / 4.461 / 4.941 ns at slow, partition pin slew
       0.127 ns (limit 0.14 ns)
   * - Utilization
     - pass, 52.9%
     - pass, cell fill 48.8% outside the macros, aspect 3.57
   * - Hold buffers
     - pass, 1.37%
     - pass, 0.30%
   * - Idle against full-load standard-cell power
     - pass, 4.8% (3.039 of 63.886 mW)
     - pass, 13.4% (6.583 of 49.074 mW)
   * - TopMetal2 spacing (TM2.bR)
     - top only
     - pass
   * - Banned cells (run outside the make, with P10 and T8)
     - none
     - none

The 20 delay buffers ahead of the moved gates raise the top's idle power
from 6.332 mW in T8 to 6.583 mW, with the higher wire capacitance. The scan
shift (``make scan-shift-eco``) and the top's hand-off views
(``make handoff-eco``) refused T8-Ec: each ties sign-off's parasitics or
power to the database through the inputs that sign-off records, and
sign-off records only files inside the project, where T8-Ec's folders (in a
copy of T8-Ea's) were not. The partition's ECO views were written and read
back. The release run builds both ECO levels under ``build/``.
The banned cell check passes on all four databases, P10 and T8 included,
since neither frozen level holds a banned cell, so it cannot fail on them;
it is seen to fail on a database with one cell swapped to a banned one.
