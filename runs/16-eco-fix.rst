Run I: repair of the routed ECO (make eco-fix)
==============================================

Run I is ``make eco-fix`` of commit f5d3d4f on run H's build folder (the release clone), followed by ``make eco-views`` and ``make views-eco`` of the same commit.
The step stamps kept the ECO's edit and route steps of run H (``step stamps: EDIT up to date``, ``ROUTE up to date``), so the step started from run H's routed ECO database.
The ECO's sign-off run on the new database has not been run yet.

The step (``eco/eco_fix.tcl``, 15 threads) extracts the routed ECO with the updated rules, splits every net over the slew limit on that extraction before any other repair, then runs ``repair_design``, setup and hold repair, reroutes the nets it touched and extracts again:

.. code-block:: text

   ECO TIMING routed ECO: extracted, updated rules
   ECO TIMING slow  setup WNS     14.9 TNS        0.0  hold WNS    17.1 TNS      0.0
   ECO TIMING fast  setup WNS    313.9 TNS        0.0  hold WNS     5.0 TNS      0.0
   ECO TIMING slew violations 51, capacitance violations 0
   SPLIT net17801: 85 loads in 4 groups
   [INFO RSZ-0038] Inserted 2 buffers in 4 nets.
   [INFO RSZ-0032] Inserted 1 hold buffers.
   ECO nets touched 11, wires destroyed 4
   ECO route fix_1 stopped on 1 pins without access point: wires of 1 nets destroyed, routed again
   ECO TIMING after fix round 1: extracted, updated rules
   ECO TIMING slow  setup WNS     15.3 TNS        0.0  hold WNS    17.4 TNS      0.0
   ECO TIMING fast  setup WNS    315.9 TNS        0.0  hold WNS     4.5 TNS      0.0
   ECO TIMING slew violations 0, capacitance violations 0
   ECO FIX against the routed ECO: 7 cells added, 0 removed, 0 with another master, 0 moved
   ECO FIX against the frozen database: 3445 cells added, 4 removed, 22005 with another master, 8372 moved
   ECO FIX nets rerouted 12
   ECO FIX banned instances left 0, cells 66059, SLVT 9.1%

The first detailed route stopped about 17 minutes in with DRT-1231 on ``u_ras.g_entry[13].u_entry.data_out[35]$_DFF_P_/D``; the step's fallback destroyed that net's wires and routed again, the first time this path was taken on the design.
The second route converged in seven passes and again visited the whole block in its first passes:

.. code-block:: text

   pass      0    1    2    3   4  5  6
   markers   916  848  849  17  6  6  0
   minutes   33   26   13   11  5  5  10

   [INFO DRT-0267] cpu time = 20:25:36, elapsed time = 01:43:36, memory = 29907.50 (MB), peak = 34349.69 (MB)

The step took 7,624 s (2 h 7 min) with a peak of 33.5 GB.
One round was enough, so the second that ``ECO_FIX_ROUNDS`` allows did not run.
The flow's final report on the new database (``make eco-views``, its own extraction with the updated rules) reads setup WNS +15.34 ps, TNS 0 and 0 slew violations.
``make views-eco`` wrote the ECO's views into ``build/eco/views`` (exit 0).

Not run yet: the ECO's sign-off run with ``--record``, ``make eco-targets``, ``make check-frozen-grid`` and the scan shift on the new database, and a ``make signoff`` of the release commit.
