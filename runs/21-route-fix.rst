Run M: repair of run L's route
==============================

Run M is ``make route-fix`` and ``make route-fix-final`` on run L's routed frozen database, with the flow inputs of commit ce32610 and the repair script of commit e74a6db.
Its final database is now the frozen level's, and ``make signoff`` runs the step after the finish stage.

Cause
-----

Run L missed two slew limits at sign-off, each on one net (`run L <20-update-rule.rst>`_).

* ``net18705``, a scan enable of 77 loads in the FTQ, came out of the route stage's reroute at up to 333 ps at FF against 320 ps. The route stage splits slow nets only before its reroute.
* The leaf buffer ``clkbuf_4_2_0_u_train.u_update_state.gated_clk`` (BUFx12f) stood at (92.9, 93.3) um, and thirteen of its seventeen sinks sat 40 to 48 um south of it. Its output slew was 28 ps, and the long wire took the far sinks to 63.5 to 68.7 ps at TT against 60 ps.

The first attempt at the repair moved seven clock drivers to the centre of their sinks, which left a moved buffer's own input at 99 ps, so we kept the drivers in place this time.

Fix
---

The repair starts from the routed database and its own extraction, which repeated sign-off's figures (setup +7.3 ps at SS, hold +0.7 ps at FF, 25 slew violations, 13 clock pins over 60 ps at TT).
In each round, every clock leaf with a standard-cell register clock pin over 58 ps at TT gets a second buffer of its own driver's cell, driven from the same net and placed at the centre of the sinks more than 30 um from the first buffer.
Nets over the signal slew limit are then split into groups of at most 32 loads, each group behind a buffer at its centroid, and ``repair_design``, setup and hold repair follow.
Only new and resized cells are legalised, and only the nets that they touch, with those whose wire ends on a pin at a router tile's edge, lose their wires before the reroute.
The query for the clock pins sets a 60 ps limit on the clock for the query alone and keeps only register clock pins, because a limit set on a clock also reaches the data pins in its domain.
Tried on run L's extraction before any reroute, the split moved the update state's far sinks to about 20 ps and left every slack unchanged.

.. code-block:: text

   CLOCK SPLIT clknet_4_2_0_u_train.u_update_state.gated_clk: 13 pins over; 14 of 17 sinks to a second
     BUFx12f_ASAP7_75t_L at 84.789 50.22, the first at 92.88 93.285
   SPLIT net18705: 77 loads in 4 groups
   ECO TIMING fix round 1, before the reroute: new nets estimated from the global route
   ECO TIMING slow  setup WNS     17.4 TNS        0.0  hold WNS    10.4 TNS      0.0
   ECO TIMING fast  setup WNS    323.5 TNS        0.0  hold WNS     5.0 TNS      0.0
   ECO TIMING after fix round 1: extracted
   ECO TIMING slow  setup WNS    -41.4 TNS     -568.8  hold WNS    10.1 TNS      0.0
   ECO TIMING fast  setup WNS    323.5 TNS        0.0  hold WNS     3.5 TNS      0.0
   ECO TIMING after fix round 2: extracted
   ECO TIMING slow  setup WNS    -11.8 TNS      -40.0  hold WNS     9.9 TNS      0.0
   VT SWAP setup round 1: 8 endpoints below 3 ps, 8 cells to SLVT
   ECO TIMING after threshold swaps: extracted
   ECO TIMING slow  setup WNS     17.6 TNS        0.0  hold WNS     9.9 TNS      0.0
   ECO TIMING fast  setup WNS    323.5 TNS        0.0  hold WNS     5.2 TNS      0.0
   ECO TIMING slew violations 0, capacitance violations 0

The first reroute lost 41 ps at SS on paths from the return stack's pointer into the FTQ's pending register and s1's fetch address.
Both pass through two nets of 97 and 80 loads (``wire18831``, ``load_slew18827``) whose far loads now saw 218 and 265 ps, within the 320 ps limit, so that round's repair had not touched them.
In the second round ``repair_design`` at its 15% slew margin buffered them (11 buffers in 17 nets), and after the second reroute eight swaps to SLVT closed setup.
Why the reroute slowed these two nets, which the repair had not changed, was not analysed; the router's first passes visit the whole block.
The step took 84 minutes at 15 threads (reroutes of 45 and 32 minutes, 34.5 GB at most), and the final report and GDS 11 minutes more.
Both reroutes ended with 0 router violations.

Sign-off
--------

``make views`` and the small views were committed (b5241df), and the sign-off run with ``--record`` at that commit gave:

.. code-block:: text

   SIGNOFF FAIL eyre_bpu (not signed off): 28 passed; failed: clocks, electrical; not applicable: frozen, antenna, levels, record
   fail pending/slew/*: nothing fails under the pending row eyre_bpu:electrical:slew/*: remove the row
   fail pending/slew/*: nothing fails under the pending row eyre_bpu:clocks:slew/*: remove the row
   pass slew/func/TT: 50.969 ps (at most 60), u_train.u_queue.g_slot[0].u_slot.data_out[42]$_DFF_P_/CLK; 0 of 13202 pins over
   pass slew/func/FF: 0 pins over; worst u_ubtb.g_entry[4].u_fields.data_out[28]$_DFF_P_/SE 0.3187 ns (at most 0.32)

Every item but the two stale pending rows passed, and the rows were dropped (408488e).
``make check-scan``, ``make check-fourstate`` and ``make check-targets`` on the final database passed.
The figures that this run recorded were lost, since the record file was reset in the run's working copy before it was copied.
A second sign-off run with ``--record`` at commit c4a7b80, beside the ECO's detailed route, gave:

.. code-block:: text

   PASS  clocks       10 of 10 items passed, 1212 s
   PASS  electrical   13 of 13 items passed, 529 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS eyre_bpu: 30 passed; not applicable: frozen, antenna, levels, record

Its figures equal the first run's, and its row of ``runs/signoff.csv`` replaces run L's.

.. list-table:: Frozen level, run L against run M
   :header-rows: 1

   * - figure
     - run L
     - run M
   * - setup at SS
     - +7.3 ps
     - +17.6 ps
   * - hold at SS, TT and FF
     - +12.5, +11.0 and +0.7 ps
     - +12.3, +11.3 and +5.2 ps
   * - port-register skew at SS
     - 37.3 ps
     - 39.6 ps
   * - clock slew at TT
     - 68.7 ps (13 pins over 60)
     - 51.0 ps
   * - signal slew, worst
     - 333.4 ps at FF (25 pins over 320)
     - 318.7 ps at FF
   * - capacitance, worst
     - 20.0 fF of 23.0
     - 20.0 fF of 23.0
   * - IR drop, VDD and VSS
     - 2.52% and 2.34%
     - 2.52% and 2.34%
   * - power at TT on the workload
     - 148.7 mW
     - 148.7 mW
   * - placed cells
     - 64,261
     - 64,288
   * - wire length
     - 562,113 um
     - 562,206 um
   * - DRC, LVS, routing
     - pass
     - pass

The worst signal slew is now 1.3 ps under the limit, on a scan-enable pin of the uBTB that neither round touched.
