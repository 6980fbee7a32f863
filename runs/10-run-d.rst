Run D: clock leaves at their sinks and repair after the route
=============================================================

Run D keeps run C's netlist and placement (RTL frozen at commit 4817f82) and changes the clock tree hook and the stage after the detailed route.
The synthesis, floorplan and placement results were taken over from run C, whose inputs are unchanged; the clock tree and everything after it were rebuilt.

Clock tree
----------

Run C's clock slew and port skew misses came from leaves that carried a macro clock pin.
With a buffer of its own for each macro pin (trial on run C's placement, `FTQ array as entry rows <09-ftq-array.rst>`_), 20 register clock pins were still over 60 ps at TT, worst 76.3 ps on ``u_train.u_update_state``.
That leaf's BUFx8 stood 35 um from its 19 registers, at the branch point above them.
61 leaf buffers stood more than 10 um from the centroid of their sinks, most of them below clock gates, and four sinks sat more than 40 um from their leaf buffer (the gate of ``u_history`` 95 um away, on a leaf of three FTQ entry gates).

``flow/cts_post.tcl`` now moves each such leaf buffer to its sinks' centroid and each stray sink to the nearest leaf that clocks sinks of its kind, register or clock gate, before the macro buffers are added.
A first attempt let the macro buffers hang on any leaf, and the TAGE T1 macros landed beside a leaf of FTQ clock gates, clocked at 217 ps against about 340 ps for the registers that write them.
Global route then opened at -102 ps and its repair stalled at -33 ps on their write data, so the run was stopped and the macro buffers now take only leaves that clock registers.
Every macro clock then arrives between 287 and 349 ps.

Measured at TT on placement parasitics with the clock wires on M5, as for the trial:

.. code-block:: text

                            run C tree             macro buffers (trial)   run D
   clock pins over 60 ps    37, worst 135.6 ps     20, worst 76.3 ps       0, worst 32.6 ps
   setup, hold after repair +2.71 ps, +5.04 ps     +0.53 ps, +5.01 ps      +0.53 ps, +5.08 ps
   hold buffers inserted    90                     100                     108

Global route
------------

.. code-block:: text

                    run C                          run D
   wire             654,493 um, 0 overflow         653,644 um, 0 overflow
   setup            -26.33 ps, TNS -253.5 ps       -0.99 ps, TNS -1.92 ps
   hold             -6.50 ps                       +5.05 ps

The global route's repair ran on the clock tree's new arrivals and closed setup to within 1 ps; the miss of run C at this stage (the training queue and the FTQ read) is gone.

Detailed route
--------------

``make route`` at 12 threads: the router converged in eight passes, 1 h 47 min with a peak of 29.3 GB, much as in run C.

.. code-block:: text

   pass         0       1      2      3   4   5   6   7
   run C        22,561  3,735  3,127  68  6   5   5   0
   run D        22,461  3,672  3,011  95  8   7   7   0

Wire came to 533,910 um with 716,506 vias.

Repair after the route, in the router's session
-----------------------------------------------

``flow/route_repair.tcl`` is now the flow's ``POST_DETAIL_ROUTE_TCL``.
It keeps the router's database as ``5_2_route_drt.odb``, extracts the route, repairs slew (15% margin), setup (5 ps margin) and hold (5 ps margin), legalizes only the changed cells, removes the wires of the nets on them and calls the router again in the same session.

.. code-block:: text

   ROUTE REPAIR before: extracted route
   worst slack max -24.13
   worst slack min -16.25
   max slew violations 180
   [INFO RSZ-0034] Found 34 slew violations.          (24 buffers, 9 resized)
   [INFO RSZ-0094] Found 13 endpoints with setup violations.    final +5.249
   [INFO RSZ-0046] Found 66 endpoints with hold violations.     final +5.003, 54 hold buffers
   [INFO FLW-0931] Route repair: 111 cells new, resized or moved, wires of 186 of 264 nets removed.

In this session the router kept the rest of the route, unlike the new session of run C (841,660 markers over the old wires).
Still, the new and resized cells sat on wires of their neighbours, and its first pass found 3,488 violations; it took five passes and 50 minutes to reach zero (3,488, 201, 100, 5, 5, 0).
The rip-up moved neighbouring nets, and the extracted route after it read worse than before the repair:

.. code-block:: text

   ROUTE REPAIR after: extracted route
   worst slack max -31.97
   worst slack min -2.33
   max slew violations 80

The route stage took 2 h 46 min in all with a peak of 31.7 GB.
So one repair round on the extracted route does not converge at this density; each further round would cost another reroute of this kind.
The next step is to reach the route with margin, so that little repair is left after it (see the trial below).

A sign-off run limited to timing (``--only slack,clocks,electrical``) on the rerouted database read setup -32.0 ps at SS on 11 endpoints, the FTQ read from ``u_ftq.ifu_valid`` through a repair buffer of 89 loads into ``u_ftq.u_output``, hold -2.3 ps at FF on one macro address pin, and slew over 320 ps at 69, 45 and 60 pins at SS, TT and FF.
Port-register skew and clock slew passed at every corner, so the clock class is closed by the tree changes above.

Threshold swaps on the routed database
--------------------------------------

An LVT cell and its SLVT twin share the layout of every pin, so a swap between them needs no new route.
``flow/vt_swap.tcl`` swaps the LVT cells on every path below 3 ps of setup slack to SLVT, then the LVT drivers of nets over the slew limit.
On the repaired and rerouted database it took setup from -31.97 to +5.83 ps with 94 swaps, and a whole sign-off run of that database followed:

.. code-block:: text

   SIGNOFF FAIL eyre_bpu (not signed off): 24 passed; failed: routing, drc, slack; open: lvs, electrical

Setup passed (the slack group failed only on its pending row, which no miss was left under), and so did port-register skew (30.3 ps against 55.6) and clock slew at TT (37.2 ps against 60).
Routing and DRC failed by the thousand (M2 minimum area 21,456, V1 enclosure by M2 23,068, corner spacing on M2 to M4), and LVS found six 3 nm M2 stubs missing from the GDS.
The sign-off note gave the cause: ``extract_parasitics`` removes the router's patches from the database it runs on.
The repair hook had extracted in the router's session, so the database it wrote had none (0 patches in the first 5,000 nets, against 8,479 in the router's own ``5_2_route_drt.odb``).
The same loss explains the reroute's 3,488 markers and 50 minutes: the router was restoring patches all over the block.

The extraction now runs in a session of its own on a written copy of the route (``flow/extract_route.tcl``), so the patches stay.
The repair and reroute after the route are switched off (``EYRE_ROUTE_REPAIR = 0``) until they are tried again without the loss, and the route stage ends with the threshold swaps on the router's own route.
Run D's final database was made that way from ``5_2_route_drt.odb`` (``make route-vt-eco VT_ROUTE=5_2_route_drt.odb``):

.. code-block:: text

   VT SWAP before                     worst slack max -24.13, min -16.25, max slew violations 180
   VT SWAP setup round 1: 15 endpoints below 3 ps, 79 cells to SLVT
   VT SWAP slew round 1: 4 drivers to SLVT
   VT SWAP after                      worst slack max +5.68, min -16.25, max slew violations 157

Swapping SLVT cells on hold paths back to LVT, where setup seemed to allow it, was tried on the same database and cost 461 ps of setup elsewhere, so the swaps leave hold alone.
Hold stays where the router left it, and most slew violators are driven by cells that are already SLVT.

Trial: margins at the global route
----------------------------------

Run D lost 23 ps of setup and 21 ps of hold between the repaired global route and the extracted route.
A trial reran the global route stage on run D's tree with a setup margin of 25 ps, a hold margin of 20 ps and a slew margin of 20% in ``flow/grt_post.tcl`` (``build/runD_grtm``, 4 threads).
Setup repair reached +14.6 ps of true slack with 1,239 cells resized and 17 buffers, so a margin of this size is within reach at the global route.
The hold margin put 11,996 endpoints below 20 ps, far more hold cells than the cell budget allows, and the trial was stopped there.
The next run carries the setup and slew margins into the global route and keeps the hold margin at 5 ps.

Kit-update ECO on run D, first steps
------------------------------------

``make eco-edit`` on run D's final database before the threshold swaps (the repair and swaps of the ECO do not depend on them), 3 threads, 7.5 minutes, 3.1 GB:

.. code-block:: text

   ECO TIMING before the ECO: frozen route, updated rules
   ECO TIMING slow  setup WNS    -72.4 TNS    -1992.0  hold WNS    16.0
   ECO TIMING fast  setup WNS    263.4 TNS        0.0  hold WNS    -0.2
   ECO cells swapped 17662, decomposed 3867, added 3205
   ECO nets touched 43380, wires destroyed 40175
   ECO wires of untouched nets destroyed 22780
   ECO TIMING after the swaps: global route, updated layer RC
   ECO TIMING slow  setup WNS   -104.1 TNS   -12729.1  hold WNS    17.4
   ECO TIMING fast  setup WNS    273.8 TNS        0.0  hold WNS    -5.9
   ECO TIMING after repair: global route, updated layer RC
   ECO TIMING slow  setup WNS     -2.0 TNS       -2.1  hold WNS    17.4
   ECO TIMING fast  setup WNS    294.4 TNS        0.0  hold WNS     5.1
   ECO TIMING slew violations 128, capacitance violations 0

The same step on run C's database gave -37.2 ps after repair (run C had -48.4 ps before the ECO).
Every signal net is routed again, so the ECO's route is a full detailed route of about the frozen route's length.

``make eco-route`` then started on that edit at 8 threads, beside the other runs.
The router's first pass took 34 minutes and left 23,229 violations (the frozen route's first pass: 22,461) with 541,551 um of wire, so the ECO's route is a full route of about the frozen route's length and time, about 1 h 45 min at 12 threads.
It was stopped in its second pass to free the cores for the final sign-off run, so the ECO has no routed database, sign-off run or views yet.

Whole sign-off run of the final database
----------------------------------------

``signoff run signoff/eyre_bpu.toml --record -j 10`` on run D's final database (the router's route with the threshold swaps; flow of commit c9cedb6), with ``signoff/pending`` as it stood for the rerouted database:

.. code-block:: text

   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed (0 violations in 83 of 414 windows; markers of stock-block classes not judged)
   PASS  lvs          its own items; failed only on the pending row of the rerouted database's GDS stubs, which no miss was left under
   PASS  clocks       10 of 10 items passed (port-register skew 30.3 ps, clock slew at TT 37.1 ps)
   PASS  gatesim, equiv, bench, coverage, mutants, power (150.0 mW), ir (2.52%), goals and the rest
   FAIL  slack        30 of 36 items passed: hold at SS and TT had no pending row yet; hold at FF open
   OPEN  electrical   7 of 13 items passed: slew
   SIGNOFF FAIL eyre_bpu (not signed off): 26 passed; failed: lvs, slack; open: electrical; not applicable: frozen, antenna, rebuilt, levels, record

The pending rows were then rewritten for this database (the stale LVS row out, hold at SS and TT in), and ``signoff run --only slack,lvs,electrical`` read:

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   OPEN  electrical   7 of 13 items passed
   OPEN  slack        30 of 36 items passed

==================== ==========================================================================================
check                run D, final
==================== ==========================================================================================
setup                met at SS, TT and FF in both modes (-24.1 ps on the router's route before the swaps)
hold                 -9.3 ps at SS (be_resolve[20] to resolve[20]), -8.1 ps at TT and -11.6 ps at FF on scan inputs
clocks               port-register skew 30.3 ps and clock slew at TT 37.1 ps pass (run C: 86.7 and 148.7 ps)
electrical           slew over 320 ps at 129, 117 and 143 pins, worst 434 ps at FF on an FTQ select-tree index net
routing, DRC, LVS    routing, DRC (0 violations) and LVS pass
cells                62,501 (13,201 flops, 3,355 clock tree, 1,056 hold delay, 255 repair, 44,634 logic, gates, port buffers)
own checks           SCAN PASS 519 bits through 8 chains; FOURSTATE PASS; check-targets: SLVT 7.3%, placed cells FAIL
==================== ==========================================================================================

Not done in this run: hold and slew repair after the route without losing the router's patches, the ECO's route and sign-off, and release 1.0.

``make maps`` and ``make picture`` on the final database wrote ``routing_map.png``, ``ir_vdd.png``, ``ir_vss.png`` and ``layout.png``; the static drop is worst at the FTQ meta macros, as in run C.
