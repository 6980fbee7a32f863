Run E: margins at the global route, repair on the extracted route
================================================================

Run E keeps run D's netlist, placement and clock tree (RTL frozen at commit 4817f82) and changes the two stages after the tree (flow of commit 138c7d9).
Synthesis, floorplan, placement and clock tree results were taken over from run D, whose inputs are unchanged; the stamps reran the global route and everything after it.

Global route
------------

``flow/grt_post.tcl`` now repairs with margins for what the detailed route adds: 25 ps of setup, 20% of slew and 10% of capacitance (``EYRE_GRT_*`` in ``flow/config.mk``); hold keeps its 5 ps margin.
The margins are those of run D's trial (`Run D <10-run-d.rst>`_), where a 20 ps hold margin put 11,996 endpoints below it.
3 threads, 22 minutes, 2.7 GB:

.. code-block:: text

   [INFO RSZ-0034] Found 39 slew violations.
   [INFO RSZ-0038] Inserted 48 buffers in 28 nets.
   [INFO RSZ-0094] Found 928 endpoints with setup violations.
   [INFO RSZ-0040] Inserted 17 buffers.
   [INFO RSZ-0051] Resized 1239 instances: 88 up, 0 up match, 0 down, 1151 VT
   [INFO RSZ-0046] Found 29 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 25 hold buffers.
   worst slack max 13.91
   worst slack min 5.07

.. code-block:: text

                    run D                          run E
   wire             653,644 um, 0 overflow         653,644 um, 0 overflow (before repair)
   setup            -0.99 ps                       +13.91 ps
   hold             +5.05 ps                       +5.07 ps

Detailed route
--------------

``make route FLOW_BUILD=build/runE`` at 12 threads: the router converged in eight passes in 1 h 35 min, much as in run D.

.. code-block:: text

   pass         0       1      2      3   4   5   6   7
   run D        22,461  3,672  3,011  95  8   7   7   0
   run E        22,504  3,950  3,176  67  6   5   5   0

Wire came to 533,736 um with 715,521 vias.

Repair on the extracted route
-----------------------------

With the extraction in a session of its own (run D), the repair and reroute in the router's session are on again (``EYRE_ROUTE_REPAIR = 1``).
The setup margin at the global route held through the route: the router's own route read +8.22 ps, against -24.13 ps in run D.

.. code-block:: text

   ROUTE REPAIR before: extracted route
   worst slack max 8.22
   worst slack min -15.74
   max slew violations 66, max capacitance violations 0
   [INFO RSZ-0034] Found 19 slew violations.        (10 buffers in 16 nets, 3 resized)
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 72 endpoints with hold violations.    final +5.024, 63 hold buffers
   [INFO FLW-0932] Route repair: 0 delay cells on 0 hold endpoints left by repair.
   [INFO FLW-0931] Route repair: 76 cells new, resized or moved, wires of 82 of 155 nets removed.

The router kept its patches this time.
Its reroute still visits the whole block in each of its first two passes (18.6 and about 20 minutes), and it converged in four passes (1,631, 79, 22, 0), 41.9 minutes in all; run D's reroute, which had lost the patches, needed 3,488 markers and five passes.

.. code-block:: text

   ROUTE REPAIR after: extracted route
   worst slack max 8.38
   worst slack min 5.01
   max slew violations 68, max capacitance violations 0
   VT SWAP slew round 1: 2 drivers to SLVT
   ROUTE REPAIR after threshold swaps
   worst slack max 8.38
   worst slack min 5.01
   max slew violations 61, max capacitance violations 0

The route stage took 2 h 27 min in all, with a peak of 33.2 GB.

Slew left after the route
-------------------------

Every one of the 61 pins left over the limit is a scan-enable pin on one net, ``net16350``: 96 loads in the pipeline stages, the configuration registers and the training update state, driven by the repeater ``wire16351`` (BUFx24, SLVT), at up to 363 ps at the fast corner.
The FTQ select tree's index nets, run D's worst, are gone from the list: the slew margin at the global route split them.

The repair after the route did not split this net. A session of its own on run E's final database showed two things:

- The repair had no estimate for the nets it changes and took them at the wire-load model (``EST-0027``), so the nets it did buffer were judged met.
  With ``estimate_parasitics -placement`` before the extraction is read, the extraction alone still decides every other net (the same setup, hold and slew figures as the extraction alone), and the changed nets get a placement estimate.
- Even so, ``repair_design`` left ``net16350`` alone (11 violations found elsewhere, 4 buffers in 10 nets, 61 pins still over the limit).
  Why was not found; the slew at the far loads builds up along the wire of a 96-load net that spans three units.

So the fanout of such nets has to be limited before the route.
At the global route of run E, 253 signal nets had more than 64 loads and 21 more than 96.

The placement estimate is now read before the extraction in ``flow/route_repair.tcl``, so that the next route's repair judges the nets it changes by their wire.
It was run on run E's final database only, in the trial above, and not yet in a route stage.

Trial: fanout limit after placement
-----------------------------------

A hook before the placement repair (``PRE_RESIZE_TCL``) set ``set_max_fanout 64`` on the design for that session only, without writing it into the constraints.
The trial reran placement, clock tree and global route from run E's floorplan (``build/runF``, 3 threads, beside the ECO's route):

.. code-block:: text

                                  run E                          fanout limit 64
   placement repair               221 buffers in 17 nets         859 buffers in 123 nets (107 fanout violations)
   clock tree hold buffers        108                            141
   global route wire              653,644 um                     660,906 um
   global route repair            48 buffers in 28 nets (slew)   113 buffers in 60 nets (slew)
   setup, hold after repair       +13.91 ps, +5.07 ps            -4.30 ps, +4.78 ps
   nets over 64 loads             253                            27 (up to 95)

The limit did not hold through the later repairs (27 nets over 64 loads at the global route), it cost 18 ps of setup at the global route against a margin of 25 ps, and its effect on slew can only be seen after a route.
It was not taken into the flow; the release runs the flow of run E with the placement estimate in the route repair.

Whole sign-off run of the final database
----------------------------------------

``make signoff-frozen`` on run E's final database (views, then ``signoff run signoff/eyre_bpu.toml -j 2``, four-state simulation, scan shift and targets), beside the ECO's route; the sign-off run took 83 minutes:

.. code-block:: text

   PASS  routing, drc (0 violations), lvs, clocks, gatesim, equiv, bench, coverage, mutants, power, ir and the rest
   OPEN  electrical   7 of 13 items passed: slew
   FAIL  slack        36 of 42 items passed: the six hold rows of run D had nothing left under them
   SIGNOFF FAIL eyre_bpu (not signed off): 28 passed; failed: slack; open: electrical; not applicable: frozen, antenna, rebuilt, levels
   FOURSTATE PASS
   SCAN PASS
   placed cells 62616 against 50,000 +-10%  FAIL  (starting utilization 53.2%, SLVT 8.2%, banned by the kit update 21,518)

Hold is met at every corner and mode, so its six pending rows were removed, and the slew rows were rewritten for this database.
``signoff run signoff/eyre_bpu.toml --only slack,electrical -j 2`` with the rows rewritten then read:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
   PASS  slack        36 of 36 items passed
   SIGNOFF PARTIAL eyre_bpu (not signed off): 1 passed; open: electrical; not run: lock, design, ...

==================== ==========================================================================================
check                run E, final
==================== ==========================================================================================
setup                met; worst +8.4 ps at SS (func), +196.0 ps at TT, +280.8 ps at FF
hold                 met; worst +14.8 ps at SS, +11.3 ps at TT, +5.0 ps at FF (run D: -9.3, -8.1, -11.6 ps)
clocks               port-register skew 30.0 ps, clock slew at TT 36.4 ps
electrical           slew over 320 ps at 44, 51 and 61 pins at SS, TT and FF, all on one scan-enable net, worst 363 ps
                     (run D: 129, 117 and 143 pins, worst 434 ps)
routing, DRC, LVS    pass; 533,826 um of wire, 716,155 vias, 0 DRC violations
power, IR            149.9 mW at TT on the workload; static drop 2.52% (17.6 mV) on VDD
cells                62,616 placed (13,201 flops, 148 clock gates, 3,355 clock tree, 1,122 hold delay, 304 repair,
                     303 port buffers, 44,183 other logic); SLVT 8.2%
==================== ==========================================================================================

Kit-update ECO on run D's final database
----------------------------------------

The ECO ran on run D's final database while run E was being routed (the two routes do not fit in memory together), so its figures are those of the frozen database before run E.
Two changes came first (commit c999346 and 138c7d9): the ECO's extraction runs in a session of its own, as in the frozen route stage, so the router's patches stay in the ECO database; and the ECO's new global route gets the frozen flow's repair with margins (``flow/grt_post.tcl``) before its detailed route, since the edit step's repair had been made on a global route of its own and the new one read 29.6 ps worse.

``make eco-edit``, 7 minutes, 3.0 GB:

.. code-block:: text

   ECO TIMING before the ECO: frozen route, updated rules
   ECO TIMING slow  setup WNS    -28.4 TNS    -1191.4  hold WNS    -8.5 TNS     -8.5
   ECO TIMING fast  setup WNS    262.5 TNS        0.0  hold WNS   -11.2 TNS    -13.3
   ECO TIMING slew violations 182, capacitance violations 0
   ECO cells swapped 17666, decomposed 3867, added 3205
   ECO nets touched 43364, wires destroyed 40159
   ECO wires of untouched nets destroyed 22718
   ECO TIMING after the swaps: global route, updated layer RC
   ECO TIMING slow  setup WNS   -108.6 TNS   -12138.5  hold WNS     4.3 TNS      0.0
   ECO TIMING fast  setup WNS    276.9 TNS        0.0  hold WNS    -6.7 TNS    -18.9
   ECO TIMING slew violations 478, capacitance violations 0
   ECO TIMING after repair: global route, updated layer RC
   ECO TIMING slow  setup WNS      0.6 TNS        0.0  hold WNS     7.5 TNS      0.0
   ECO TIMING fast  setup WNS    294.4 TNS        0.0  hold WNS     5.1 TNS      0.0

``make eco-route`` at 12 threads:

.. code-block:: text

   ECO TIMING new global route, updated layer RC
   ECO TIMING slow  setup WNS    -29.0 TNS     -127.8  hold WNS     8.8 TNS      0.0
   ECO STEP global_route_repair     194 s
   ECO TIMING before the detailed route: global route, updated layer RC
   ECO TIMING slow  setup WNS     21.2 TNS        0.0  hold WNS     8.8 TNS      0.0
   ECO TIMING fast  setup WNS    303.5 TNS        0.0  hold WNS     5.3 TNS      0.0
   pass     0       1      2      3    4   5
            23,495  4,008  3,194  117  4   0
   ECO STEP detailed_route         6259 s  peak 31.8 GB
   ECO TIMING after the first route: extracted, updated rules
   ECO TIMING slow  setup WNS     -3.5 TNS       -3.5  hold WNS     0.6 TNS      0.0
   ECO TIMING fast  setup WNS    318.2 TNS        0.0  hold WNS    -4.3 TNS     -8.0
   ECO TIMING slew violations 47, capacitance violations 0

The ECO's route converged in six passes, 1 h 44 min with the fill, against eight for the frozen route.
Every signal net is routed again, because a router in a new session does not keep the old wires (run C).

Its repair round on the extracted route then stopped at once:

.. code-block:: text

   [ERROR EST-0104] inconsistent parasitics state

The fill placed after the route, with its supply connections, leaves nets waiting for a new parasitic estimate, and the incremental repair refuses to start on them.
The flow's small example design ``gcd``, routed in a session of its own, gave the same error with fill and supply connections after the route, and none without them or with a placement estimate read over by the extraction before the repair.
The ECO's round now takes the placement estimate after removing the fill and reads its extraction again, and the routed database of each round is kept beside its SPEF (``build/eco/route_N.odb``), so that a failure later in the round no longer loses the route, as it lost this one.
The ECO has therefore no routed database, views or sign-off run yet.

Changes for the next run
------------------------

- ``flow/split_nets.tcl``: after the repair on the extracted route, a net still over the slew limit with more than 32 loads gets its loads split by place into groups of at most 32, each behind a BUFx8 at the group's centroid; the frozen route stage and the ECO's round both call it.
  On run E's final database in a session of its own it split ``net16350`` into four groups of 24, the four buffers legalized within 3 um, and the placement estimate read no slew violation left; how the split nets come out once routed is not yet known.
- ``flow/route_repair.tcl`` reads the placement estimate before the extraction (see above).
- ``flow/vt_swap.tcl`` found its cells by name in the database, which fails for names with brackets, so every flop and every cell named after a bus bit was skipped without a word.
  It now maps each timing cell to its database instance directly; on run E's final database with a 20 ps margin it swapped 30 cells in two rounds (setup +8.4 to +22.9 ps).
- The ECO's repair round clears the estimate left by the fill (see above).

None of these has been through a route yet.
