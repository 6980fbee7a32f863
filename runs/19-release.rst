Run K: release 1.0.1
====================

Run K is ``make signoff`` of commit d0323fd on run J's build folder, a second run of the ECO's repair step on the same database, the ECO's sign-off run with ``--record``, the ``--release`` runs and ``make signoff`` of the release commit c01c6ea.
Commit d0323fd judges the placed cells against the specification's corrected estimates, has the final report read each corner's own parasitics and clears the ECO's reroutes of wires cut on their own pins (``runs/18-eco-reroute.rst``).

The flow and the ECO
--------------------

The stage stamps kept the frozen flow up to the detailed route.
The finish ran again for its new report hook, and wrote the final database byte for byte as run J had (SHA-256 916f47aa...), so the frozen level is run J's:

.. code-block:: text

   flow stamps: synthesis, floorplan, placement, clock tree, global route, detailed route up to date
   flow stamps: finish runs: flow/config.mk FINAL REPORT changed, flow/final_report_corners.tcl added
   [INFO FLW-0941] Final timing slow: setup WNS 8.38 ps, hold WNS 14.74 ps.
   [INFO FLW-0941] Final timing fast: setup WNS 280.82 ps, hold WNS 4.90 ps.

The ECO's steps ran again, since their stamps now list the scripts each step reads and ``eco/eco_util.tcl`` had changed.
The edit step and the first route of the route step repeated run J's figures (route passes 23,972, 4,230, 3,265, 131, 6, 2, 2 and 0 markers).
The route step's second round took 42 nets at tile edges besides the 60 that its repair touched, and its setup at SS after that round came out at +12.7 ps against run J's +14.9 ps:

.. code-block:: text

   ECO route 2: wires of 42 nets destroyed at tile edges on their own pins

   pass      0      1    2    3   4   5
   run J     1,045  56   34   3   3   0
   run K     1,806  96   41   4   4   0

The repair step (``make eco-fix``, 49 min) took 38 nets at tile edges, routed without a stop and ended as below.
Its second run on the same database is in ``runs/18-eco-reroute.rst``.

.. code-block:: text

   ECO route fix_1: wires of 38 nets destroyed at tile edges on their own pins
   ECO TIMING slow  setup WNS     12.9 TNS        0.0  hold WNS    17.3 TNS      0.0
   ECO TIMING fast  setup WNS    315.9 TNS        0.0  hold WNS     4.6 TNS      0.0
   ECO FIX against the frozen database: 3445 cells added, 4 removed, 22005 with another master, 8372 moved
   ECO FIX nets rerouted 49
   ECO FIX banned instances left 0, cells 66059, SLVT 9.1%

The ECO's final report, now on each corner's parasitics, agrees with the ECO's extraction and with sign-off:

.. code-block:: text

   [INFO FLW-0941] Final timing slow: setup WNS 12.91 ps, hold WNS 17.33 ps.
   [INFO FLW-0941] Final timing fast: setup WNS 315.88 ps, hold WNS 4.57 ps.

.. list-table:: Final report against sign-off (release run), worst slack in ps
   :header-rows: 1

   * - level
     - corner
     - report, setup
     - sign-off, setup
     - report, hold
     - sign-off, hold
   * - frozen
     - SS
     - +8.38
     - +8.38
     - +14.74
     - +14.74
   * - frozen
     - FF
     - +280.82
     - +280.82
     - +4.90
     - +4.90
   * - ECO
     - SS
     - +12.91
     - +12.91
     - +17.33
     - +17.33
   * - ECO
     - FF
     - +315.88
     - +315.88
     - +4.57
     - +4.57

Release 1.0's final report on the ECO (run J) read +15.34 ps of setup at SS and -0.74 ps of hold at FF, where its sign-off read +15.34 and +4.53 ps.

``make signoff`` was stopped once the repair step had recorded its stamp, so that its second run could have the machine's memory alone (the router takes 34 GB).

ECO sign-off with --record
--------------------------

The ECO's timing moved, so ``signoff run signoff/eyre_bpu_eco.toml --record -j 3`` wrote its row of ``runs/signoff.csv`` again, with the committed views of both levels in place:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 1 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS eyre_bpu_eco: 31 passed; not applicable: antenna, levels, record

.. list-table:: ECO row of runs/signoff.csv
   :header-rows: 1

   * - figure
     - run J
     - run K
   * - setup slack at SS
     - 15.34 ps
     - 12.91 ps
   * - hold slack at FF
     - 4.531 ps
     - 4.574 ps
   * - power at TT
     - 152.411 mW
     - 152.412 mW
   * - wire length
     - 540,058 um
     - 540,035 um

The worst setup path at SS is now ``u_train.u_queue.head[1]$_SDFFE_PN0P_/QN`` to ``u_tage.u_t3_h1.u_macro/wd_in[13]``, the training's read-modify-write of a TAGE table.
The other ECO figures are as in run J: port-register skew 33.1 ps at SS, clock slew 40.3 ps at TT, worst slew 312.0 of 320 ps at FF on a scan-enable pin in the FTQ, capacitance 17.7 of 23.0 fF, IR drop 2.52% on VDD and 2.33% on VSS.

Release bars
------------

``signoff run signoff/eyre_bpu.toml --release -j 4`` ran on the frozen level at commit d0323fd, before the views were committed, beside the ECO's route:

.. code-block:: text

   SIGNOFF PASS eyre_bpu: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Release run
-----------

``make signoff`` of the release commit c01c6ea then ran in the same build folder from 08:36 to 09:13 (37 min).
Commit c01c6ea adds the committed views, the ECO's record row and documents to d0323fd and e294dd5, whose changes to the flow and the ECO had all been built, so every stage and step was up to date:

.. code-block:: text

   flow stamps: all stages up to date
   step stamps: eco-edit up to date
   step stamps: eco-route up to date
   step stamps: eco-fix up to date
   step stamps: eco-views up to date
   step stamps: views runs: file build/flow/results/asap7/eyre_bpu/base/6_final.gds changed

The GDS merge repeated, so the frozen level's views were written again, and they came out equal to the committed ones.
The sign-off runs, the simulations and the own checks ran again, and the command exited 0:

.. code-block:: text

   SIGNOFF PASS eyre_bpu: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS eyre_bpu_eco: 32 passed; not applicable: antenna, levels

   FOURSTATE PASS
   SCAN PASS 519 bits through 8 chains                               (frozen and ECO)
   FROZEN GRID PASS: 84637 supply shapes and 17 macros unchanged
   placed cells                 62618          62500 +-10%            pass
   placed cells                 66059          65700 +-10%            pass
   targets: 0 missed                                                 (both levels)

   check_fourstate: exit 0        check_scan: exit 0        check_scan_eco: exit 0
   check_frozen_grid: exit 0      check_targets: exit 0     check_targets_eco: exit 0
   signoff_eyre_bpu: exit 0       signoff_eyre_bpu_eco: exit 0
   views: exit 0                  eco_views: exit 0         eco_route: exit 0

Both levels' rebuilt checks passed on the six committed views each.

The release bars ran beside it on the same build, each with its own output folder:

.. code-block:: text

   signoff run signoff/eyre_bpu_eco.toml --release -j 3
   SIGNOFF PASS eyre_bpu_eco: 32 passed; not applicable: antenna, levels

   signoff run signoff/eyre_bpu.toml --release -j 3
   SIGNOFF PASS eyre_bpu: 31 passed; not applicable: frozen, antenna, levels

``make check-targets-bad``, run on the frozen final database with the script of d0323fd before run K, shows the targets failing on both bad inputs and on nothing else (CI runs it on the placed database):

.. code-block:: text

   redirect latency (cycles)    6.0            5 at most              FAIL
   placed cells                 62618          50000 +-10%            FAIL
   check-targets refused the six-cycle redirect and the uncorrected estimate

Not run: a ``make signoff`` from an empty build folder of the release commit (run J did that for release 1.0, whose flow the frozen level keeps), and a second run of the ECO's route step beside the repair step's second run.
The frozen level's row of ``runs/signoff.csv`` was not written again. It still holds run D's figures (hold -11.6 ps at FF), and the record check passes against it only because 2% of the period is 22 ps.

A CI rehearsal of c01c6ea on a clean clone with an empty HOME passed 10 of 10 steps in 14 minutes, beside the frozen level's release run.
