Run G: make signoff resumed on run F's build folder, at 15 threads
===================================================================

Run G is ``make signoff`` of commit 48a47b4 in the release clone that run F had built from an empty build folder (commit 793f171).
The flow's inputs of the two commits are the same, so the stage stamps kept run F's synthesis, floorplan and placement.
Besides documents, commit 48a47b4 differs from run F's in two things only: the route stage runs at 15 threads instead of 12 (commit c840e16), and the clock tree, the global route and the detailed route record their stamps one by one (commit 48a47b4).
The RTL is the frozen one of commit 4817f82.

Stamps of a stopped route stage
-------------------------------

Run F was stopped in its detailed route, and the clock tree and the global route had no stamps: the three stages were one run of the flow, whose record comes only at its end.
The first start of run G, at commit c840e16, therefore found:

.. code-block:: text

   flow stamps: synthesis, floorplan, placement up to date
   flow stamps: clock tree runs: no stamp
   flow stamps: 8 results removed: 4_1_cts.odb 4_cts.odb 4_cts.sdc 5_1_grt.odb 5_1_grt.sdc route.guide 5_2_route.spef 5_2_route_drt.odb

It was stopped at once, and the route stage now records each of the three stages as it ends (commit 48a47b4).
In run G the records then read:

.. code-block:: text

   flow stamps: recorded synthesis, floorplan, placement, clock tree
   flow stamps: synthesis, floorplan, placement, clock tree up to date
   flow stamps: global route runs: no stamp
   flow stamps: recorded synthesis, floorplan, placement, clock tree, global route
   flow stamps: synthesis, floorplan, placement, clock tree, global route up to date
   flow stamps: detailed route runs: no stamp

Clock tree and global route
---------------------------

At 15 threads the clock tree took 7 min 26 s and the global route 19 min 44 s, with runs E and F's figures:

.. code-block:: text

   4_1_cts     worst slack max 0.53   worst slack min 5.08
   5_1_grt     worst slack max 13.91  worst slack min 5.07

Detailed route
--------------

At 15 threads the router gave runs E and F's counts pass by pass:

.. code-block:: text

   pass           0       1      2      3   4   5     6     7
   runs E, F      22,504  3,950  3,176  67  6   5     5     0
   run G          22,504  3,950  3,176  67  6   5     5     0
   run F, min     50      66     54     29  8   <1    <1    9
   run G, min     36      51     39     23  7   <1    <1    8

   [INFO DRT-0267] cpu time = 35:30:29, elapsed time = 02:43:45, memory = 27028.13 (MB), peak = 31590.11 (MB)

It took 2 h 44 min against run F's 3 h 36 min at 12 threads, with about 13 of its 15 threads busy (35 h 30 min of CPU time against run F's 37 h 10 min).
The thread count did not change the result, so the route repeats at 15 threads as it did at 12.

Repair on the extracted route and the reroute
---------------------------------------------

The extracted route and the repair read what they read in run F, and the reroute of what the repair touched then ran to the end for the first time with the split:

.. code-block:: text

   ROUTE REPAIR before: extracted route
   worst slack max 8.22
   worst slack min -15.74
   max slew violations 66, max capacitance violations 0
   [INFO RSZ-0038] Inserted 10 buffers in 16 nets.
   SPLIT net16350: 96 loads in 4 groups
   [INFO FLW-0935] Split nets: 1 nets over the slew limit, 4 buffers.
   [INFO RSZ-0032] Inserted 61 hold buffers.
   [INFO FLW-0931] Route repair: 78 cells new, resized or moved, wires of 83 of 158 nets removed.

   reroute pass   0      1    2    3   4   5
   markers        1,837  95   31   1   1   0
   minutes        28     26   4    2   0   1

   ROUTE REPAIR after: extracted route
   worst slack max 8.38
   worst slack min 4.90
   max slew violations 0, max capacitance violations 0
   VT SWAP slew round 1: 0 drivers to SLVT
   [INFO FLW-0934] Threshold swaps on the routed database: 0.

The scan-enable net that ran over the slew limit at every corner in run E (96 loads behind one BUFx24) is now four nets of 24 loads, each behind a BUFx8 at its group's centroid, and the flow reads no slew or capacitance violation on the extracted route at its slow and fast corners (run E after its repair: 61).
Setup (+8.38 ps) and hold (+4.90 ps) at the flow's corners are run E's within 0.1 ps.
The reroute took 62 minutes (run E: 42 minutes at 12 threads on a faster machine); its first two passes again visit the whole block although only 83 nets lost their wires.
The route stage took 3 h 59 min at 15 threads, with a peak of 34.7 GB.

Finish and sign-off
-------------------

The finish (fill, final report, GDS) took 8 minutes, and its record closed the flow:

.. code-block:: text

   flow stamps: recorded synthesis, floorplan, placement, clock tree, global route, detailed route, finish

``make signoff`` was then stopped, and the clone moved to commit 5486e48, which differs from 48a47b4 in the make targets after the flow, the ECO's scripts, the step stamps and the pending rows (the six slew rows removed), and in nothing that the flow reads.
``make signoff-frozen SIGNOFF_FROZEN_JOBS=8`` (views, the whole sign-off run and the simulations side by side, then the targets) ran beside ``make eco-edit``:

.. code-block:: text

   SIGNOFF PASS eyre_bpu: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   check_fourstate: exit 0
   check_scan: exit 0
   check_targets: exit 2
   signoff_eyre_bpu: exit 0
   views: exit 0

The sign-off run took 23 minutes (drc the longest, 1,371 s).
Its figures:

==================================== ====================================================================
item                                 run G
==================================== ====================================================================
setup, SS / TT / FF (func)           +8.4 / +196.0 / +280.8 ps; worst at SS from the training queue head to ``b_mispredicted``
hold, SS / TT / FF                   +14.7 / +11.3 / +4.9 ps
signal slew, every corner and mode   0 pins over 320 ps; worst 315.3 ps at FF on ``_70068_/B``
capacitance                          0 pins over; worst 18.3 fF of 23.0 at FF
port-register skew, SS / TT / FF     29.9 / 22.0 / 18.9 ps (limit 55.6), 0 of 323 port registers over
clock slew at TT                     36.4 ps (limit 60)
IR drop, VDD / VSS                   2.52% / 2.33%, at the FTQ meta macro ``u_ftq.u_meta3``
power at TT on the workload          149.9 mW
routing, LVS                         0 opens of 63,086 signal nets, 0 shorts, 0 rule violations
DRC                                  pass; the deck ran on 83 of 414 windows, 61,507 markers in 16 rules that stock blocks break too
==================================== ====================================================================

``make check-targets`` missed only the placed-cell count:

.. code-block:: text

   starting utilization         53.2%          53% +-2                pass
   aspect (width/height)        1.293          1.30 +-0.05            pass
   utilization                  56.8%          recorded               pass
   SLVT share                   8.2%           35% at most            pass
   placed cells                 62618          50,000 +-10%           FAIL
   banned by kit update         21518          reported               pass
   macros                       17             17                     pass
   redirect latency (cycles)    5.0            5 at most              pass

The verdict comes from the frozen level's sign-off recipe of ``make signoff`` on the database that ``make signoff`` built, but not from one uninterrupted ``make signoff``: that run (release 1.0) also takes the ECO through its route and sign-off.

The ECO's edit step
-------------------

``make eco-edit`` ran on run G's final database and recorded its step stamp, so that the next ``make signoff`` starts at the ECO's route:

.. code-block:: text

   ECO TIMING before the ECO: frozen route, updated rules
   ECO TIMING slow  setup WNS    -27.6 TNS      -75.5  hold WNS    15.5 TNS      0.0
   ECO TIMING fast  setup WNS    264.9 TNS        0.0  hold WNS     1.9 TNS      0.0
   ECO TIMING slew violations 12, capacitance violations 0
   ECO cells swapped 17651, decomposed 3867, added 3205
   ECO nets touched 43375, wires destroyed 40170
   ECO TIMING after repair: global route, updated layer RC
   ECO TIMING slow  setup WNS     -0.5 TNS       -0.5  hold WNS    14.7 TNS      0.0
   ECO TIMING fast  setup WNS    294.5 TNS        0.0  hold WNS     5.0 TNS      0.0
   ECO TIMING slew violations 0, capacitance violations 0
   ECO STEP write                     0 s  total    482 s  peak 2.9 GB
   step stamps: recorded eco-edit

The updated rules alone cost the frozen route 36 ps of setup at the slow corner (+8.4 to -27.6 ps by the ECO's own extraction).
The ECO's route, its round on the extracted route and its sign-off have not run on this database.

Run time
--------

==================================== ============== ============== ==============
step                                 run E          run F          run G
==================================== ============== ============== ==============
synthesis to placement repair        (run D's)      41 min         (run F's)
clock tree                           (run D's)      10 min         7 min, 15 thr
global route with repair             22 min, 3 thr  26 min, 12 thr 20 min, 15 thr
detailed route, 8 passes             1 h 35, 12 thr 3 h 36, 12 thr 2 h 44, 15 thr
extraction and repair                about 10 min   about 11 min   about 10 min
reroute after repair                 42 min         stopped        62 min
route stage in all                   2 h 27 min     stopped        3 h 59 min
finish                                                             8 min
frozen sign-off run, 8 jobs                                        23 min
ECO edit step                        7 min (run D)                 8 min
==================================== ============== ============== ==============

On this machine the router took 2 h 44 min at 15 threads against run E's 1 h 35 min at 12, while the ECO's edit step, mostly on one thread, took 8 minutes against 7 on run D's database.

What was not run
----------------

- ``make signoff`` as one uninterrupted command; the frozen sign-off came from its recipe run on its own after the stop described above.
- The ECO's route, final report, views and sign-off on run G's database.
