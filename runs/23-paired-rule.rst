Run O: the paired update rule, make signoff from a clean checkout
=================================================================

Run O is ``make signoff`` from a clean clone of commit 20e1cd2 with its own empty build folder, the first layout of the RTL whose update decision pairs TAGE's slots.
It was stopped in the ECO's second route after a sign-off run of its frozen level failed, and run P started again from an empty build folder on the mended commit.

Cause
-----

The update decision counted TAGE as able to change when ``M`` and ``K`` shared a bit up to ``o``, or when ``M`` had a bit up to ``o`` and some used slot could move.
It did not ask whether the slot paired with that conditional gives a write to a table that takes part.
While the BTB takes part this does not matter, but after a configuration packet that turns the BTB off, a block predicted with the BTB made an update in which no table wrote anything.
Example: the BTB holds a conditional way with bias 2 at position 3 and no TAGE entry matches, the BTB is turned off, and the commit is ``o = 3``, ``t = 1``, ``M = K`` = bit 3. The slot was used with provider 0 and predicted taken, so TAGE has neither a provider to train nor a misprediction to allocate, and R and W cost two s1 cycles for nothing.
A review of the changed rule from the requirements and the interface specification alone (rows R21 to R26 of the review table) found a second case of the same kind: a block predicted while the BTB was swept has no s3 word, and its not-taken commit counted the BTB as able to change although the BTB holds no way of it.

Fix
---

Stage B pairs TAGE's slots with the resolved conditionals in its first cycle, from ``A[5:1]`` of the s1 word and ``M``, ``K`` and ``o`` of the packet, as the TAGE update pairs them.
A slot gives a write to table ``P`` when it was used with ``P`` not 0, and to table ``P + 1`` when it was mispredicted and ``P < 4``. TAGE can change only when such a table takes part.
The pairing and the directions are kept in the update state for W, which no longer pairs the slots itself.
Without an s3 word the BTB counts as able to change only for a taken commit, which always allocates.
The interface specification (section Table update) gives both rules and lists the cases that can still make an update that changes nothing, or skip one that would change a row.
The reference model follows both rules.

.. code-block:: text

   test tage_part, seed 7 line, RTL of commit 46a4bda (before the change)
   MISS tage_part case A: 2 cycles without a target after the commit with ifu_ready high, not 0, so s1 was held for an update that no table taking part can take
   MISS tage_part case B: 2 cycles without a target after the commit with ifu_ready high, not 0, so s1 was held for an update that no table taking part can take
   BENCH FAIL 43 port mismatches, first in cycle 299

   the same line, RTL of commit 20e1cd2 and the reference model with both rules
   BENCH PASS

Test ``tage_part`` also predicts a block with the BTB off and decides its not-taken commit with the BTB on (case C), and test ``btb_sweep_part`` predicts one during a BTB sweep and decides it after the sweep (case D). Neither may update, and a taken control of each must.
With the former rule for a missing s3 word in the RTL and the model:

.. code-block:: text

   MISS tage_part case C: the model made 1 updates for the commit, not 0
   MISS tage_part case C: 2 cycles without a target after the commit with ifu_ready high, not 0, so s1 was held for an update that no table taking part can take
   MISS btb_sweep_part case D: the model made 1 updates for the commit, not 0
   MISS btb_sweep_part case D: credit 6 cycles after the commit, not 4, so an update was made that no table taking part can take

With the model counting the BTB without an s3 word as before, six of the twelve bench lines mismatched on the RTL of commit 20e1cd2, each on a credit that the RTL returned early because it made no update, so the reset and random lines exercise the second rule as well.
The workload window is unchanged: 556 cycles, 550 targets and 3 updates, all 3 of which changed an entry.
None of the 50 mutants that the sign-off draws lands on the rule for a missing s3 word, so the mutant score says nothing about it. Cases C and D are its evidence.

The flow
--------

Stage times on this machine, with nothing else running until the ECO's route:

.. code-block:: text

   synthesis                       2 min 37 s
   floorplan                       1 min 47 s
   placement with repair          14 min 50 s
   clock tree                      3 min 52 s
   global route with repair        9 min 25 s
   route stage in all              1 h 37 min, 15 threads
   finish                          6 min 20 s
   make route-fix                  1 min 30 s; no clock leaf over 58 ps and no net over the slew limit, so nothing was rerouted
   ECO edit                        4 min
   ECO detailed route              65 min, 32.2 GB

   4_1_cts     worst slack max 1.83    worst slack min 5.01
   5_1_grt     worst slack max 20.54   worst slack min 5.08
   5_2_route   0 violations, wire length 533,833 um

   ECO TIMING routed: extracted
   ECO TIMING slow  setup WNS     22.6 TNS        0.0  hold WNS    10.2 TNS      0.0
   ECO TIMING typical setup WNS    209.2 TNS        0.0  hold WNS    11.6 TNS      0.0
   ECO TIMING fast  setup WNS    305.7 TNS        0.0  hold WNS     0.3 TNS      0.0
   ECO TIMING slew violations 0, capacitance violations 0

The route's own repair already kept every net below the slew limit and every clock leaf below 58 ps, so ``make route-fix`` found nothing to do and its final database is the route's with a new extraction.

Sign-off of the frozen level
----------------------------

While the ECO routed, ``make views`` and ``signoff run signoff/eyre_bpu.toml --record -j 4 --out build/so_frozen`` ran on the frozen level's final database (SHA-256 a2d742b7...), at commit 89ba110, whose flow inputs are those of 20e1cd2:

.. code-block:: text

   SIGNOFF FAIL eyre_bpu (not signed off): 27 passed; failed: electrical, rebuilt, faults; not applicable: frozen, antenna, levels, record
   fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[6], scan_in[7]
   error credit_count_without_reset: the command fails without the fault: rtl/bpu_train.sv:237: error: A reference to a net or variable (`j') is not allowed in a constant expression.
   rebuilt: 0 of 6 items passed (the committed views were run M's)

Three faults, each with its fix:

* ``buffer_ports`` runs before the scan chains are stitched, when the scan inputs drive nothing, so they get no buffer, and the stitch connects each chain's first SI pin to its port. The check passed in the earlier runs, so a cell stood between every scan input and its first flop there. In run O hold cells stand in front of six chains, but the first flops of chains 6 and 7 needed none, so those ports met an SI pin directly. ``make route-fix`` now gives every input port that meets logic without a buffer a BUFx4 at its pin and reroutes it (commit 84757c2).
* Icarus Verilog rejects a loop variable in an index inside an index, ``provider_part[meta3[8*j+1 +: 3]]``, so ``make check-fourstate`` and the planted-fault check could not elaborate the RTL. The slot terms are now built in a generate loop with the same logic (commit 261fd70). Verilator, Yosys and the equivalence check had accepted it. The four-state simulation passes again.
* The rebuilt check compares the committed views with the ones just built, and these were run M's. It passes only once the views of the final database are committed.

Every other check passed. Its record rows were not committed, since the layout is rebuilt.

.. list-table:: Frozen level, run M (release RTL with the earlier decision, repaired) against run O
   :header-rows: 1

   * - figure
     - run M
     - run O
   * - setup at SS
     - +17.6 ps
     - +22.6 ps (meta word to a uBTB field gate)
   * - hold at SS, TT and FF
     - +12.3, +11.3 and +5.2 ps
     - +0.1, +3.2 and +0.3 ps (east redirect inputs to their port registers)
   * - port-register skew at SS
     - 39.6 ps
     - 31.2 ps
   * - clock slew at TT
     - 51.0 ps
     - 52.3 ps
   * - signal slew, worst
     - 318.7 ps at FF
     - 313.4 ps at FF
   * - capacitance, worst
     - 20.0 fF
     - 19.4 fF of 23.0
   * - IR drop, VDD and VSS
     - 2.52% and 2.34%
     - 2.53% and 2.34%
   * - power at TT on the workload
     - 148.7 mW
     - 149.9 mW
   * - placed cells
     - 64,288
     - 63,748
   * - wire length
     - 562,206 um
     - 533,834 um
   * - DRC, LVS, routing
     - pass
     - pass

Run P
-----

Run P is ``make signoff`` from a clean clone of commit 261fd70 with its own empty build folder, started at 15:27.
A stop ended it in its detailed route, and the same command in a clean clone of commit 6b3536e, which changes only documents after 261fd70, resumed it there, since the stamps kept the clock tree and the global route.

.. code-block:: text

   4_1_cts     worst slack max 0.14    worst slack min 5.01
   5_1_grt     worst slack max -17.84  worst slack min 5.02   (2 endpoints, worst u_train.b_next_differs)
   detailed route   1 h 10 min at 15 threads, 0 violations, wire length 536,335 um, peak 31.9 GB

   ROUTE REPAIR before: extracted route
   worst slack max -17.31
   worst slack min -2.53
   max slew violations 101, max capacitance violations 0
   [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT
   [INFO RSZ-0032] Inserted 50 hold buffers.
   ROUTE REPAIR after: extracted route
   worst slack max 5.24
   worst slack min -0.19

The global route missed setup by 17.8 ps on two endpoints of training's compare in stage A, where run O met +20.5 ps. The RTL of the two runs differs only in how the slot terms are written, which gives synthesis another netlist.
The repair on the extracted route closed it with two threshold swaps, and the route stage took 1 h 52 min in all.
It left hold at -0.19 ps at FF, which ``make route-fix`` is there to mend.
The route repair gave ``scan_in[1]`` its buffer and repaired hold to its 5 ps margin, but after the reroute the same endpoint came out of the extraction as before:

.. code-block:: text

   ECO TIMING fix round 1, before the reroute: new nets estimated from the global route
   ECO TIMING fast  setup WNS    303.1 TNS        0.0  hold WNS     5.1 TNS      0.0
   ECO TIMING after fix round 1: extracted
   ECO TIMING slow  setup WNS      4.1 TNS        0.0  hold WNS    14.6 TNS      0.0
   ECO TIMING fast  setup WNS    303.0 TNS        0.0  hold WNS    -0.2 TNS     -0.2
   resolve[31]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  232.19  232.00   -0.19 (VIOLATED)

The path runs from the port register ``redirect[0]`` to the SI pin of ``resolve[31]``, the next flop of its scan chain, whose clock leaf is 48.5 ps later.
The flop's QN also drives an OAI21 of the redirect logic.
We replayed the round on the database after round 1 in a session of its own. On the extraction the QN net carries 7.6 fF and the endpoint is at -0.19 ps, but once the hold repair has changed the net, it is timed from its estimate at 10.8 fF, QN is 5.6 ps slower, and the endpoint stands at +7.15 ps, so the repair leaves it.
After the reroute the net has its extracted load again and the slack is back at -0.19 ps.
Round 2 started the same repair, and run P was stopped in its reroute.

The route repair now gives every endpoint below the hold margin on the extraction, with 50 ps of setup to spare, an HB1xp67 delay cell in front of its pin before any other repair (commit 1ece437).
In the replay this put ``resolve[31]`` at +22.8 ps before the reroute, with setup at SS unchanged at +4.1 ps.
The same weakness stands in the route stage's own check for hold left by its repair, which reads the repair's estimate too. It found no endpoint in run P, and a change there would rerun the detailed route, so it is listed in the README.

Run Q
-----

Run Q is ``make signoff`` in a clean clone of commit 1ece437, started at 20:07 on run P's build folder.
The stamps kept every flow stage through the finish, and the route repair ran again with the delay cells.

.. code-block:: text

   ROUTE FIX input ports without a buffer: {scan_in[1]}
   ROUTE FIX delay cells on hold endpoints of the extraction: 3 of 3
   ECO STEP detailed_route_1       3267 s  total   3488 s  peak 34.5 GB
   ECO TIMING after fix round 1: extracted
   ECO TIMING slow  setup WNS      4.0 TNS        0.0  hold WNS    14.7 TNS      0.0
   ECO TIMING typical setup WNS    219.5 TNS        0.0  hold WNS    11.7 TNS      0.0
   ECO TIMING fast  setup WNS    303.0 TNS        0.0  hold WNS     5.2 TNS      0.0
   ECO TIMING slew violations 0, capacitance violations 0

One round met every margin on the extraction, so no second round ran.

While the ECO routed, ``make views`` and ``signoff run signoff/eyre_bpu.toml --record -j 4 --out build/so_frozen_q`` ran on the frozen level's final database (SHA-256 5503b829...) in a checkout of commit a54c944 with run Q's views copied into ``views/eyre_bpu``:

.. code-block:: text

   slack setup/func/SS : 0.00401 ns (at least 0), u_train.b_busy$_SDFF_PN0_/QN to u_train.b_next_differs$_DFFE_PP_/D
   slack hold/func/FF : 0.002448 ns (at least 0), be_redirect[1] to redirect[1]$_DFF_P_/D
   electrical slew/func/FF : 0 pins over; worst u_config.sweep_row[0]$_SDFFE_PP0P_/SE 0.3019 ns (at most 0.32)
   clocks port_skew/func/SS/core_clk : 0.03529 ns (at most 0.05555)
   clocks slew/func/TT : 42.111 ps (at most 60)
   SIGNOFF PASS eyre_bpu: 30 passed; not applicable: frozen, antenna, levels, record

``make check-targets`` (0 missed, SLVT 7.8%, 63,879 placed cells), ``make check-scan`` (``SCAN PASS 518 bits through 8 chains``) and ``make check-fourstate`` passed on the same database.
The views, the layout picture and the record rows of this run are committed. The record check was not applied, since this run wrote the rows.

.. list-table:: Frozen level, run M against run Q
   :header-rows: 1

   * - figure
     - run M
     - run Q
   * - setup at SS
     - +17.6 ps
     - +4.0 ps (training's compare in stage A)
   * - hold at SS, TT and FF
     - +12.3, +11.3 and +5.2 ps
     - +7.6, +6.3 and +2.4 ps (east redirect input to its port register)
   * - port-register skew at SS
     - 39.6 ps
     - 35.3 ps
   * - clock slew at TT
     - 51.0 ps
     - 42.1 ps
   * - signal slew, worst
     - 318.7 ps at FF
     - 301.9 ps at FF
   * - IR drop, VDD and VSS
     - 2.52% and 2.34%
     - 2.52% and 2.34%
   * - power at TT on the workload
     - 148.7 mW
     - 148.6 mW
   * - placed cells
     - 64,288
     - 63,879
   * - wire length
     - 562,206 um
     - 536,490 um

Setup at SS (+4.0 ps) lies within the route repair's 5 ps setup margin, which the repair did not reach after its reroute. Hold at FF at sign-off (+2.4 ps, on the east redirect input ``be_redirect[1]``) is 2.8 ps below the route repair's own figure on its extraction (+5.2 ps), and the difference was not analysed.
The ECO's edit ran in run Q, and the stop ended its route.

Run R: the ECO of run Q
-----------------------

Run R is ``make signoff`` in a clean clone of commit b5b480f on run Q's build folder, started at 22:25.
The stamps kept every stage of the frozen level and the ECO's edit, which had run in run Q on the frozen database of SHA-256 5503b829...:

.. code-block:: text

   ECO TIMING before the ECO: frozen route, updated rules
   ECO TIMING slow  setup WNS    -30.4 TNS     -160.3  hold WNS    21.4 TNS      0.0
   ECO TIMING after the swaps: global route, updated layer RC
   ECO TIMING slow  setup WNS    -96.2 TNS    -2607.3  hold WNS    10.0 TNS      0.0
   ECO TIMING fast  setup WNS    292.4 TNS        0.0  hold WNS    -21.9 TNS   -995.2
   ECO TIMING after repair: global route, updated layer RC
   ECO TIMING slow  setup WNS     -9.6 TNS      -10.5  hold WNS    22.6 TNS      0.0
   ECO TIMING fast  setup WNS    292.4 TNS        0.0  hold WNS     4.6 TNS      0.0

The route step took 2 h 26 min at 15 threads (34.7 GB at most), with nothing else on the machine until its end.
Its repair at the global route met setup (+25.2 ps at SS), and the first detailed route took 85 minutes:

.. code-block:: text

   pass           0       1      2      3    4   5   6
   first route    16,323  3,609  2,869  84   14  14  0
   second route   2,159   107    58     10   10  0

   ECO TIMING after the first route: extracted, updated rules
   ECO TIMING slow  setup WNS      6.1 TNS        0.0  hold WNS    21.1 TNS      0.0
   ECO TIMING fast  setup WNS    305.6 TNS        0.0  hold WNS     3.4 TNS      0.0
   ECO TIMING slew violations 12, capacitance violations 0
   [INFO FLW-0935] Split nets: 1 nets over the slew limit, 4 buffers.
   ECO route 2: wires of 52 nets destroyed at tile edges on their own pins
   ECO TIMING after route 2: extracted, updated rules
   ECO TIMING slow  setup WNS      6.0 TNS        0.0  hold WNS    21.1 TNS      0.0
   ECO TIMING fast  setup WNS    305.3 TNS        0.0  hold WNS     5.0 TNS      0.0
   ECO TIMING slew violations 0, capacitance violations 0

The second route (52 minutes) mended the split net and the hold repair, and the route met every margin, so the repair step (``make eco-fix``, 100 s) changed nothing:

.. code-block:: text

   ECO FIX against the routed ECO: 0 cells added, 0 removed, 0 with another master, 0 moved
   ECO FIX against the frozen database: 3711 cells added, 2 removed, 21879 with another master, 8664 moved
   ECO FIX banned instances left 0, cells 67588, SLVT 7.8%
   [INFO FLW-0941] Final timing slow: setup WNS 6.02 ps, hold WNS 21.14 ps.
   [INFO FLW-0941] Final timing fast: setup WNS 305.34 ps, hold WNS 5.02 ps.

In the same run the frozen level's sign-off run compared its figures with run Q's record rows for the first time, and ``make check-frozen-grid``, ``make eco-targets`` and the scan shift of the ECO's netlist passed:

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS eyre_bpu: 31 passed; not applicable: frozen, antenna, levels
   FROZEN GRID PASS: 84637 supply shapes and 17 macros unchanged
   placed cells                 67588          65700 +-10%            pass
   banned by kit update         0              0 at most              pass
   SCAN PASS 518 bits through 8 chains

Its ECO sign-off run was stopped at its start, since the checkout held run N's ECO views and record rows.
In a checkout of b5b480f with run R's ECO views copied into ``views/eyre_bpu_eco``, ``signoff run signoff/eyre_bpu_eco.toml --record -j 6 --out build/so_eco_r`` gave:

.. code-block:: text

   slack setup/func/SS : 0.006025 ns (at least 0), u_ras.stack_pointer[2]$_SDFF_PN0_/QN to u_history.u_history.data_out[110]$_SDFFE_PN0P_/D
   slack hold/func/FF : 0.005021 ns (at least 0), u_pipeline.u_s4.data_out[150]$_DFF_P_/QN to u_pipeline.u_s4.data_out[153]$_DFF_P_/SI
   electrical slew/func/FF : 0 pins over; worst _77300_/C 0.3061 ns (at most 0.32)
   clocks port_skew/func/SS/core_clk : 0.0349 ns (at most 0.05555)
   clocks slew/func/TT : 44.557 ps (at most 60)
   ir drop/VDD : 2.5237 % (at most 3), 17.7 mV at u_ftq.u_meta3.u_macro (115.204, 85.2)
   SIGNOFF PASS eyre_bpu_eco: 31 passed; not applicable: antenna, levels, record

Its views, record rows and layout picture were committed (f00c286).

.. list-table:: ECO level, run N (on run M) against run R (on run Q)
   :header-rows: 1

   * - figure
     - run N
     - run R
   * - setup at SS
     - +13.6 ps
     - +6.0 ps (return stack pointer to the history register)
   * - hold at SS, TT and FF
     - +13.3, +11.3 and +5.6 ps
     - +18.6, +13.0 and +5.0 ps
   * - port-register skew at SS
     - 45.3 ps
     - 34.9 ps
   * - clock slew at TT
     - 55.2 ps
     - 44.6 ps
   * - signal slew, worst
     - 310.6 ps at FF
     - 306.1 ps at FF
   * - IR drop, VDD and VSS
     - 2.53% and 2.34%
     - 2.52% and 2.34%
   * - power at TT on the workload
     - 151.2 mW
     - 150.9 mW
   * - placed cells
     - 67,968
     - 67,588
   * - wire length
     - 568,403 um
     - 543,256 um

Setup at SS (+6.0 ps) and hold at FF (+5.0 ps) both lie close to the repair's 5 ps margins, and neither was taken further.

Run S: make signoff at both levels
----------------------------------

Run S is ``make signoff`` in a clean clone of commit f00c286, which holds run R's ECO views and record rows, on the build folder of runs P to R.
It ran from 01:27 to 02:11.
The content stamps found every flow stage, the route repair and the ECO's edit, route, repair and views up to date, so only the GDS merge of the flow's finish ran again, and the sign-off runs and own checks ran on the databases of runs Q and R:

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS eyre_bpu: 31 passed; not applicable: frozen, antenna, levels
   PASS  frozen       8 of 8 items passed, 197 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS eyre_bpu_eco: 32 passed; not applicable: antenna, levels
   check_fourstate: exit 0
   check_frozen_grid: exit 0
   check_scan: exit 0
   check_scan_eco: exit 0
   check_targets: exit 0
   check_targets_eco: exit 0
   eco_route: exit 0
   eco_views: exit 0
   signoff_eyre_bpu: exit 0
   signoff_eyre_bpu_eco: exit 0
   views: exit 0

The figures agree with the record rows of runs Q and R (setup +4.0 and +6.0 ps at SS, hold +2.4 and +5.0 ps at FF).
No stage was built again in this run. Run P is the one that started from an empty build folder, and its database reached the sign-off only through runs Q and R.
