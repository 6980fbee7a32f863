Eyre-BPU kit update
===================

The ASAP7 kit update lands after first sign-off of Eyre-BPU.
It bans every cell of one-third drive (xp33) and every AOI or OAI cell with a three-input AND or OR term, and it raises the capacitance per unit length of M1 to M7 by 10%, both in the placement layer RC and in the extraction rules.
The frozen design keeps its RTL, constraints and flow scripts, so that ``make`` rebuilds its routed database unchanged.
The update is applied by an ECO script on a copy of that database, which has a sign-off configuration of its own (``signoff/eyre_bpu_eco.toml``) with the same locked limits.

The updated kit
---------------

``make kit-update`` derives every file of the update from the installed kit and writes it into ``build/eco/kit``.
Nothing of the kit is copied into the repository.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - file
     - contents
   * - ``banned_cells.txt``
     - each banned cell with its reason (``xp33``, ``and3``, ``or3``)
   * - ``replacements.tcl``
     - the allowed replacement of each banned cell, read by the ECO
   * - ``kit_cells.txt``
     - banned cells by family, and the replacements
   * - ``setRC.tcl``
     - the platform's layer RC with the capacitance of M1 to M7 times 1.1
   * - ``rcx_patterns.rules``
     - the platform's OpenRCX rules with the coupling and fringe capacitance of M1 to M7 times 1.1

The banned list is read from the Liberty files that the flow itself reads, LVT and SLVT at SS, TT and FF, as the flow prints them (``make print-WC_NLDM_LIB_FILES`` and so on).
The three corners must agree on every cell's pins and functions, or the script stops.
A cell is banned for its drive when its name ends in ``xp33``.
An AOI cell is banned when an AND term of its function has three inputs, and an OAI cell when an OR term has three.
The terms are taken from the truth table of the complement of the ``function`` attribute, as its minimal true sets (AND terms) or minimal false sets (OR terms).
The Liberty text cannot be used directly, because it gives every AOI and OAI function expanded into products of inverted inputs: AOI211 is written ``(!A1 * !B * !C) + (!A2 * !B * !C)``, which has three-literal products but only two-input AND terms.
Compound gates that are neither AOI nor OAI by name (A2O1A1O1Ixp25) are not banned.

Of the 404 cells in the flow's libraries, 66 are banned, 33 families in each flavour:

.. list-table::
   :header-rows: 1
   :widths: 16 14 12 58

   * - family
     - reason
     - in run B
     - replacement, same flavour
   * - INVxp33
     - xp33
     - 1,350
     - INVxp67
   * - NAND2xp33
     - xp33
     - 2,750
     - NAND2xp5
   * - NAND3xp33
     - xp33
     - 1,023
     - NAND3x1
   * - NOR2xp33
     - xp33
     - 1,609
     - NOR2xp67
   * - NOR3xp33
     - xp33
     - 749
     - NOR3x1
   * - AOI21xp33, AOI22xp33
     - xp33
     - 644, 90
     - AOI21xp5, AOI22xp5
   * - OAI21xp33, OAI22xp33
     - xp33
     - 844, 5,319
     - OAI21xp5, OAI22xp5
   * - O2A1O1Ixp33
     - xp33
     - 1,515
     - O2A1O1Ixp5
   * - A2O1A1Ixp33
     - xp33
     - 350
     - OAI221xp5 with B on two pins
   * - AOI222xp33, OAI222xp33
     - xp33
     - 1, 405
     - AND2x2 + AOI221xp5, OR2x2 + OAI221xp5
   * - AOI31xp33, AOI31xp67
     - and3
     - 125, 33
     - AND2x2 + AOI21xp5, AND2x2 + AOI21x1
   * - AOI32xp33, AOI33xp33
     - and3
     - 41, 12
     - AND2x2 + AOI22xp5, two AND2x2 + AOI22xp5
   * - AOI311xp33, AOI321xp33
     - and3
     - 202, 7
     - AND2x2 + AOI211xp5, AND2x2 + AOI221xp5
   * - AOI322xp5, AOI331xp33, AOI332xp33, AOI333xp33
     - and3
     - 0
     - two to four AND2x2 + AOI221xp5
   * - OAI31xp33, OAI31xp67
     - or3
     - 130, 64
     - OR2x2 + OAI21xp5, OR2x2 + OAI21x1
   * - OAI32xp33, OAI33xp33
     - or3
     - 67, 15
     - OR2x2 + OAI22xp5, two OR2x2 + OAI22xp5
   * - OAI311xp33, OAI321xp33
     - or3
     - 128, 8
     - OR2x2 + OAI211xp5, OR2x2 + OAI221xp5
   * - OAI322xp33, OAI331xp33, OAI332xp33, OAI333xp33
     - or3
     - 0
     - two to four OR2x2 + OAI221xp5

Run B's database holds 17,481 banned instances.
Where the family has a larger drive that is not banned, with the same pins and the same function in every row of its truth table, the smallest such drive replaces the cell.
Otherwise the cell is rebuilt from allowed cells whose terms have two inputs at most: each three-input term loses two inputs to an AND2 (OR2 for OAI), and two-input terms are folded into one input the same way until an allowed AOI or OAI has the shape.
Both the AOI and the OAI reading of the function are tried, and the one with fewer gates is kept, which turns A2O1A1I into a single OAI221.
The script evaluates every decomposition through its gates' own Liberty functions over all input rows and stops if one differs from the banned cell.

The RC files are rewritten line by line.
In ``setRC.tcl`` only the ``-capacitance`` of ``set_layer_rc`` on M1 to M7 changes.
In the extraction rules a table row is spacing, coupling, fringe and resistance, and the coupling and fringe of every table of Metal 1 to Metal 7 change, while ``RESOVER`` tables and all of M8 to M10 stay as they are.
The ``set_wire_rc`` averages of ``setRC.tcl`` are kept, because the ECO estimates wires from the global route, which uses the layer values.

``make check-kit-update`` compares both files with the kit's, line by line, and fails unless the raised values are exactly 1.1 times the kit's (within 1e-5, the rounding of the written figures), every layer from M1 to M7 has at least one of them, and every other word is unchanged.
``make check-kit-update-bad`` plants two faults from ``tests/cases/kit_rc_fault.sh``, rules with M8 raised too and a layer RC with M3 raised by 11%, and expects the check to refuse both.

The ECO stage
-------------

``make eco`` runs two scripts at 4 threads on a copy of the frozen database (``FROZEN_ODB``, by default the flow's ``6_final.odb``, and ``FROZEN_SDC``), in the ORFS variant ``eco`` under ``build/eco/flow``, and then the flow's own final steps.
``make eco-edit`` (``eco/eco_edit.tcl``) needs about 4 GB, and ``make eco-route`` (``eco/eco_route.tcl``) over 20 GB for the detailed router, so the second is started only when the machine has that much free.

#. The frozen route is extracted with the updated rules, for the timing before the ECO.
#. The banned cells are set dont_use, and the fill is removed.
#. Each banned instance is swapped to its larger drive, or replaced by its gates. The gate that drives the old output keeps the instance name, and helper cells and nets are named ``eco_kit_N`` and ``eco_kit_net_N``.
#. Changed and new cells are legalized with every other cell LOCKED, and set PLACED again after.
#. All signal wires are destroyed and the block is routed globally with the flow's layers and adjustments. The global router skips a net that still has wires and repair then stops on it (RSZ-0074), and two nets in three are touched anyway.
#. Slew, capacitance, setup and hold are repaired on global-route parasitics under the updated layer RC, inside an incremental global route, and legalized again. ``eco_1_edit.odb`` is written.
#. The route step routes the block globally again, so that later repair can estimate the nets it changes, and the detailed router routes it to zero violations. The fill is placed.
#. The route is extracted with the updated rules. If a miss is left, a further round repairs on these parasitics, legalizes, destroys the wires of the touched nets only and reroutes them incrementally (``ECO_ROUNDS``, 2 by default).
#. ``make eco-fix`` (``eco/eco_fix.tcl``) repairs the routed ECO on its own extraction in the same way, with the nets over the slew limit split by place first, and writes the flow variant ``eco_fix``.
#. ``6_1_fill.odb`` and its SDC are written, and ORFS writes the final database, DEF, netlist and SPEF (its final report extracts with the updated rules through ``RCX_RULES`` and reads the updated layer RC through ``LAYER_PARASITICS_FILE``) and merges the GDS (``make eco-views``).

Each step prints an ``ECO STEP`` line with its time and the peak memory, and each timing point an ``ECO TIMING`` line for each corner.

Before each detailed route on a block that keeps wires, ``eco/tile_edge_pins.py`` lists the nets whose kept wire the router would cut on one of their own pins at the edge of its tiles, and those nets lose their wires and are routed again.
The router stops on such a pin (DRT-1231) when none of the pin's access points lies in the tile, and the route after that stop does not repeat (runs I and J).
If a route stops on DRT-1231 all the same, the nets of the named pins lose their wires, the route runs once more and the step warns (FLW-942).
The reroutes still visit the whole block in their first two passes, because the router has no mode that works on a region ("The ECO's reroute: the stop on DRT-1231 and the whole-block passes" in runs/).

What the ECO keeps
------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - kept
     - checked by
   * - outline, pins, pin order, ports
     - ``[frozen]`` of ``signoff/eyre_bpu_eco.toml``
   * - the grid on V7, M8, V8 and M9, which carry no signal
     - ``[frozen]`` layers
   * - the grid's shapes and vias on M1 to M7, the 17 macros' places and orientations
     - ``make check-frozen-grid``, which refuses a planted change (``make check-frozen-grid-bad``)
   * - no banned instance, SLVT at most 35%, and the other own targets
     - ``make eco-targets``
   * - timing, DRC, LVS and the rest at the same limits, with the updated rules at every corner
     - ``signoff run signoff/eyre_bpu_eco.toml``

``make eco-signoff`` runs the last three, and ``make signoff`` runs ``make eco`` and ``make eco-signoff`` after the frozen level's sign-off.
