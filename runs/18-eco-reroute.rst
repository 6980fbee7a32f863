The ECO's reroute: the stop on DRT-1231 and the whole-block passes
===================================================================

In runs I and J the reroute of ``make eco-fix`` first stopped on one pin, and the route after the fallback did not repeat marker for marker.
This record gives the cause of the stop, the fix in the ECO's scripts, the two runs that show the reroute repeating, and why the reroutes still visit the whole block.

The stop
--------

Run J's first route of the repair round stopped in its first pass:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
   [ERROR DRT-1231] Pin u_ras.g_entry\[13\].u_entry.data_out\[35\]$_DFF_P_/D does not have access point
       Completing 10% with 0 violations.
       Completing 20% with 0 violations.
   ECO route fix_1 stopped on 1 pins without access point: wires of 1 nets destroyed, routed again

The stop was repeated on the database of run J just before that route (written by a copy of ``eco/eco_fix.tcl`` cut off before its route), with the same message in the same pass.
Nothing beside the flop had changed.
It sits at (59.562, 81.810) um, MX, where the frozen flow placed it, and the cells within 2 um of it have the same masters and places as in the routed ECO.
The seven cells that the repair added lie 20 um away or more.
The wires near the pin are also those of the ECO's route step, unchanged by the repair.

The flop's D pin is an M2 bar from x = 59.846 to 59.998 um.
Its net ``_14049_`` comes down from M3 at x = 59.769 um and runs east on M2 to x = 59.877 um, where it meets the pin.
The router's gcells are 0.57 um wide, and its first passes work in tiles of seven gcells, so a tile edge lies at x = 15 x 3.99 = 59.850 um, 4 nm inside the pin's west end.
The database holds the M2 wire as two segments split at that edge.
We read the router's source (OpenROAD, ``src/drt/src/dr/FlexDR_init.cpp`` and ``FlexDR.cpp``) to see what follows.
On a routed block the first three passes may not rip up a net that has wires, and each tile takes such a net wherever its wire is cut at the tile's edge.
A cut that falls on a pin of the net adds that pin to the tile.
The tile then needs one of the pin's access points inside it (``FlexDRWorker::initNet_term_helper``), and the D pin has none west of the edge, so the router stops.
The error is raised in one worker, the other workers of the batch run to its end, and only the batches before it are kept.
What the fallback's second route starts from therefore depends on where the first one stopped, which is why runs I and J differed after it.

The ECO's route step leaves such a wire without complaint, because its first route starts with no wires and only tiles with violations are visited after its first passes.
Any later route on the same database meets it.

The fix
-------

Before every route, ``eco/eco_util.tcl`` now writes the database and runs ``eco/tile_edge_pins.py`` on it.
The script cuts every kept wire at the edges of the tiles of the first three passes (seven gcells, shifted by 0, -2 and -5 gcells) and lists each net whose wire is cut on one of its own pins, on the pin's layer.
Those nets lose their wires and are routed again with the nets that the repair touched.
The test does not look at the access points, so it also takes nets whose pin has access points on both sides of the edge.
On run J's database before the reroute it lists 44 nets, ``_14049_`` among them.
It takes a wire that ends exactly on an edge as well as one that crosses it.
The fallback stays as a guard and now prints a warning (FLW-942) that the route after it depends on how far the router had got.

Two runs of the repair step
---------------------------

Run K's ``make signoff`` ran the repair step on its own routed ECO, and a second run of the same step (``make eco-fix-run`` into a scratch ECO folder, the same scripts, 15 threads) started from a copy of the same database (SHA-256 06d66691...).
Both took the same 38 nets at tile edges, and neither route stopped:

.. code-block:: text

   ECO route fix_1: wires of 38 nets destroyed at tile edges on their own pins

   pass                 0      1    2    3   4  5
   first run, markers   1,592  906  884  15  1  0
   second run, markers  1,592  906  884  15  1  0
   first run, minutes   13.6   13.2  7.9  6.6  1.1  0.5
   second run, minutes  12.4   10.7  6.1  5.4  0.9  0.4

   ECO TIMING slow  setup WNS     12.9 TNS        0.0  hold WNS    17.3 TNS      0.0
   ECO TIMING fast  setup WNS    315.9 TNS        0.0  hold WNS     4.6 TNS      0.0
   ECO FIX nets rerouted 49
   ECO FIX banned instances left 0, cells 66059, SLVT 9.1%

The two databases that the step wrote are equal byte for byte (``6_1_fill.odb``, SHA-256 83b32401...).
Their SDC files hold the same lines, but the macro derates come in another order, as ``write_sdc`` lists them.
A first attempt at the second run was killed by the kernel at 60% of pass 0, when a sign-off run beside it had left too little memory; its counts up to there were the same (364 markers at 30%, 548 at 60%).
Both runs shared the machine with other work (a CI rehearsal at low priority beside the first, a sign-off run beside the second), so their minutes are not a clean comparison.

The first run's step took 49 min against run J's 54 min, and its route 46 min against 51 min (run J's included the 4 min to the stop).

Whole-block passes
------------------

Run J's reroute of 12 nets spent 22 of its 44 minutes of detailed routing in its first two passes:

.. code-block:: text

   pass      0    1    2    3   4  5  6
   markers   977  862  857  26  6  6  0
   minutes   11   11   7    6   3  2  4

The router's source gives the reason, and no setting of ``detailed_route`` changes it:

* On a block whose nets have wires, passes 0 to 2 run in incremental mode (``FlexDR::main``), in which only nets without wires are queued and nets with wires cannot be ripped up.
* Passes 0 and 1 create a worker for every tile of the block (``optimizationFlow``), and every worker of these two passes runs even without markers (``FlexDRWorker::initMarkers``). Each loads every net in its tile, routes the few nets without wires and checks the whole tile for violations. From pass 2 on only tiles with markers run.
* Pin access and track assignment are recomputed for the whole block on every call.
* The options of the installed ``detailed_route`` select neither nets nor a region. ``-droute_end_iter`` only ends the loop early, and ``-single_step_dr`` with ``drt::step_dr`` runs the same full passes. ``detailed_route -no_pin_access`` crashed on run J's database (signal 11 in the router's threads).

The 977 markers of pass 0 are the whole block's, since pass 0 checks every tile.
Passes 0 to 2 cannot move a kept wire, so most of them must involve wires, cells or pins that only pass 3 may touch.
We did not find out which (a report of pass 0 needs ``set_debug_level DRT report 1``).
A pass 0 with no markers would end the route after one pass, which is the one lever left to the scripts.
The reroutes of ``flow/route_repair.tcl`` and ``make eco-fix`` therefore still visit the whole block: passes 0 and 1 took 27 of the 43 minutes of run K's first repair route, against 22 of 44 in run J.
``flow/route_repair.tcl`` is unchanged, since the frozen level's database must stay the released one, and its reroute has not stopped on DRT-1231 in any recorded run.
