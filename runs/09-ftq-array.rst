FTQ array as entry rows
=======================

Run B's router left 38,466 violations after its first pass.
``scripts/drc_map.py`` placed its markers by region on run B's final database: the FTQ box (5.0 to 85.2 um by 34.4 to 116.0 um, which holds 95% of the entry cells) is 16.9% of the core and holds 66.9% of the markers, 365 per 100 um2 against 58.5 in the rest of the core.
The sign-off DRC's M4 markers (M4.AUX.3, M4.S.1, M4.S.2) lie there too, 81% of them, and none lies within 2 um of a macro's pin edge.
The macro channels are dense (128 per 100 um2) but small, 4.3% of the markers.

.. code-block:: text

   region       area um2 (share)  markers  share  per 100 um2  top layers
   pin edge       3,122 (8.5%)        238   0.7%      7.6      M2 29%, M3 19%, M4 17%
   over macro     9,994 (27.2%)        32   0.1%      0.3      M6 44%, V5 31%, M5 22%
   channel        1,141 (3.1%)      1,459   4.3%    127.8      M2 57%, M3 21%, M4 11%
   FTQ array      6,218 (16.9%)    22,692  66.9%    365.0      M2 39%, M4 23%, M3 20%
   elsewhere     16,225 (44.2%)     9,492  28.0%     58.5      M2 52%, M3 24%, M4 14%

The report file holds 33,913 of the 38,466 markers, because the router writes at most 10,000 of a type; the uncapped types put 68.8% in the FTQ box.

Placement from the data flow
----------------------------

``flow/ftq_place.tcl`` runs before global placement.
It finds the 64 entry clock gates and their 7,680 flops by name and fixes them in the strip west of the macro rows, which run B left empty.
Each entry takes a band of nine rows, with its flops in four rows of 30 bit columns (1.836 um apart) and its clock gate in the middle row.
Entries 0 to 31 stand below and 32 to 63 above a gap of 48 rows, which holds the output register and the buses to the pipeline.

Trial 1 (RTL of commit 678e35a, netlist of run B) placed the rest around the fixed array.
The wire length more than doubled (HPWL 898,171 um against 336,760 um in run B), and routability-driven placement inflated the cells by 93% (run B: 7%).
The cause was the read multiplexer: synthesis had turned the one-hot AND-OR read into gates that pair arbitrary entries, so the first level of every bit's tree joined flops up to 150 um apart (bit 60 pairs entries 10 and 54, 12 and 44, 0 and 31).
Commit e6f9665 reads both ports through a two-way select tree by index bit, so that the first level pairs neighbouring entries.
Synthesized area grew by 3.7% (18,879 against 18,209 um2).

Trial 2 (that RTL change on the same netlist otherwise) was judged by ``make trial-route`` on the repaired placement, against the same route of run B's placement.
Usage is the worst layer of a 5 um tile, from the global router's guides (``scripts/routing_map.py``):

.. code-block:: text

                       run B placement   trial 2
   wire length              710,363 um   668,046 um
   overflow                     0            0
   total usage              25.29%       22.68%
   west strip (x < 58 um)   peak 0.971, 95th 0.927, mean 0.566   peak 0.827, 95th 0.741, mean 0.497
   rest of the block        peak 0.979, 95th 0.773, mean 0.351   peak 0.893, 95th 0.723, mean 0.281

The FTQ strip's peak fell below that of the rest of the block.
Placement met setup after repair (+0.14 ps); the miss before repair (-124.8 ps) lay on the training queue, which the RTL freeze changes.

Run C: the frozen RTL
---------------------

Run C builds the RTL of commit ab30ac0 (the select tree, uBTB at 24 entries, the training compare in stage A, the registered reset with gated valid outputs) with the fixed outline of commit 4817f82 and the FTQ array above, from an empty build folder: ``make synth``, ``make floorplan``, ``make place`` at 8 threads, ``make flow-cts`` at 8, ``make flow-grt`` at 10, ``make route`` at 12.

.. code-block:: text

   stage            run B (67ce04c)                         run C
   placement        50,563 cells, WNS +3.27 ps              58,166 cells, WNS +1.56 ps (-99.99 before repair,
                                                            u_train.b_mispredicted)
   clock tree       setup +0.08, hold -2.72 ps,             setup +2.71, hold +5.04 ps,
                    2,001 hold cells, 56,020 cells          1,431 hold cells, 62,837 cells
   FTQ gated branch 145 to 170 ps below the gate            about 125 ps
   global route     788,213 um, 0 overflow                  654,493 um, 0 overflow
                    setup -68.94 ps, TNS -1,470 ps          setup -26.33 ps, TNS -253.5 ps
                    hold +5.01 ps                           hold -6.50 ps (u_train.u_queue.head[0]/SI)
   scan links       115,609 um                              44,631 um (driver to scan input, sum)

Usage of the worst layer by 5 um tile from the global router's guides (``routing_grt_runB.png`` and ``routing_grt_runC.png``, red at the peak of each):

.. code-block:: text

                       run B                                 run C
   run B's FTQ box      peak 1.046, 95th 1.006, mean 0.799    peak 0.834, 95th 0.783, mean 0.540
   west strip           peak 1.046, 95th 0.982, mean 0.574    peak 0.834, 95th 0.765, mean 0.487
   rest (x >= 58 um)    peak 1.023, 95th 0.796, mean 0.361    peak 0.888, 95th 0.727, mean 0.293

The FTQ array's peak now lies below the rest of the block, and no new setup miss appeared: the worst paths at global route are the training compare into ``u_train.b_mispredicted`` and the FTQ read into the output register, both within 27 ps after repair.
The rest of the logic now packs into the band between the macro rows, which holds the hottest tiles, while the area between ITTAGE T3 and the BTB stays empty.

The select tree costs cells: the logic class grew from 35,974 to 44,163 cells after the tree, and run C places 58,166 cells against 50,563 in run B.
The uBTB at 24 entries removed 572 flops.

Detailed route
--------------

The router ran to its own end at 12 threads and converged in eight passes, 1 h 47 min in all with a peak of 29.3 GB (run B: 41 min and 38,466 violations for its first pass alone, whose second pass would have taken about 1.5 h):

.. code-block:: text

   pass         0       1      2     3   4   5   6   7
   violations   22,561  3,735  3,127  68  6   5   5   0

The first pass took 22 min and left mostly M2 end-of-line keep-outs (6,996) and recheck markers (3,293), against 8,508 and 5,848 in run B.
Wire came to 534,182 um (run B's first pass: 660,936 um).

Route repair, stopped
---------------------

``make route`` keeps the router's database and runs ``flow/route_repair.tcl`` on it.
On the extracted route it read setup -48.36 ps, TNS -372.9 ps and hold -9.79 ps, and repair_design, repair_timing and hold repair brought them to +0.18 ps and +3.03 ps with 41 cells new, resized or moved:

.. code-block:: text

   [INFO RSZ-0094] Found 26 endpoints with setup violations.
       final |  ... |    0.177 |        0.0 |        0.0 |      0 | u_ftq.u_output.data_out\[102\]$_SDFFE_PN0N_/D
       final |       0 |      21 |            0 |    +0.0% |   3.028 |   0.000 | u_ftq.u_meta3.u_macro/wdata_in[39]
   [INFO FLW-0931] Route repair: 41 cells new, resized or moved, wires of 78 of 102 nets removed.

The router, called in that new session after the incremental global route, then ran track assignment on every net and reported 841,660 violations at 30% of its first pass, a reroute of the whole block over the old wires.
We stopped it and took the router's own converged database to fill and GDS, so ``make signoff`` does not run the repair yet.
The repair has to run in the router's own session next, where the router keeps its state.

Whole sign-off run
------------------

Fill, the final report and GDS took 6.5 minutes, ``make views`` 3 minutes, and ``signoff run signoff/eyre_bpu.toml --record -j 8`` 19 minutes:

.. code-block:: text

   SIGNOFF FAIL eyre_bpu (not signed off): 22 passed; failed: gatesim, routing, drc, lvs, slack, clocks, electrical

Routing, DRC and LVS failed only on the rows of run B's misses that were still in ``signoff/pending`` (a row whose item passes fails until it is removed); their own items passed.

========================= ====================================================================================
check                     run C
========================= ====================================================================================
routing                   0 violations, 0 shorts, 0 opens of 63,366 signal nets (run B: 23,844 markers, 3,975 shorts)
drc                       the deck's 258 rules, no class beyond a stock block's (run B: 1,968 markers in 83 windows)
lvs                       0 shorts, 0 opens (run B: 1,011 shorts)
slack                     setup -48.4 ps at SS on 28 endpoints; hold -7.1, -5.7 and -9.8 ps at SS, TT and FF on scan inputs
clocks                    port skew 86.7 ps at SS on 3 of 323 port registers (run B: 111.9 ps on 23 of 1,616); clock slew 148.7 ps at TT on 58 pins
electrical                capacitance and port buffers pass; slew over 320 ps at 86, 63 and 137 pins at SS, TT and FF
gatesim                   all 24 runs fail in cycle 1 after power-on on ifu_target
ir                        2.52% on VDD, 2.33% on VSS, at the FTQ meta macros
power                     149.9 mW at TT on the workload
goals                     die 38,379 um2, fetch rate 1.00
========================= ====================================================================================

Worst paths:

=========== ======== ======================================================================== ======== ====================================================================================
mode, corner setup    setup path                                                               hold     hold path
=========== ======== ======================================================================== ======== ====================================================================================
func, SS    -48.4    ``u_ftq.fetch_pointer[0]`` to ``u_ftq.u_output.data_out[31]``             -7.1     ``u_train.u_queue.head[1]`` to ``u_train.u_queue.head[0]`` (SI)
func, TT    +173.7   ``u_ftq.u_meta1.u_macro/rdata_out[4]`` to a uBTB entry's clock gate       -5.7     ``u_ftq.u_pending.data_out[122]`` to ``u_ftq.g_entry[25].u_entry.data_out[0]`` (SI)
func, FF    +276.8   the same path as at TT                                                   -9.8     the same path as at TT
=========== ======== ======================================================================== ======== ====================================================================================

Causes, each traced in the final database:

* Setup at SS runs from the fetch pointer through the select tree's index buffers into the output register. Those buffers drive up to 116 loads (``net15037``, one BUFx10, 17 x 18 um) and reach 359 ps of slew once routed, which is also the worst signal slew. Placement repaired slew on estimated wires without margin, and nothing repairs it after the route.
* Hold misses lie on scan inputs. The last hold repair ran on global-route parasitics.
* The late port register ``resolve[45]`` and the clock slew sit on ``clknet_leaf_35_clk_regs``, a BUFx8 leaf of 8 registers to which the post-tree hook also attached the clock pin of ``u_ftq.u_meta1``. Every leaf that took a macro clock pin is slowed the same way; the macro pins need a buffer of their own.
* gatesim starts the netlists from random states and all ones. The bench compares ``ifu_target`` with the model in cycle 1, where the interface leaves the data outputs to the logic, so the compare fails before the reset has acted.

A second whole run on the same database after the bench fix of commit 45ab1ca, ``signoff run signoff/eyre_bpu.toml --record -j 8`` in 24 minutes, with the stale rows removed from ``signoff/pending``:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 1119 s
   OPEN  slack        29 of 36 items passed
   OPEN  clocks       6 of 10 items passed
   OPEN  electrical   7 of 13 items passed
   SIGNOFF OPEN eyre_bpu (not signed off): 26 passed; open: slack, clocks, electrical

Not run in this pass: the route repair to completion, the kit-update ECO on this database.

``make maps`` on the final database (``routing_map.png``, the busiest layer's share of its tracks in 5 um tiles, red at 70.5%): the west strip peaks at 57.5% (95th percentile 52.1%, mean 34.0%), the rest of the block at 70.5% (55.0%, 24.6%), in the band between the macro rows. Run B's FTQ array had reached 74%, twice the rest.
The static drop (``ir_vdd.png``, red at 682.4 mV of 700 mV; ``ir_vss.png``, red at 16.3 mV) is worst at the FTQ meta macros in the middle, as in run B.

Own checks on the final database:

.. code-block:: text

   SCAN PASS 519 bits through 8 chains
   FOURSTATE PASS
   starting utilization         53.2%          53% +-2                pass
   aspect (width/height)        1.293          1.30 +-0.05            pass
   utilization                  56.9%          recorded               pass
   SLVT share                   7.6%           35% at most            pass
   placed cells                 62898          50,000 +-10%           FAIL
   banned by kit update         21524          reported               pass
   redirect latency (cycles)    5.0            5 at most              pass

Cells by class in the final database (``scripts/cell_classes.tcl``), against run B's final database:

.. code-block:: text

   class          run B    run C
   flop          13,773   13,201
   clock gate       164      148
   clock tree     3,541    3,355
   hold delay     2,190    1,462
   logic         35,976   44,161
   port buffer      303      303
   repair           391      268
   placed        56,338   62,898

A second attempt loaded the flow's layer settings and adjustments into the repair session before the incremental global route.
The router's track assignment again handled every net (326,075 vertical wires, as in the full route), so that attempt was stopped at the start of its first pass too; the layer settings are not the cause.

A four-way select tree with one-hot selects at each level (synthesis only, same RTL otherwise) gave 54,930 synthesized cells against 56,924 for the two-way tree and 48,283 for run B's one-hot read; it was not adopted in this pass.

Macro clock pins on buffers of their own (trial at the tree)
------------------------------------------------------------

A macro clock pin loads 25 fF (the fakeram views), about five times the registers of a leaf.
``flow/cts_post.tcl`` now gives each macro clock pin a BUFx8 of its own beside the nearest leaf buffer, driven from the same net, instead of hanging the pin on the leaf.
The clock tree step was rerun on run C's placement with that change (``build/runC_cts2``), and register clock pins were measured at TT on placement parasitics, the same way for both:

.. code-block:: text

                            run C tree             with macro buffers
   clock pins over 60 ps    37, worst 135.6 ps     20, worst 76.3 ps
                            (redirect[42])         (u_train.u_update_state, a gated branch of 184 registers)
   setup, hold after repair +2.71 ps, +5.04 ps     +0.53 ps, +5.01 ps
   hold buffers inserted    90                     100

This trial went no further than the tree; the routed figures of run C above do not include it.
