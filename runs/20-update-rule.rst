Run L: the update rule and the frozen level rebuilt
====================================================

Run L rebuilds the frozen level from an empty build folder on the RTL of commit ce32610, whose training makes a table update only when a table can change.

Cause
-----

The requirements give the throughput as one fetch target per cycle, less two cycles (read, write) per commit update, made only when an entry changes.
Training decided an update from the meta words alone: a mispredicted block or a weak counter always updated.
A learned block that the backend replayed at a position with no branch up to it therefore counted as mispredicted, and its update read and wrote every row unchanged while s1 lost two cycles.
The same happened while the tables were being swept, and for a direct jump or call whose target lies outside its 64 KB region, which s3 mispredicts on every execution although its way already holds the type and target bits.
The throughput goal deducted every update, so the workload figure could not show the loss.

Fix
---

Stage B now also asks whether a table that takes part in its cycle can change by the outcome (interface, section Table update).
The s3 meta word carries the block's first BTB hit (position, type, valid) in the eight bits that held each slot's predicted direction, which training now takes from the counter field.
The reference model follows the rule and counts the updates whose write changed a row or an allocation pointer, and the workload prints that count as ``updates_changed``.
The first version of the TAGE clause counted any conditional up to ``o``, and a review of the rule from the requirements and the specification showed that a far call behind a never-taken conditional still updated on every execution (review row R19). The clause now needs a taken conditional, or a conditional together with a used slot that has a provider or a taken base bias.

.. code-block:: text

   test replay_nochange, seed 14, release 1.0.1 RTL with the old decision
   replays committed before the first branch of their block: 175
   table updates: 175
   table updates that changed an entry: 0
   MISS 175 of 175 table updates changed no entry

   test learn,replay_nochange,tage_useful, seed 7, this RTL
   replays committed before the first branch of their block: 193
   table updates: 0
   commits of far branches after a never-taken conditional, mispredicted by s3: 150
   table updates on the far branches: 0
   BENCH PASS

   first TAGE clause (any conditional up to o), same line
   table updates on the far branches: 149
   table updates on the far branches that changed an entry: 0
   MISS 149 table updates for far branches after a never-taken conditional, 0 changing an entry

With fewer updates the bench no longer reached one TAGE entry's useful decrement, and the mutant check kept a survivor in T3's merge logic (29 of 30).
Test ``tage_useful`` drives that entry's useful bits up and down and then needs the replacement that only the decrement allows, and the check catches 30 of 30 again.
Tests ``reset_sweep`` and ``restart_queued`` had relied on updates decided while every table was being swept, and now decide their commits after the sweep.

The workload window is unchanged: 556 cycles, 550 targets and 3 updates, all 3 of which changed an entry, so the fetch rate is 1.00 under the goal's new formula.

The frozen level from an empty build folder
-------------------------------------------

A clone of commit ce32610 with its own empty build folder ran ``make place``, ``make route`` and ``make flow-finish``, then ``make views``, ``make picture`` and the sign-off run with ``--record`` at commit ec7550f (whose flow inputs are those of ce32610):

.. code-block:: text

   synthesis to placement repair   21:32 to 21:50   18 min
   clock tree                      21:50 to 21:54    4 min
   global route with repair        21:54 to 22:04   10 min
   route stage in all              22:04 to 23:59    1 h 55 min, 15 threads, 34.2 GB
   finish                          23:59 to 00:05    6 min

   4_1_cts     worst slack max 0.49   worst slack min 5.01    (run J: 0.53, 5.08)
   5_1_grt     worst slack max -11.55 worst slack min 4.96    (run J: 13.91, 5.07)

   pass                 0       1      2      3    4   5
   frozen route         24,457  4,044  3,498  103  1   0
   reroute              3,011   148    46     3    3   0

   ROUTE REPAIR before: extracted route    worst slack max -55.90   min -59.66   38 slew violations
   ROUTE REPAIR after: extracted route     worst slack max -76.31   min -29.40   44 slew violations
   ROUTE REPAIR after threshold swaps      worst slack max 7.32     min -29.40   25 slew violations
   [INFO FLW-0941] Final timing slow: setup WNS 7.32 ps, hold WNS 10.35 ps.
   [INFO FLW-0941] Final timing fast: setup WNS 315.80 ps, hold WNS 0.72 ps.

The synthesized netlist has 902 cells more than run J's (57,809 against 56,907); the classes were not counted.
At the global route the setup repair ended at -4.2 ps on the enable of a uBTB field gate, and the hold repair after it left -11.6 ps, against run J's +13.9 ps.
The repair on the extracted route and the threshold swaps closed setup.
The route's own hold figure after the reroute (-29.4 ps, both corners in one session) disagrees with the final report and sign-off, which give +0.7 ps at FF; the cause was not looked into.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL eyre_bpu (not signed off): 28 passed; failed: clocks, electrical; not applicable: frozen, antenna, levels, record
   fail slew/func/FF: 25 pins over; worst u_ftq.g_entry[31].u_entry.data_out[119]$_DFF_P_/SE 0.3334 ns (at most 0.32)
   fail slew/func/TT: 68.727 ps (at most 60), u_train.u_update_state.data_out[29]$_DFF_P_/CLK; 13 of 13202 pins over

Both misses are one net each, read on the final database:

* Every signal pin over 320 ps is a scan-enable pin on ``net18705``, 77 loads in the FTQ's entries and pending register behind ``wire18706``, a BUFx8 (SLVT) that the repair on the extracted route inserted at one corner of its loads (x 55.6 to 72.9 um, y 69.7 to 79.4 um, the buffer at 72.9, 69.7). The route's repair splits nets over the limit only before its reroute, and this net came out of the reroute over the limit, so nothing split it (``Split nets: 0 nets over the slew limit``).
* Every clock pin over 60 ps at TT is a sink of ``clkbuf_4_2_0_u_train.u_update_state.gated_clk``, a BUFx12f leaf of the update state's gated clock with 17 sinks spread over 48 um north to south (y 45.6 to 93.2 um), with the buffer at the north end.

Both want a scripted repair on the routed database, followed by a reroute of what it touched.

A first attempt
---------------

``make route-fix`` (``flow/route_fix.tcl``, not part of ``make signoff``) starts from the routed database of run L, extracts it and, in each round, moves the driver of every clock net with a pin over 58 ps at TT, whose driver is a buffer and which feeds no macro, to the centre of its sinks, splits every net over the signal slew limit, repairs, and reroutes what changed with the ECO's route procedure.
Its extraction repeated the sign-off's figures exactly (setup +7.3 ps at SS, hold +0.7 ps at FF, 25 slew violations).
It moved 7 clock drivers, among them the update state's leaf buffer from (92.4, 93.2) to (86.2, 55.2) um, split ``net18705`` into four groups, and rerouted in 42 minutes (45 nets taken at tile edges; 2,517, 991, 861, 18, 2, 2 and 0 markers):

.. code-block:: text

   ECO TIMING after fix round 1: extracted
   ECO TIMING slow  setup WNS    -41.2 TNS     -525.0  hold WNS     7.4 TNS      0.0
   ECO TIMING fast  setup WNS    323.4 TNS        0.0  hold WNS    -7.0 TNS    -77.8
   ECO TIMING slew violations 0, capacitance violations 0

The split cleared the signal slew, but the clock moves made the clock worse.
At TT the sinks of the moved leaf now see 26.5 ps, but the moved leaf buffer's own input sees 99 ps, the inputs of the pending register's leaf buffers up to 107 ps and several TAGE macro clock pins up to 109 ps, and the changed arrivals cost 41 ps of setup and 7 ps of hold.
Why the pending register's and the macros' pins rose was not analysed.
The second round was stopped before its reroute, so no database of this step is in use, and the pending rows stand.
A driver moved towards its sinks lengthens its own input net, so the next attempt leaves the drivers in place: the clock leaf wants a tree built with a smaller cluster diameter for that gate's sinks, or a second buffer beside the first that takes the far sinks, and the split of slow signal nets stays as it is.

.. list-table:: Frozen level, run J (release 1.0 RTL) against run L
   :header-rows: 1

   * - figure
     - run J
     - run L
   * - setup at SS
     - +8.4 ps
     - +7.3 ps
   * - hold at SS, TT and FF
     - +14.7, +11.3 and +4.9 ps
     - +12.5, +11.0 and +0.7 ps
   * - port-register skew at SS
     - 29.9 ps
     - 37.3 ps
   * - clock slew at TT
     - 36.4 ps
     - 68.7 ps (13 pins over 60)
   * - signal slew, worst
     - 315.3 ps at FF
     - 333.4 ps at FF (25 pins over 320)
   * - capacitance, worst
     - 18.3 fF
     - 20.0 fF of 23.0
   * - IR drop, VDD and VSS
     - 2.52% and 2.33%
     - 2.52% and 2.34%
   * - power at TT on the workload
     - 149.9 mW
     - 148.7 mW
   * - wire length
     - 533,911 um
     - 562,113 um
   * - DRC, LVS, routing
     - pass
     - pass

Not run on run L: the kit-update ECO and its sign-off, which start from the frozen level's final database.
