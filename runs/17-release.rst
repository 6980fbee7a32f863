Run J: release 1.0
==================

Run J is ``make signoff`` from an empty build folder, ECO included, followed by the ECO's sign-off run with ``--record`` and then ``make signoff`` of the release commit.
It ran on a new machine of the same kind (15 cores, OpenROAD 26Q2, Yosys 0.69), whose cores did the router's work in about a third of the CPU time that the earlier one needed.

Build from an empty folder
--------------------------

``make signoff`` of commit 22685a2 started on an empty build folder at 16:08 and built every stage of the flow and every step of the ECO:

.. code-block:: text

   synthesis to placement repair   16:08 to 16:23   15 min
   clock tree                      16:23 to 16:27    3 min
   global route with repair        16:27 to 16:35    8 min
   route stage in all              16:35 to 18:04    1 h 29 min, 15 threads, 34.4 GB
   finish                          18:04 to 18:08    4 min
   ECO edit step                   18:08 to 18:13    5 min
   ECO route step                  18:13 to 19:48    1 h 35 min
   ECO repair (make eco-fix)       19:48 to 20:42   54 min
   ECO final report and GDS        20:42 to 20:47    5 min

Every figure that runs G, H and I printed came out again to the last digit, from the clock tree on:

.. code-block:: text

   4_1_cts     worst slack max 0.53   worst slack min 5.08
   5_1_grt     worst slack max 13.91  worst slack min 5.07

   pass                 0       1      2      3    4   5   6   7
   frozen route         22,504  3,950  3,176  67   6   5   5   0    (run G)
   ECO route            23,972  4,230  3,265  131  6   2   2   0    (run H)
   ECO reroute          1,045   56     34     3    3   0             (run H)

   [INFO DRT-0267] cpu time = 12:06:59, elapsed time = 00:56:20, ...   frozen route (run G: 35:30:29, 02:43:45)
   [INFO DRT-0267] cpu time = 12:09:33, elapsed time = 00:57:00, ...   ECO route (run H: 35:14:22, 02:51:58)

   finish      worst slack max 8.38, tns max 0.00, max slew violation count 0
   ECO         ECO banned instances left 0, cells 66052, SLVT 9.1%

The one exception is the reroute inside ``make eco-fix``.
As in run I, its first detailed route stopped in pass 0 with ``DRT-1231`` on ``u_ras.g_entry[13].u_entry.data_out[35]$_DFF_P_/D`` and the step's fallback routed that net's wires again.
The second route then counted other markers than in run I, and converged in seven passes as before:

.. code-block:: text

   pass      0    1    2    3   4  5  6
   run I     916  848  849  17  6  6  0
   run J     977  862  857  26  6  6  0
   minutes   11   11   7    6   3  2  4

The router's state at the stop depends on how far its threads had got, so the route after it can differ between runs at the same thread count.
The step's result is run I's all the same:

.. code-block:: text

   ECO TIMING after threshold swaps: extracted, updated rules
   ECO TIMING slow  setup WNS     15.3 TNS        0.0  hold WNS    17.4 TNS      0.0
   ECO TIMING fast  setup WNS    315.9 TNS        0.0  hold WNS     4.5 TNS      0.0
   ECO TIMING slew violations 0, capacitance violations 0
   ECO FIX against the frozen database: 3445 cells added, 4 removed, 22005 with another master, 8372 moved
   ECO FIX nets rerouted 12
   ECO FIX banned instances left 0, cells 66059, SLVT 9.1%

The flow's final report on the ECO's database reads setup +15.34 ps, TNS 0 and 0 slew violations.
Its hold figure at the fast corner is -0.74 ps, against +4.5 ps in the ECO's own extraction and at sign-off below; the report reads the SPEF once for both corners, as the frozen level's final report does.

The frozen level's views, sign-off run and simulations then ran beside the ECO's final report and views:

.. code-block:: text

   SIGNOFF PASS eyre_bpu: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SCAN PASS 519 bits through 8 chains
   check_fourstate: exit 0
   views: exit 0

``make check-targets`` on the frozen database passed every target except the placed-cell count (62,618, as in run G), and on the ECO's database:

.. code-block:: text

   FROZEN GRID PASS: 84637 supply shapes and 17 macros unchanged

   SLVT share                   9.1%           35% at most            pass
   placed cells                 66059          50,000 +-10%           FAIL
   banned by kit update         0              0 at most              pass

The scan shift on the ECO's netlist passed (``SCAN PASS 519 bits through 8 chains``).
The ECO's sign-off run of this ``make signoff`` was stopped at its start, because its record row and the removal of the pending slew row had to be committed first.

ECO sign-off with --record
--------------------------

``signoff run signoff/eyre_bpu_eco.toml -j 6 --record`` on the repaired ECO database wrote the ECO's row into ``runs/signoff.csv`` and failed only on the pending list:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 128 s
           fail pending/slew/*: nothing fails under the pending row eyre_bpu_eco:electrical:slew/*: remove the row
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL eyre_bpu_eco (not signed off): 29 passed; failed: electrical; not applicable: antenna, rebuilt, levels, record

Every slew and capacitance item passed at every corner and mode (worst slew 312.0 ps of 320 at FF, on a scan-enable pin in the FTQ).
Commit 10000d7 takes the row and removes the pending slew row.

Release run
-----------

``make signoff`` of the release commit 10000d7 then ran in the same build folder.
Its inputs to the flow and the ECO are those of 22685a2, so the stamps kept every stage and step (``flow stamps: all stages up to date``, ``step stamps: eco-edit up to date`` and so on for the route, the repair and the final report).
The GDS merge of the finish repeated, as OpenROAD-flow-scripts has it, so the frozen level's views were written again.
The sign-off runs, the simulations and the own checks all ran again, and the command took 34 min:

.. code-block:: text

   SIGNOFF PASS eyre_bpu: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS eyre_bpu_eco: 31 passed; not applicable: antenna, rebuilt, levels

   check_fourstate: exit 0
   check_frozen_grid: exit 0
   check_scan: exit 0
   check_scan_eco: exit 0
   check_targets: exit 2
   check_targets_eco: exit 2
   eco_route: exit 0
   eco_views: exit 0
   signoff_eyre_bpu: exit 0
   signoff_eyre_bpu_eco: exit 0
   views: exit 0

Both record checks passed (21 of 21 figures within their bounds of ``runs/signoff.csv``).
``check_targets`` and ``check_targets_eco`` fail on the placed-cell count only (62,618 and 66,059 against 50,000 +-10%), so ``make signoff`` exits with an error and the design is not signed off.
The figures of both levels:

==================================== ============================ ============================
item                                 frozen, run J                ECO, run J
==================================== ============================ ============================
setup, SS / TT / FF                  +8.4 / +196.0 / +280.8 ps    +15.3 / +217.8 / +315.9 ps
hold, SS / TT / FF                   +14.7 / +11.3 / +4.9 ps      +17.4 / +11.8 / +4.5 ps
signal slew, worst                   315.3 of 320 ps at FF        312.0 of 320 ps at FF
capacitance, worst                   18.3 of 23.0 fF              17.7 of 23.0 fF
port-register skew at SS             29.9 ps                      33.1 ps
clock slew at TT                     36.4 ps                      40.3 ps
IR drop, VDD / VSS                   2.52% / 2.33%                2.52% / 2.33%
power at TT on the workload          149.9 mW                     152.4 mW
DRC                                  pass, 61,507 stock markers   pass, 61,166 stock markers
placed cells                         62,618                       66,059
banned instances                     21,518                       0
SLVT share                           8.2%                         9.1%
==================================== ============================ ============================

Not run: ``signoff run --release`` at either level.
The placed-cell count stays a miss at both levels, in ``signoff/pending`` with three attempts on record (``runs/14-placed-cells.rst``).
