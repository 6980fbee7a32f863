Runs
====

Every run that decided something, with the stage it reached.
Timing is at SS with 5% OCV, 35 ps of setup uncertainty and ideal clocks before the tree.
Cells exclude taps, fill and decap.
The layout picture ``layout.png`` is written by ``make picture`` from the newest database of the flow.

.. list-table::
   :header-rows: 1

   * - run
     - RTL, flow
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cells, utilization
   * - `first global placement <01-first-global-placement.rst>`_
     - 9b4aec2, working flow
     - global placement
     - -396.6
     - -2,627,357
     - not repaired
     - not routed
     - not routed
     - 47,730 synthesized, 55%
   * - `trial placement <02-trial-placement.rst>`_
     - ef44068, 2b1f5ad
     - detailed placement with repair
     - -1.15
     - -3.4
     - 111 hold buffers, met at placement
     - not routed
     - not routed
     - 50,119, 53.9%
   * - `placement of the current RTL <03-placement.rst>`_
     - c8c749e, c8c749e
     - detailed placement with repair
     - -5.47
     - -24.85
     - +12.0 at SS, 0.0 at FF, ideal clocks
     - 0 at a trial global route before the tree
     - not routed
     - 50,697, 54.1%
   * - `first clock tree <04-first-clock-tree.rst>`_
     - ef44068, d41c12e
     - clock tree, stopped in setup repair
     - -249 before repair, -44 when stopped
     - -45,652 before repair
     - not repaired
     - not routed
     - not routed
     - 56%
   * - `clock tree with the macros on the register tree <05-clock-tree.rst>`_
     - 744f630, c85ba0a
     - clock tree with capped repair
     - -185 before repair, -45.2 after setup repair, -829 after hold repair
     - -540 after setup repair
     - 12,017 hold cells, 10,374 of them on scan inputs
     - 0 at global route
     - not routed
     - 66,192, 59.0%
   * - `first full pass <06-first-full-pass.rst>`_
     - 6625b7e, 6625b7e
     - global route; detailed route unfinished
     - +0.1 after the tree, -51.1 at global route
     - -1,746 at global route
     - 1,620 hold cells; -2.4 ps at global route
     - 0 at global route
     - not finished
     - 55,262, 56.0%
   * - `scan chains grouped by register array, not kept <07-scan-groups-trial.rst>`_
     - 61ac8b0, 61ac8b0 with the grouping change
     - clock tree
     - +0.02 placed, +0.17 after the tree
     - 0 after the tree
     - 8,676 endpoints before repair, -60.0 ps after; 7,592 hold cells on scan inputs
     - 0 at a trial global route before the tree
     - not routed
     - 62,367 after the tree
   * - `first routed pass, run A <08-routed-pass.rst>`_
     - 37bd805, 7b9420e
     - detailed route, stopped in its second pass
     - -56.2 at global route
     - -2,884 at global route
     - -33.5 at global route
     - 0 at global route
     - 37,977 router violations after the first pass
     - 55,579 at global route
   * - `first routed pass, run B, with the whole sign-off run <08-routed-pass.rst>`_
     - 67ce04c, 67ce04c
     - GDS after the router's first pass; whole sign-off run
     - -131.6 at SS (sign-off)
     - 2.43 ns over 65 endpoints (sign-off)
     - -5.6 ps at FF (sign-off)
     - 0 at global route
     - 23,844 router markers, 1,968 DRC markers in 83 of 414 windows, 1,011 LVS shorts
     - 56,338, 56.7%
   * - `FTQ array, trial 1 <09-ftq-array.rst>`_
     - 678e35a (netlist of run B), 666395d
     - global placement
     - not timed
     - not timed
     - not repaired
     - not routed
     - not routed
     - HPWL 898,171 um against 336,760 um in run B
   * - `FTQ array, trial 2 <09-ftq-array.rst>`_
     - e6f9665, 666395d
     - placement with repair, global route without the tree
     - +0.14
     - 0
     - 103 hold buffers, met at placement
     - 0 (trial route, 668,046 um)
     - not routed
     - area 20,678 um2, 54%
   * - `run C, the frozen RTL with the FTQ array as rows <09-ftq-array.rst>`_
     - 4817f82, 4817f82
     - GDS after a converged detailed route; whole sign-off run
     - -48.4 at SS (sign-off)
     - 373 ps over 28 endpoints (sign-off)
     - -9.8 ps at FF (sign-off)
     - 0 at global route
     - 0 router violations, DRC and LVS clean
     - 62,898, 56.9%
   * - `run D, repair and reroute after the route <10-run-d.rst>`_
     - 4817f82, 41d08a8
     - GDS; whole sign-off run
     - +5.8 at SS (flow, after threshold swaps); -32.0 before them (sign-off)
     - 0 after threshold swaps
     - -2.3 ps at FF (sign-off)
     - 0 at global route
     - 0 router violations, but the router's patches were lost: 21,456 M2 minimum-area markers at sign-off
     - 62,579, 56.9%
   * - `run D, final: threshold swaps on the router's route <10-run-d.rst>`_
     - 4817f82, c9cedb6
     - GDS; whole sign-off run
     - met at SS, TT and FF (sign-off); -24.1 before the threshold swaps
     - 0
     - -9.3, -8.1 and -11.6 ps at SS, TT and FF (sign-off)
     - 0 at global route
     - 0 router violations; routing, DRC and LVS pass at sign-off
     - 62,501, 56.8%
   * - `margins at the global route, trial <10-run-d.rst>`_
     - 4817f82, c9cedb6 with margins of 25 ps (setup), 20 ps (hold) and 20% (slew) in grt_post.tcl
     - global route repair, stopped in hold repair
     - +14.6 on global-route parasitics
     - 0
     - 11,996 endpoints below the 20 ps margin
     - not measured
     - not routed
     - not counted
   * - `kit-update ECO, edit step on run C and run D <10-run-d.rst>`_
     - 4817f82, 6da8b41 (run C) and 4013c39 (run D), the same edit script
     - global route under the updated RC, after repair
     - -37.2 (run C), -2.0 (run D), on global-route parasitics
     - -206.7 (run C), -2.1 (run D)
     - +5.4 (run C), +5.1 (run D) at the fast corner
     - not reported
     - not routed
     - 21,529 banned instances replaced in run D's database, 3,205 cells added
   * - `run E: margins at the global route, repair on the extracted route <11-run-e.rst>`_
     - 4817f82, 138c7d9
     - GDS; whole sign-off run
     - +8.4 at SS (sign-off); +13.9 at global route, +8.2 on the router's route
     - 0
     - met: +14.8, +11.3 and +5.0 ps at SS, TT and FF (sign-off)
     - 0 at global route
     - 0 router violations; routing, DRC and LVS pass at sign-off
     - 62,616, 56.8%
   * - `fanout limit of 64 after placement, trial <11-run-e.rst>`_
     - 4817f82, 138c7d9 with set_max_fanout 64 before the placement repair
     - global route repair
     - -4.30 on global-route parasitics
     - not reported
     - +4.78 ps on global-route parasitics
     - 0
     - not routed
     - not counted (859 placement repair buffers against 221)
   * - `kit-update ECO on run D's final database, edit and first route <11-run-e.rst>`_
     - 4817f82, 138c7d9
     - ECO route, first pass of routing and extraction under the updated rules
     - -3.5 at SS on the extracted route (+21.2 on the repaired global route)
     - -3.5
     - -4.3 ps at FF
     - 0 at global route
     - 0 router violations after six passes
     - 17,666 swapped, 3,867 decomposed, 3,205 added
   * - `run F: make signoff from a clean checkout, stopped in the route stage <12-run-f.rst>`_
     - 4817f82, 793f171
     - route repair with the net split; stopped in the reroute after it
     - +13.91 at global route, +8.22 on the router's route (both as run E)
     - 0
     - -15.74 ps on the router's route, +5.02 after repair (placement estimate of the changed nets)
     - 0 at global route
     - 0 router violations after eight passes, as in run E
     - 58,166 at placement, as in run E
   * - `run G: make signoff resumed on run F's build folder at 15 threads, frozen sign-off <13-run-g.rst>`_
     - 4817f82, 48a47b4 (sign-off at 5486e48)
     - final database, views, SIGNOFF PASS eyre_bpu; ECO edit step
     - +8.4 at SS at sign-off (+8.38 on the repaired extracted route)
     - 0
     - +4.9 ps at FF at sign-off
     - 0 at global route
     - 0 router violations after eight passes, 0 after the reroute; sign-off DRC pass
     - 62,618 final (check-targets misses 50,000 +-10%)
   * - `placed-cell count: area-oriented mapping and a clock tree without dummy loads, trials <14-placed-cells.rst>`_
     - 4817f82, 5d3e96f with ABC_AREA=1; 14eecfa trial-cts with -dont_use_dummy_load
     - placement repair; clock tree with its repair
     - -2.2 at placement (area mapping); +0.41 after the tree's repair (no dummy loads)
     - -2.7; 0
     - met at placement; +5.01 ps at FF after the tree's repair
     - not routed
     - not routed
     - 63,460 at placement (run G: 58,166); 61,569 after the tree (run G: 62,453)
   * - `run H: the release run of make signoff, frozen sign-off and the ECO's route <15-release.rst>`_
     - 4817f82, 5d3e96f (ECO views by hand at 4a44601)
     - frozen: SIGNOFF PASS eyre_bpu in make signoff; ECO: routed, extracted, final report and views, sign-off run
     - +14.9 at SS on the ECO's extraction (-6.1 after its first route)
     - 0
     - +5.0 ps at FF on the ECO's extraction; met at every corner at the ECO's sign-off
     - 0 at the ECO's global route
     - 0 router violations after the ECO's route (8 passes) and its reroute (6 passes); 51 pins over the slew limit at FF
     - 66,052 after the ECO (3,438 added); 0 banned left
   * - `run I, repair of the routed ECO <16-eco-fix.rst>`_
     - 4817f82, f5d3d4f
     - ECO repaired on its extraction and rerouted; final report and views; sign-off not run
     - +15.3 at SS on the ECO's extraction
     - 0
     - +4.5 ps at FF on the ECO's extraction
     - 0 (incremental)
     - 0 router violations after 7 passes; 0 slew violations on the ECO's extraction
     - 66,059 after the ECO; 0 banned left
   * - `run J: release 1.0, make signoff from an empty build folder <17-release.rst>`_
     - 4817f82, 22685a2 (sign-off at 10000d7)
     - frozen and ECO: final databases, views, SIGNOFF PASS eyre_bpu and eyre_bpu_eco
     - +8.38 on the frozen route, +15.3 at SS at the ECO's sign-off
     - 0
     - +4.5 ps at FF at the ECO's sign-off
     - 0 at global route
     - 0 router violations after every route; sign-off DRC pass at both levels
     - 62,618 frozen, 66,059 after the ECO (check-targets misses 50,000 +-10%); 0 banned left
   * - `the ECO's reroute: DRT-1231 and the whole-block passes <18-eco-reroute.rst>`_
     - 4817f82, d0323fd
     - ECO repair step run twice on the same routed ECO database
     - +12.9 at SS on the ECO's extraction
     - 0
     - +4.6 ps at FF on the ECO's extraction
     - 0 (incremental)
     - 0 router violations after 6 passes, no stop on DRT-1231; the second run of the step gave the same markers in every pass and the same database byte for byte
     - 66,059 after the ECO; 0 banned left
   * - `run K: release 1.0.1 <19-release.rst>`_
     - 4817f82, d0323fd (sign-off at c01c6ea)
     - frozen: run J's final database, final report again; ECO: edit, route, repair, views; SIGNOFF PASS at both levels, --release at both levels
     - +8.38 frozen, +12.91 at SS at the ECO's sign-off
     - 0
     - +4.9 ps frozen and +4.57 ps ECO at FF at sign-off
     - 0 at global route
     - 0 router violations after every route; sign-off DRC pass at both levels
     - 62,618 frozen (estimate 62,500), 66,059 after the ECO (estimate 65,700); 0 banned left
   * - `run L: the update rule and the frozen level from an empty build folder <20-update-rule.rst>`_
     - ce32610, ce32610 (sign-off at ec7550f)
     - frozen: final database, views, sign-off run with --record (SIGNOFF FAIL on clocks and electrical); ECO not run
     - +7.32 at SS on the frozen route
     - 0
     - +0.7 ps at FF at sign-off
     - 0 at global route
     - 0 router violations after the route and the reroute; sign-off DRC pass
     - 64,261 frozen (estimate 62,500); 22,462 banned before the ECO
   * - `run M: repair of run L's route <21-route-fix.rst>`_
     - ce32610, e74a6db (sign-off at c4a7b80)
     - frozen: second buffer on one clock leaf, split of one scan-enable net, two reroutes, threshold swaps; final database, views, SIGNOFF PASS eyre_bpu with --record
     - +17.6 at SS at sign-off
     - 0
     - +5.2 ps at FF at sign-off
     - 0 (incremental)
     - 0 router violations after both reroutes; sign-off DRC pass
     - 64,288 frozen (estimate 62,500)
   * - `run N: the kit-update ECO on run M <22-eco-on-run-m.rst>`_
     - ce32610, a03edd7 (sign-off at a03edd7)
     - ECO: edit, route (two routes, threshold swaps), repair (nothing to do), views; SIGNOFF PASS eyre_bpu_eco with --record
     - +13.56 at SS at sign-off
     - 0
     - +5.6 ps at FF at sign-off
     - 0 at global route
     - 0 router violations after both routes; sign-off DRC pass
     - 67,968 after the ECO (estimate 65,700); 0 banned left
   * - `run O: the paired update rule <23-paired-rule.rst>`_
     - 20e1cd2, 20e1cd2 (sign-off at 89ba110)
     - make signoff from an empty build folder, stopped in the ECO's second route; frozen sign-off FAIL on port buffers, the planted-fault check and the committed views
     - +22.6 at SS at sign-off
     - 0
     - +0.1 ps at SS, +0.3 ps at FF at sign-off
     - 0 at global route
     - 0 router violations; sign-off DRC pass
     - 63,748 frozen (estimate 62,500)
   * - `run P: the mended commit <23-paired-rule.rst>`_
     - 261fd70, 261fd70 (resumed at 6b3536e)
     - make signoff from an empty build folder, through the route and the route repair's first round; stopped in its second round, since the repair read its estimate and left hold short
     - +4.1 at SS on the extraction after the first round
     - 0
     - -0.19 ps at FF (resolve[31]/SI)
     - 0 at global route
     - 0 router violations after the route and the first reroute
     - not counted
   * - `run Q: delay cells from the extraction <23-paired-rule.rst>`_
     - 261fd70, 1ece437
     - make signoff on run P's build folder from the route repair on; frozen level SIGNOFF PASS with --record at a54c944; ECO edit, its route stopped and run again in run R
     - +4.0 at SS at sign-off
     - 0
     - +7.6, +6.3 and +2.4 ps at SS, TT and FF at sign-off
     - 0 at global route
     - 0 router violations after the reroute; sign-off DRC pass
     - 63,879 frozen (estimate 62,500)
   * - `run R: the ECO of run Q <23-paired-rule.rst>`_
     - 261fd70, b5b480f (ECO sign-off with --record at b5b480f with run R's views)
     - make signoff on run Q's build folder, ECO route and repair; frozen level SIGNOFF PASS with the record check; ECO level SIGNOFF PASS with --record
     - +6.0 at SS at sign-off (ECO)
     - 0
     - +18.6, +13.0 and +5.0 ps at SS, TT and FF at sign-off (ECO)
     - 0 at global route
     - 0 router violations after both routes; sign-off DRC pass
     - 67,588 after the ECO (estimate 65,700); 0 banned left
   * - `run S: make signoff at both levels <23-paired-rule.rst>`_
     - 261fd70, f00c286
     - make signoff on the build folder of runs P to R, every stage up to date by its stamps; SIGNOFF PASS at both levels with the record check, every own check passing
     - +4.0 frozen, +6.0 ECO, at SS at sign-off
     - 0
     - +2.4 frozen, +5.0 ECO, at FF at sign-off
     - 0 at global route
     - 0 router violations; sign-off DRC pass
     - 63,879 frozen, 67,588 after the ECO
