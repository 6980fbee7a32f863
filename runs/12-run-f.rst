Run F: make signoff from a clean checkout
==========================================

Run F is the first ``make signoff`` from a clean checkout into an empty build folder, at commit 793f171.
The RTL is the frozen one of commit 4817f82, and the flow is run E's with the net split after the repair on the extracted route (commit c261903).
It was meant as the release run, so nothing in its clone was changed while it ran.
It was stopped in its route stage, six hours after it started, because on this machine the router took more than twice as long as in run E (see Run time below).
It has no final database, no views and no sign-off run, and release 1.0 is not made.

Clean build and the stage stamps
--------------------------------

The first attempt, at commit 73255f9, showed that the stage stamps did not survive a clean build.
The sync before the placement found no results folder and so wrote no record of the inputs it saw.
The record after the placement then failed, and its exit status was ignored.
The sync before the route found every stage unstamped, removed all 24 results and rebuilt synthesis to detailed placement without the placement's timing repair, so that ``3_place.odb`` was a copy of ``3_5_place_dp.odb``.
The clock tree then read +0.05 ps of setup (run D: +0.53 ps).
That attempt was stopped in its detailed route, and its log is not kept.

The sync now makes the results folder, and a record that fails fails the run (commit 11a88a8).
The stamps test has a clean-build case, and ``make check-stamps-bad`` brings the old sync back as a planted fault and sees the test refuse it.
A script that a hook runs in an OpenROAD session of its own (the route repair's extraction, ``flow/extract_route.tcl``) is now an input of its stage too (commit 2a01aed); before, an edit to it reran nothing.

In run F the first record and the next sync read:

.. code-block:: text

   flow stamps: recorded synthesis, floorplan, placement
   flow stamps: synthesis, floorplan, placement up to date
   flow stamps: clock tree runs: no stamp

``3_place.odb`` is the placement repair's result, and its sha1 (e5ed1d746fb7) is that of runs D and E, so synthesis and placement repeat exactly from a clean build.

Placement, clock tree and global route
--------------------------------------

Synthesis to the placement repair (8 threads) took 41 minutes, and the clock tree (10 minutes) read what it read in runs D and E:

.. code-block:: text

   4_1_cts     worst slack max 0.53   worst slack min 5.08   tns max 0.00

The global route, now at the route's 12 threads instead of run E's 3, gave run E's figures to the digit in 26 minutes:

.. code-block:: text

   [INFO RSZ-0038] Inserted 48 buffers in 28 nets.
   [INFO RSZ-0040] Inserted 17 buffers.
   [INFO RSZ-0032] Inserted 25 hold buffers.
   worst slack max 13.91
   worst slack min 5.07

Detailed route
--------------

The router at 12 threads gave run E's counts pass by pass, and the same wire, 533,736 um with 715,521 vias:

.. code-block:: text

   pass         0       1      2      3   4   5   6   7
   run E        22,504  3,950  3,176  67  6   5   5   0
   run F        22,504  3,950  3,176  67  6   5   5   0
   run F, min   50      66     54     29  8   <1  <1  9

   [INFO DRT-0267] cpu time = 37:10:07, elapsed time = 03:35:44, memory = 24693.92 (MB), peak = 30005.96 (MB)

It took 3 h 36 min against run E's 1 h 35 min, with the same thread count and the same work, and nothing else ran beside it.
The router kept about 10.5 of its 12 threads busy (37 h 10 min of CPU time), so the difference is the speed of this machine's cores.

Repair on the extracted route and the net split
-----------------------------------------------

The extracted route read what run E's did, and the repair then split the scan-enable net for the first time:

.. code-block:: text

   ROUTE REPAIR before: extracted route
   worst slack max 8.22
   worst slack min -15.74
   max slew violations 66, max capacitance violations 0
   [INFO RSZ-0034] Found 19 slew violations.
   [INFO RSZ-0038] Inserted 10 buffers in 16 nets.
   SPLIT net16350: 96 loads in 4 groups
   [INFO FLW-0935] Split nets: 1 nets over the slew limit, 4 buffers.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 72 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 61 hold buffers.
   [INFO FLW-0931] Route repair: 78 cells new, resized or moved, wires of 83 of 158 nets removed.

The hold repair ended at +5.024 ps on the placement estimate of the changed nets, with 61 buffers against run E's 63.
The reroute of the 83 nets was stopped in its first pass; in run E it took 42 minutes, and at this machine's speed it would have taken about an hour and a half.
So how the split net comes out once routed and extracted is still not known.

Run time
--------

==================================== ============== ==============
step                                 run E          run F
==================================== ============== ==============
synthesis to placement repair        (run D's)      41 min
clock tree                           (run D's)      10 min
global route with repair             22 min, 3 thr  26 min, 12 thr
detailed route, 8 passes, 12 thr     1 h 35 min     3 h 36 min
extraction and repair                about 10 min   about 11 min
reroute after repair                 42 min         stopped
==================================== ============== ==============

At run F's speed, the whole ``make signoff`` (the route stage about 5 h 15 min, GDS, then the ECO with a route of about 4 hours beside the frozen sign-off run, and the ECO's sign-off) takes about ten hours from a clean checkout.

What was not run
----------------

- The reroute after the repair, the threshold swaps, fill, GDS, the views, the frozen sign-off run and the own checks on the final database.
- The kit-update ECO and its sign-off.
