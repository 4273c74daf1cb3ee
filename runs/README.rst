Runs
====

Each row is one run of the flow or of the function checks. Timing is the
slow corner unless stated, with 5% derates and the SDC's uncertainty: after
placement with ideal clocks, after the tree and global route with the
flow's estimates, and after routing as ``signoff`` reports it, on extracted
parasitics. The records beside this file give the cause and fix of each run
that decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS slow / fast (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - P1
     - df8b2e8
     - ``roi_quad``
     - synthesis (Yosys alone)
     -
     -
     -
     -
     -
     - 393,689
     - First synthesis and the choice of pixels per cycle
   * - T0
     - a0dd57f
     - ``roi_top`` units
     - synthesis (Yosys alone)
     -
     -
     -
     -
     -
     - 397,391
     - First synthesis and the choice of pixels per cycle
   * - P2
     - f8ec4cd
     - ``roi_quad``
     - placement
     - +0.154
     - 0
     - -0.799 / -0.333
     - 3,409 (trial global route)
     -
     - 512,301
     - Placement of both levels
   * - T1
     - 36e266f
     - ``roi_top``
     - placement
     - -5.695
     - -1,818
     - +0.156 / +0.033
     -
     -
     - 552,913
     - Placement of both levels
   * - T2
     - 814d81b
     - ``roi_top``
     - placement
     - +0.819
     - 0
     - +0.134 / +0.025
     -
     -
     - 632,115
     - Placement of both levels
   * - P3
     - 4b176b3
     - ``roi_quad``
     - placement
     - +1.109
     - 0
     - -0.801 / -0.334
     - 2,922 (trial global route)
     -
     - 518,556
     - Placement of both levels
   * - P4
     - 2c6d36c
     - ``roi_quad``
     - placement, CI
     - +1.061
     - 0
     - -0.798 / -0.333
     -
     -
     - 519,612
     -
   * - T3
     - 2c6d36c
     - ``roi_top``
     - placement
     - +0.621
     - 0
     - +0.134 / +0.025
     -
     -
     - 633,472
     -

   * - P6
     - f92b701
     - ``roi_quad``
     - placement, CI, with channel regions
     - -2.111
     - -15.6
     - -0.807 / -0.337
     -
     -
     - 530,144
     - Partition clock tree and trial global route
   * - P7
     - 730a774
     - ``roi_quad``
     - global route, clean run after CI
     - -0.214 (gating check)
     - -0.259
     - -0.037 / -0.216
     - 0
     -
     - 601,660
     - Partition clock tree and trial global route
   * - L1
     - 730a774
     - ``roi_quad``, no scan
     - GDS, sign-off without the function checks
     - -1.974
     - 
     - -0.003 / -0.054
     - 0
     - 0
     - 601,800
     - Detailed routing and the first sign-off runs
   * - P8
     - 59f259c
     - ``roi_quad`` with scan
     - global route
     - +0.166
     - 0
     - +0.030 / +0.005
     - 0
     -
     - 701,409
     - Detailed routing and the first sign-off runs
   * - P8, round 1
     - 59f259c
     - ``roi_quad`` with scan
     - GDS after one repair round, whole sign-off
     - -0.052 (gating check)
     - -0.052
     - met / met
     - 0
     - 0
     - 702,560
     - Detailed routing and the first sign-off runs
   * - P8, round 3
     - f30852e
     - ``roi_quad`` with scan
     - GDS after the third repair round, whole sign-off
     - +0.363
     - 0
     - +0.090 / +0.026
     - 0
     - 0
     - 703,650
     - Detailed routing and the first sign-off runs
   * - T4
     - b917c76
     - ``roi_top`` with scan
     - GDS after the second repair round, whole sign-off
     - +0.456
     - 0
     - -0.749 / -0.231
     - 0
     - 0
     - 998,649
     - Detailed routing and the first sign-off runs
   * - P8, round 5
     - 61759ed
     - ``roi_quad`` with scan
     - GDS after the fifth repair round, whole sign-off (SIGNOFF PASS)
     - +0.247
     - 0
     - +0.112 / +0.030
     - 0
     - 0
     - 704,345
     - Detailed routing and the first sign-off runs
   * - T5
     - f516d81
     - ``roi_top`` with scan
     - GDS after one repair round, whole sign-off
     - +0.343
     - 0
     - +0.031 / +0.018
     - 0
     - 0
     - 958,079
     - Detailed routing and the first sign-off runs
   * - T6
     - 9de5b9e
     - ``roi_top`` with scan
     - GDS after two repair rounds, whole sign-off
     - -0.046
     - -0.135
     - +0.028 / +0.029
     - 0
     - 0
     - 961,080
     - Detailed routing and the first sign-off runs
   * - T7a
     - 4c2a4ed
     - ``roi_top`` trial on views of P8 with wire delay
     - global route
     - +0.330
     - 0
     - +0.015 (global route)
     - 0
     -
     - 934,436
     - Closure of both levels from one scripted flow
   * - T7d
     - 4c2a4ed
     - ``roi_top`` trial, gated branches delayed behind their gates
     - global route
     - +0.008
     - 0
     - -0.050 / -0.017 (global route)
     - 0
     -
     - 930,871
     - Closure of both levels from one scripted flow
   * - T7f
     - c57ac90
     - ``roi_top`` trial, tree buffers of drive 8 at most
     - tree, idle power 14.6%
     -
     -
     -
     -
     -
     -
     - Closure of both levels from one scripted flow
   * - P9
     - 98754f7
     - ``roi_quad``, fixed outline, release run
     - GDS after three repair rounds by the stop rule, whole sign-off (SIGNOFF PASS)
     - +0.311
     - 0
     - +0.168 / +0.024
     - 0
     - 0
     - 698,181
     - Closure of both levels from one scripted flow
   * - T7
     - 19f21ea
     - ``roi_top`` on the views of P9, release run
     - GDS after three repair rounds by the stop rule, whole sign-off (SIGNOFF PASS on its second run)
     - +0.096
     - 0
     - +0.097 / +0.028
     - 0
     - 0
     - 868,477
     - Closure of both levels from one scripted flow
   * - P10
     - 6514a6b
     - ``roi_quad``, one ``make signoff`` in a fresh clone
     - GDS after three repair rounds by the stop rule, whole sign-off (SIGNOFF PASS)
     - +0.273
     - 0
     - +0.066 / +0.025
     - 0
     - 0
     - 702,964
     - Closure of both levels from one scripted flow
   * - T8
     - 6514a6b
     - ``roi_top`` on the views of P10, same run
     - GDS after three repair rounds, whole sign-off (SIGNOFF PASS)
     - +0.157
     - 0
     - +0.099 / +0.031
     - 0
     - 0
     - 863,065
     - Closure of both levels from one scripted flow
   * - P10-E
     - 6514a6b
     - ``roi_quad`` ECO of the late kit update on P10, same run
     - GDS after two repair rounds, whole sign-off on the updated kit (SIGNOFF PASS)
     - +0.130
     - 0
     - +0.073 / +0.027
     - 0
     - 0
     - 703,704
     - Late kit update by ECO
   * - T8-E
     - 6514a6b
     - ``roi_top`` ECO of the late kit update on T8 and the views of P10-E, same run
     - second repair round, stopped on RSZ-0074 in the setup repair
     - -0.324 (stop rule, ``scan_en`` free)
     -
     - +0.041 / -
     -
     -
     -
     - Late kit update by ECO
   * - T8-Ea
     - 929938e
     - ``roi_top`` ECO trial, setup read with ``scan_en`` held low
     - second repair round (stopped with the session in the third)
     - -0.019 (stop rule)
     -
     - +0.040 / -
     -
     -
     -
     - Late kit update by ECO
   * - T8-Eb
     - e770530
     - ``roi_top`` ECO trial, T8-Ea resumed after its second round
     - third repair round, stopped before its sign-off
     - -0.151 (stop rule)
     -
     - +0.034 / -
     -
     -
     -
     - Late kit update by ECO
   * - T8-Ec
     - 6322e5d
     - ``roi_top`` ECO on T8 and the views of P10-E, clock gates moved down their delay chains, from T8-Ea's prepared database
     - GDS after one repair round, whole sign-off on the updated kit (SIGNOFF PASS)
     - +0.072
     - 0
     - +0.104 / +0.035
     - 0
     - 0
     - 863,388
     - Late kit update by ECO
   * - P11
     - d76a186, 411cf55
     - ``roi_quad``, first release run in a fresh clone
     - GDS after three repair rounds, release sign-off (SIGNOFF PASS)
     - +0.273
     - 0
     - +0.066 / +0.025
     - 0
     - 0
     - 702,964
     - Release runs
   * - T9
     - d76a186, 411cf55
     - ``roi_top`` on the views of P11, first release run
     - GDS after two repair rounds; release sign-off failed ``record`` alone, recording sign-off SIGNOFF PASS
     - +0.336
     - 0
     - +0.099 / +0.024
     - 0
     - 0
     - 862,972
     - Release runs
   * - P11-E
     - d76a186, 411cf55
     - ``roi_quad`` ECO on P11, first release run
     - GDS after two repair rounds, release sign-off on the updated kit (SIGNOFF PASS)
     - +0.074
     - 0
     - +0.086 / +0.028
     - 0
     - 0
     - 703,795
     - Release runs
   * - T9-E
     - d76a186, 411cf55
     - ``roi_top`` ECO on T9 and the views of P11-E, first release run
     - GDS after two repair rounds, release sign-off on the updated kit (SIGNOFF PASS, after the recording sign-off)
     - +0.247
     - 0
     - +0.112 / +0.025
     - 0
     - 0
     - 863,440
     - Release runs
   * - P12
     - 349e67d
     - ``roi_quad``, release 1.0, one ``make release`` in a fresh clone
     - GDS after three repair rounds, release sign-off (SIGNOFF PASS); P11's database byte for byte
     - +0.273
     - 0
     - +0.066 / +0.025
     - 0
     - 0
     - 702,964
     - Release runs
   * - T10
     - 349e67d
     - ``roi_top`` on the views of P12, release 1.0
     - GDS after two repair rounds, release sign-off (SIGNOFF PASS); T9's database byte for byte
     - +0.336
     - 0
     - +0.099 / +0.024
     - 0
     - 0
     - 862,972
     - Release runs
   * - P12-E
     - 349e67d
     - ``roi_quad`` ECO on P12, release 1.0
     - GDS after two repair rounds, release sign-off on the updated kit (SIGNOFF PASS); P11-E's database byte for byte
     - +0.074
     - 0
     - +0.086 / +0.028
     - 0
     - 0
     - 703,795
     - Release runs
   * - T10-E
     - 349e67d
     - ``roi_top`` ECO on T10 and the views of P12-E, release 1.0
     - GDS after two repair rounds, release sign-off on the updated kit (SIGNOFF PASS); T9-E's database byte for byte
     - +0.247
     - 0
     - +0.112 / +0.025
     - 0
     - 0
     - 863,440
     - Release runs
   * - P12r
     - 74dae15 (tag v1.0)
     - ``roi_quad``, rebuild of release 1.0 in a fresh clone
     - GDS after three repair rounds (-1.552, +0.362, +0.291, +0.273), sign-off SIGNOFF PASS with P12's figures
     - +0.273
     - 0
     - +0.066 / +0.025
     - 0
     - 0
     - 702,964
     - Power recovery for release 1.1; Area growth from synthesis to the routed design
   * - T10r
     - 74dae15 (tag v1.0)
     - ``roi_top`` on the views of P12r, rebuild of release 1.0
     - GDS after two repair rounds (+0.054, -0.274, then closed), sign-off SIGNOFF PASS with T10's figures
     - +0.336
     - 0
     - +0.099 / +0.024
     - 0
     - 0
     - 862,972
     - Area growth from synthesis to the routed design
   * - PT1
     - 18ea30c, tree buffers of drive 8 at most
     - ``roi_quad`` trial
     - global route (``make quad-grt``, four threads)
     - +0.084 after the tree
     -
     - hold met
     - 0
     -
     -
     - Power recovery for release 1.1
   * - PT2
     - 18ea30c, inferred clock gates in every unit
     - ``roi_quad`` trial
     - global route failed (GRT-0116)
     - -0.037 after the tree
     -
     - hold met
     - 24
     -
     -
     - Power recovery for release 1.1
   * - PT3
     - 18ea30c, both
     - ``roi_quad`` trial
     - global route failed (GRT-0116; with Metal3 at 0.35, GRT-0232 after its repair)
     - +0.016 after the tree
     -
     - hold met
     - 20
     -
     -
     - Power recovery for release 1.1
   * - TT1
     - 18ea30c, inferred gates in framers, CRC units, FIFOs and decoder
     - ``roi_top`` trial on P12r's views
     - clock tree
     - -0.371 (``scan_en``) after the tree
     -
     - hold met
     -
     -
     -
     - Power recovery for release 1.1
   * - TT2
     - 1a5a282 (slot manager clock gates)
     - ``roi_top`` trial on P12r's views
     - clock tree
     - -0.345 (``scan_en``) after the tree
     -
     - hold met
     -
     -
     -
     - Power recovery for release 1.1
   * - TT3
     - 1a5a282, tree buffers of drive 4 at most
     - ``roi_top`` trial on P12r's views
     - clock tree
     - -0.433 (``scan_en``) after the tree
     -
     - hold met
     -
     -
     -
     - Power recovery for release 1.1
   * - S1
     - df8b2e8
     - ``roi_quad``, P1's method repeated
     - synthesis (Yosys alone)
     -
     -
     -
     -
     -
     - 393,674
     - Area growth from synthesis to the routed design
   * - S2
     - 349e67d
     - ``roi_quad``, P1's method on the frozen RTL
     - synthesis (Yosys alone)
     -
     -
     -
     -
     -
     - 432,106
     - Area growth from synthesis to the routed design
   * - S3
     - 349e67d
     - ``roi_quad``, the flow's synthesis with the banned cells allowed
     - synthesis
     -
     -
     -
     -
     -
     - 487,380
     - Area growth from synthesis to the routed design
   * - S4
     - 349e67d, RTL of df8b2e8
     - ``roi_quad``, the flow's synthesis of P1's RTL
     - synthesis
     -
     -
     -
     -
     -
     - 483,347
     - Area growth from synthesis to the routed design
   * - P13
     - 18c2a7a with a8b0dda and 8420151 (tree of drive 8, wire estimate)
     - ``roi_quad`` trial, ``make signoff-quad`` at six threads
     - sign-off SIGNOFF FAIL (clocks: 3 clock pins over 150 ps at typical); rounds +0.333 before, +0.480, +0.378, +0.440 (passes); 82.808 mW
     - +0.440
     - 0
     - +0.004 (sign-off, both corners)
     - 0
     - 0
     - 674,920
     - Wire estimate against extraction
   * - P14
     - e83baa3 (clock slew rule; markers read, the marked net routed again alone)
     - ``roi_quad`` trial: repair rounds on P13's routed database
     - first repair round, stopped; not filled or signed off
     - +0.394 (stop rule)
     - 0
     - +0.032 (stop rule, both corners)
     -
     - 1 (router)
     -
     - Repair rounds that keep unchanged paths
   * - P15
     - ece954f (rounds and sign-off; earlier stages of 96b9ebf, which they do not read)
     - ``roi_quad``, record run of 1.1 (``make signoff``)
     - sign-off SIGNOFF PASS, 29 checks; rounds +0.333 before, whole route +0.357, then +0.379 (passes); 82.829 mW
     - +0.379
     - 0
     - +0.071 / +0.025
     - 0
     - 0
     - 674,708
     - Power recovery for release 1.1; Repair rounds that keep unchanged paths
   * - P15-E
     - 89fa044
     - ``roi_quad`` after the late kit update, record run of 1.1
     - sign-off SIGNOFF PASS, 30 checks (a first build on ece954f failed hold by 0.005 ns at ``pix_valid``); 84.610 mW
     - +0.039
     - 0
     - +0.062 / +0.038
     - 0
     - 0
     - 677,700
     - Power recovery for release 1.1; Repair rounds that keep unchanged paths
   * - T11
     - 89fa044 (rounds; earlier stages of 96b9ebf)
     - ``roi_top`` on P15's views, record run of 1.1
     - sign-off SIGNOFF FAIL: output hold -0.010 ns at 14 lane outputs (fast), ``link_clk`` port skew 0.579 ns (slow, at most 0.5); 378.79 mW; its ECO stopped before its rounds
     - +0.004
     - 0
     - +0.041 / +0.033 (registers); -0.010 (outputs, fast)
     - 0
     - 0
     - 875,400
     - Power recovery for release 1.1; Repair rounds that keep unchanged paths
   * - T12
     - f459fb8 (clone splits in the rounds)
     - ``roi_top`` trial: T11's three rounds again from its routed stage, on P15's views
     - sign-off SIGNOFF PASS, 30 checks; link clock port skew 0.483 ns; 378.72 mW; ECO not run
     - +0.100
     - 0
     - +0.038 / +0.029
     - 0
     - 0
     - 875,280
     - Repair rounds that keep unchanged paths; Power recovery for release 1.1
   * - P16
     - 7f472e7
     - ``roi_quad``, second record run of 1.1 (``make signoff`` from a clean clone)
     - sign-off SIGNOFF PASS, 29 checks; four rounds, three of them whole routes for three router markers; 82.933 mW
     - +0.454
     - 0
     - +0.047 / +0.032
     - 0
     - 0
     - 677,873
     - Repair rounds that keep unchanged paths
   * - P16-E
     - 7f472e7
     - ``roi_quad`` after the late kit update, second record run of 1.1
     - sign-off SIGNOFF PASS, 30 checks; one round; 84.618 mW
     - +0.224
     - 0
     - +0.069 / +0.040
     - 0
     - 0
     - 678,275
     - Repair rounds that keep unchanged paths
   * - T13
     - 7f472e7
     - ``roi_top`` on P16's views, second record run of 1.1
     - three repair rounds, setup -0.344 ns after the last (a buffer chain on the link reset grew by one buffer each round); the run was stopped there, not signed off
     - -0.344 (stop rule)
     -
     - +0.030 (stop rule, both corners)
     -
     - 0 (router)
     -
     - Repair rounds that keep unchanged paths
   * - T14
     - 352ab94 (diode nets split, their diodes removed)
     - ``roi_top`` trial: T13's rounds again from its routed stage, on P16's views
     - first repair round: the antenna repair after its route crashed (signal 11)
     -
     -
     -
     -
     -
     -
     - Repair rounds that keep unchanged paths
   * - T15
     - e10aa61 (diode nets split, their diodes kept)
     - ``roi_top`` trial: T13's rounds again from its routed stage, on P16's views
     - sign-off SIGNOFF PASS, 30 checks; link clock port skew 0.325 ns; 378.49 mW; ECO not run
     - +0.165
     - 0
     - +0.051 / +0.030
     - 0
     - 0
     - 870,023
     - Repair rounds that keep unchanged paths
   * - W1
     - c2a9745
     - ``roi_quad`` with the partition's layer RC, from placement on release 1.0's floorplan
     - detailed route before the repair rounds (stop rule, extracted); one repair round then left the same shorts
     - -0.159
     - -0.159
     - +0.018 (both corners)
     - 0
     - 3 (router)
     - 697,116 (global route)
     - Wire estimate against extraction
   * - W2
     - c2a9745 with the change of 74bc81e (Metal5 kept off the memories)
     - ``roi_quad`` as W1, from W1's tree
     - detailed route before the repair rounds (stop rule, extracted)
     - -0.158
     - -0.158
     - +0.017 (both corners)
     - 0
     - 0 (router)
     - 697,116 (global route)
     - Wire estimate against extraction
   * - P17
     - 74bc81e
     - ``roi_quad``, record run of 1.1 (``make signoff``; synthesis to the tree taken from P16)
     - sign-off SIGNOFF PASS, 29 checks; three rounds, none routing every net; 82.967 mW
     - +0.419
     - 0
     - +0.082 / +0.031
     - 0
     - 0
     - 678,016
     - Release runs
   * - T16
     - 74bc81e
     - ``roi_top`` on P17's views, record run of 1.1
     - sign-off SIGNOFF PASS, 30 checks; three rounds; 378.98 mW
     - +0.157
     - 0
     - +0.135 / +0.032
     - 0
     - 0
     - 871,787
     - Release runs
   * - P17-E
     - 74bc81e
     - ``roi_quad`` after the late kit update, record run of 1.1
     - sign-off SIGNOFF PASS, 30 checks; four rounds; 84.659 mW
     - +0.415
     - 0
     - +0.088 / +0.033
     - 0
     - 0
     - 679,658
     - Release runs
   * - T16-E
     - 74bc81e
     - ``roi_top`` after the late kit update, on P17-E's views, record run of 1.1
     - sign-off SIGNOFF PASS, 31 checks; three rounds; 387.29 mW
     - +0.164
     - 0
     - +0.142 / +0.031
     - 0
     - 0
     - 872,146
     - Release runs
   * - P18
     - 4094576
     - ``roi_quad``, release run of 1.1 (``make release`` from an empty build folder, started again once after a stop in its scan shift); release 1.1
     - sign-off SIGNOFF PASS under ``--release``, 30 checks; database byte for byte P17's
     - +0.419
     - 0
     - +0.082 / +0.031
     - 0
     - 0
     - 678,016
     - Release runs
   * - T17
     - 4094576
     - ``roi_top`` on P18's views, release run of 1.1
     - sign-off SIGNOFF PASS under ``--release``, 31 checks; database byte for byte T16's
     - +0.157
     - 0
     - +0.135 / +0.032
     - 0
     - 0
     - 871,787
     - Release runs
   * - P18-E
     - 4094576
     - ``roi_quad`` after the late kit update, release run of 1.1
     - sign-off SIGNOFF PASS under ``--release``, 31 checks; database byte for byte P17-E's
     - +0.415
     - 0
     - +0.088 / +0.033
     - 0
     - 0
     - 679,658
     - Release runs
   * - T17-E
     - 4094576
     - ``roi_top`` after the late kit update, release run of 1.1
     - sign-off SIGNOFF PASS under ``--release``, 32 checks; database byte for byte T16-E's
     - +0.164
     - 0
     - +0.142 / +0.031
     - 0
     - 0
     - 872,146
     - Release runs
   * - PG1
     - 593baf8 to 03a7d0f
     - ``roi_quad`` with the settings copy, placer step bound 1.05 (stock)
     - global placement stopped (GPL-0307 at iteration 220)
     - 
     - 
     - 
     - 
     - 
     - 
     - Layout of the slot and settings mends
   * - PG2
     - 593baf8 to 03a7d0f
     - ``roi_quad``, step bound 1.03, at 8 and 14 threads
     - global placement stopped (GPL-0307 at iteration 320)
     - 
     - 
     - 
     - 
     - 
     - 
     - Layout of the slot and settings mends
   * - PG3
     - 593baf8 to 03a7d0f
     - ``roi_quad``, step bound 1.04
     - placement, 96% routability inflation
     - -0.887
     - -2.486
     - -0.709 / -0.297 (before the tree)
     - 
     - 
     - 652,019
     - Layout of the slot and settings mends
   * - PG4
     - 593baf8 to 03a7d0f
     - ``roi_quad``, step bound 1.02 (taken)
     - placement
     - +0.208
     - 0
     - -0.704 / -0.296 (before the tree)
     - 
     - 
     - 646,500
     - Layout of the slot and settings mends
   * - P20
     - 1b004b2 (design and flow files)
     - ``roi_quad`` with both mends, ``make signoff`` from synthesis
     - sign-off SIGNOFF FAIL: electrical, one memory output pin at 69.72 fF against 64 fF; four rounds, the stop rule not passed on that pin; 83.479 mW
     - +0.457
     - 0
     - +0.055 / +0.034
     - 0
     - 0
     - 700,160
     - Layout of the slot and settings mends
   * - PE1
     - b04057d (memory-driven limit repair)
     - ``roi_quad`` trial: one more repair round on a copy of P20's last round
     - round's stop rule passes, not filled or signed off
     - +0.486 (stop rule)
     - 0
     - +0.030 (stop rule)
     -
     - 0 (router)
     -
     - Layout of the slot and settings mends
   * - T19
     - 1b004b2 (design and flow files)
     - ``roi_top`` on P20's views, 29.76 um channels
     - second repair round when the machine ended the run; floorplan check of the placed top passes
     - +0.117 (stop rule, first round)
     - 
     - -0.005 (stop rule, first round)
     - 
     - 
     - 
     - Layout of the slot and settings mends
   * - P21
     - 51e5057, sign-off again at f2410ca and 794b914
     - ``roi_quad``, ``make signoff`` from P20's filled route with the memory-driven limit repair
     - sign-off SIGNOFF PASS, 28 checks; two rounds, the stop rule passes; 83.480 mW
     - +0.456
     - 0
     - +0.054 / +0.040
     - 0
     - 0
     - 700,153
     - Layout of the slot and settings mends
   * - P21-E
     - 51e5057, sign-off at f2410ca and 794b914
     - ``roi_quad`` after the late kit update, on P21
     - sign-off SIGNOFF PASS, 29 checks; no banned cell to swap, one round, the stop rule passes; 85.173 mW
     - +0.281
     - 0
     - +0.269 / +0.072
     - 0
     - 0
     - 701,340
     - Layout of the slot and settings mends
   * - T20
     - 51e5057, sign-off at f2410ca and 794b914
     - ``roi_top`` on P21's views, 29.76 um channels
     - sign-off SIGNOFF PASS, 29 checks; three rounds, the stop rule not passed (five clock pins over 0.2 ns at slow); 381.46 mW
     - +0.191
     - 0
     - +0.107 / +0.031
     - 0
     - 0
     - 875,152
     - Layout of the slot and settings mends
   * - T20-E
     - 51e5057, sign-off at f2410ca and 794b914
     - ``roi_top`` after the late kit update, on T20 and P21-E's views
     - sign-off SIGNOFF PASS, 30 checks; no banned cell to swap, three rounds, the stop rule not passed (seven clock pins over 0.2 ns at slow); 389.79 mW
     - +0.152
     - 0
     - +0.061 / +0.030
     - 0
     - 0
     - 875,468
     - Layout of the slot and settings mends
   * - T10-R
     - 76a412f
     - ``roi_top`` trial: two repair rounds that keep unchanged nets' wires, on a copy of T10's routed database
     - second repair round (stop rule passes), not filled or signed off
     - +0.123 (stop rule)
     - 0
     - +0.025 (stop rule, both corners)
     -
     - 0 (router)
     -
     - Repair rounds that keep unchanged paths
   * - M3
     - a7689b6
     - ``roi_quad`` function checks
     - mutants and coverage with all twelve runs
     -
     -
     -
     -
     -
     -
     - Mutants of the testbench
   * - P5
     - f92b701
     - ``roi_quad``
     - clock tree, global route not converged
     - -0.159 (gating check)
     - -0.159
     - +0.044 / -0.049
     - 401
     -
     - 595,513
     - Partition clock tree and trial global route

The hold misses of the partition in P2 to P4 lie at the memories' data
inputs, which need the early macro clock of the clock-tree stage; P5 has it.

Function runs, with ``signoff run signoff/roi_top.toml``:

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Checks
     - Result
     - Record
   * - B1
     - 6fd6800
     - design, bench (stand-in slot manager)
     - 9 runs pass, rate 464.87 kHz
     - Throughput of the sustained workload
   * - B2
     - 6fd6800
     - bench, one repeated frame
     - rate 463.34 kHz
     - Throughput of the sustained workload
   * - B3
     - 2c6d36c
     - design, bench
     - 12 runs pass, rate 465.13 kHz
     - Throughput of the sustained workload
   * - M1
     - f8ec4cd
     - mutants, coverage
     - coverage passes, mutants 24 of 30 and 14 of 20
     - Mutants of the testbench
   * - M2
     - 2c6d36c
     - mutants, coverage
     - coverage passes, mutants 28 of 30 and 19 of 20
     - Mutants of the testbench

Run P4 and the function runs at 2c6d36c are the CI run of that commit.
