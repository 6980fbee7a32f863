Run H: the release run of make signoff
=======================================

Run H is ``make signoff`` of commit 5d3e96f, the release run of release 1.0.
It ran in the release clone whose build folder run F had begun empty (commit 793f171) and run G had taken through the frozen level's route, finish and the ECO's edit step (commit 48a47b4).
The flow's inputs and the ECO's scripts of 5d3e96f are those of 48a47b4, so the stamps kept every stage of the flow and the ECO's edit step, and run H started at the ECO's route:

.. code-block:: text

   flow stamps: all stages up to date
   make[2]: Nothing to be done for 'place'.
   make[3]: '.../base/5_2_route.odb' is up to date.
   step stamps: eco-edit up to date

So the verdicts below come from one ``make signoff``, but not from an empty build folder: the flow's results are run F's and run G's, the ECO's edit step is run G's, and all three runs built them from the same committed files.
Only the GDS merge of the finish repeated, as OpenROAD-flow-scripts has it.

ECO route
---------

The ECO's route started from the edit step's database (17,651 banned instances swapped to a larger drive, 3,867 decomposed, 3,205 cells added; run G's record).
It routes globally again under the updated layer RC and repairs with the frozen flow's margins before the detailed route:

.. code-block:: text

   ECO TIMING new global route, updated layer RC
   ECO TIMING slow  setup WNS    -35.5 TNS    -2013.4  hold WNS    17.5 TNS      0.0
   ECO TIMING fast  setup WNS    292.4 TNS        0.0  hold WNS     1.4 TNS      0.0
   ECO TIMING slew violations 12, capacitance violations 0
   [INFO RSZ-0038] Inserted 113 buffers in 61 nets.
   [INFO RSZ-0051] Resized 621 instances: 38 up, 0 up match, 0 down, 583 VT
   [INFO RSZ-0032] Inserted 28 hold buffers.
   ECO TIMING before the detailed route: global route, updated layer RC
   ECO TIMING slow  setup WNS     25.0 TNS        0.0  hold WNS    17.5 TNS      0.0
   ECO TIMING fast  setup WNS    302.2 TNS        0.0  hold WNS     4.6 TNS      0.0
   ECO TIMING slew violations 0, capacitance violations 0

The global route had no overflow on any layer (M2 38.5%, M3 40.9% of the derated tracks).
The detailed route of every signal net converged in eight passes at 15 threads, as the frozen route did:

.. code-block:: text

   pass           0       1      2      3    4   5   6   7
   run G, frozen  22,504  3,950  3,176  67   6   5   5   0
   run H, ECO     23,972  4,230  3,265  131  6   2   2   0
   run H, min     42      51     37     24   9   3   <1  6

   [INFO DRT-0267] cpu time = 35:14:22, elapsed time = 02:51:58, memory = 28958.97 (MB), peak = 33693.25 (MB)

The extraction with the updated rules then read:

.. code-block:: text

   ECO TIMING after the first route: extracted, updated rules
   ECO TIMING slow  setup WNS     -6.1 TNS       -6.1  hold WNS    17.1 TNS      0.0
   ECO TIMING fast  setup WNS    313.9 TNS        0.0  hold WNS     1.8 TNS      0.0
   ECO TIMING slew violations 71, capacitance violations 0

The round on the extracted route repaired slew and hold and split a net still over the slew limit by place, as the frozen route repair does, and destroyed the wires of only the nets it touched:

.. code-block:: text

   [INFO RSZ-0038] Inserted 8 buffers in 12 nets.
   SPLIT net16335: 78 loads in 4 groups
   [INFO FLW-0935] Split nets: 1 nets over the slew limit, 4 buffers.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0032] Inserted 17 hold buffers.
   ECO nets touched 60, wires destroyed 31

The reroute of those 31 nets converged in six passes, but its first two passes again visited the whole block:

.. code-block:: text

   reroute pass   0      1    2    3   4   5
   markers        1,045  56   34   3   3   0
   minutes        35     40   5    6   0   2

   ECO TIMING after route 2: extracted, updated rules
   ECO TIMING slow  setup WNS     14.9 TNS        0.0  hold WNS    17.1 TNS      0.0
   ECO TIMING fast  setup WNS    313.9 TNS        0.0  hold WNS     5.0 TNS      0.0
   ECO TIMING slew violations 56, capacitance violations 0
   VT SWAP slew round 1: 1 drivers to SLVT
   ECO TIMING slew violations 51, capacitance violations 0
   ECO against the start: 3438 cells added, 4 removed, 22005 with another master, 8372 moved; all 66520 signal nets routed again, 60 of them twice
   ECO banned instances left 0, cells 66052, SLVT 9.1%

Setup and hold are met at both flow corners under the updated rules, but 51 pins are still over the slew limit.
A report on the ECO's database with the round's extraction (``report_check_types -max_slew -violators``) puts all of them on one scan-enable net, ``net17801``, of 85 loads (scan-enable pins in the return stack and the FTQ's pending register) behind one BUFx8, ``wire17802``, with 81 to 103 fF of load:

.. code-block:: text

   Pin u_ftq.u_pending.data_out[93]$_DFF_P_/SE ^ (corner fast)
   max slew  320.00
   slew      368.94
   Slack     -48.94 (VIOLATED)

The round's split finds the nets over the limit after ``repair_design``, on the placement estimate of the nets that the repair has just changed, and it split ``net16335`` (78 loads) only.
``wire17802`` is in neither the edit step's database nor the first route's, so ``repair_design`` inserted it in the round, as a repeater on a scan-enable net.
The split, which follows the repair, judged the repeater's new net by the placement estimate and did not split it, and the net ran over the limit once routed.
The ECO's two rounds are used up, and the ECO has no step that repairs its routed database once more.

The ECO's views
---------------

``make eco-views`` then failed at once:

.. code-block:: text

   ERROR: RuntimeError: Unable to open file: .../eco/6_final.def (errno=2) in Layout.read
   make[3]: *** [Makefile:364: eco-views-run] Error 2

``make signoff`` runs the step under ``make -j2`` (beside the frozen level's sign-off), and OpenROAD-flow-scripts then started the GDS merge before the final report had written its DEF.
The step now runs the report and the merge one after the other (commit 4a44601).
The flow's final report on the ECO's database (its own extraction with the updated rules) reads setup +14.89 ps, 51 slew violations and hold -0.28 ps at FF at an input of the FTQ meta macro ``u_ftq.u_meta3`` (the ECO's own extraction had +5.0 ps there).
``make views-eco`` then wrote the ECO's timing models, LEF, netlist and SDC into the flow's install folder, because it passed the view folder as a relative path to the flow's make, which runs there; those files were removed, and the folder is now passed whole (commit cf792fe).
``make eco-views`` of commit 4a44601 was run by hand on run H's build folder beside the frozen level's sign-off, so that run H's ECO sign-off step had a database to judge, and ``make views-eco`` of commit cf792fe after it.

ECO sign-off
------------

``make eco-signoff`` then ran in run H on the ECO's database:

.. code-block:: text

   FROZEN GRID PASS: 84637 supply shapes and 17 macros unchanged

   starting utilization         53.2%          53% +-2                pass
   aspect (width/height)        1.293          1.30 +-0.05            pass
   utilization                  58.2%          recorded               pass
   SLVT share                   9.1%           35% at most            pass
   placed cells                 66052          50,000 +-10%           FAIL
   banned by kit update         0              0 at most              pass
   macros                       17             17                     pass
   redirect latency (cycles)    5.0            5 at most              pass

The ECO's sign-off run (8 jobs, 06:34 to 07:06) then gave:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 51 pins over; worst u_ftq.u_pending.data_out[93]$_DFF_P_/SE 0.3666 ns (at most 0.32)
           fail slew/func/TT: 30 pins over
           fail slew/func/FF: 44 pins over; worst u_ftq.u_pending.data_out[93]$_DFF_P_/SE 0.3689 ns (at most 0.32)
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for eyre_bpu_eco: run once with --record, and commit it
   SIGNOFF FAIL eyre_bpu_eco (not signed off): 29 passed; failed: electrical, record; not applicable: antenna, rebuilt, levels

The slew pins are the ones of ``net17801`` above, in both modes.
The record check fails because the sign-off's record of runs has no row for the ECO yet, which a ``--record`` run of a passing ECO will write.
Everything else passes, the ``[frozen]`` table among them (ports, pins, pin order, outline, V7 to M9 unchanged):

==================================== ============================ ============================
item                                 frozen, run H                ECO, run H
==================================== ============================ ============================
setup, SS / TT / FF                  +8.4 / +196.0 / +280.8 ps    +14.9 / +215.8 / +313.9 ps
hold, SS / TT / FF                   +14.7 / +11.3 / +4.9 ps      +17.1 / +11.8 / +5.0 ps
signal slew                          0 pins over, 315.3 ps worst  51 / 30 / 44 pins over, 368.9 ps worst
capacitance                          18.3 of 23.0 fF              met at every corner
port-register skew at SS             29.9 ps                      32.7 ps
clock slew at TT                     36.4 ps                      40.3 ps
IR drop, VDD / VSS                   2.52% / 2.33%                2.52% / 2.33%
power at TT on the workload          149.9 mW                     152.4 mW
routing, LVS, DRC                    pass (61,507 stock markers)  pass (61,120 stock markers)
placed cells                         62,618                       66,052
==================================== ============================ ============================

``make signoff`` then ended with every verdict kept:

.. code-block:: text

   check_fourstate: exit 0
   check_frozen_grid: exit 0
   check_scan: exit 0
   check_targets: exit 2
   check_targets_eco: exit 2
   eco_route: exit 0
   eco_views: exit 2
   signoff_eyre_bpu: exit 0
   signoff_eyre_bpu_eco: exit 1
   views: exit 0
   real	359m56.927s

``eco_views`` is the failed step above, which the hand-run steps replaced.
The scan shift on the ECO's netlist, which ``make eco-signoff`` runs from commit 14eecfa on, did not run in run H.

Frozen level
------------

The frozen level's views, sign-off run and simulations ran side by side after the ECO's route (05:51 to 06:33, the sign-off at 6 jobs beside the ECO's final report and views):

.. code-block:: text

   SIGNOFF PASS eyre_bpu: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   check_fourstate: exit 0
   check_scan: exit 0      SCAN PASS 519 bits through 8 chains
   views: exit 0
   check_targets: exit 2   placed cells 62618, 50,000 +-10%, FAIL (all other targets pass)

Every figure of the report is run G's to the last digit: setup +8.4 ps at SS, hold +4.9 ps at FF, worst slew 315.3 ps of 320 at FF, port-register skew 29.9 ps, clock slew 36.4 ps at TT, IR drop 2.52%, power 149.9 mW, 61,507 DRC markers in the stock rules only.
So ``eyre_bpu`` gives SIGNOFF PASS in one ``make signoff``, and its one miss is the placed-cell count, which has three attempts on record (runs/14-placed-cells.rst).

Run time
--------

==================================== ==============
step                                 run H
==================================== ==============
flow and ECO edit step               up to date by their stamps
ECO global route and its repair      6 min
ECO detailed route, 8 passes         2 h 52 min, 15 threads, 33.7 GB
ECO extraction                       2 min
ECO round: repair, split, hold       3 min
ECO reroute of 31 nets, 6 passes     1 h 28 min
ECO extraction, threshold swaps      2 min
ECO route step in all                4 h 43 min, 34.6 GB at most
frozen views, sign-off, simulations   42 min, beside the ECO's views
==================================== ==============

What was not run
----------------

- A third round on the ECO's routed database, which would split ``net17801``.
- ``make signoff`` from an empty build folder in one piece: its flow and the ECO's edit step came from runs F and G by their stamps.
- The scan shift on the ECO's final netlist.
- A sign-off run with ``--record`` for the ECO.
