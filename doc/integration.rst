Eyre-BPU integration notes
==========================

Eyre-BPU is a flat hard block, ``eyre_bpu``, of about 220 x 170 um on ASAP7 with 17 SRAM macros inside.
It is placed between instruction fetch, which abuts its west edge, and the backend, which lies far to the east.
Fetch targets leave on the west edge, and redirects, commits and configuration arrive on the east edge.
The exact outline is the one in the LEF abstract.
The behaviour at the ports is specified in the Eyre-BPU interface document, and the backend must follow its section Protocol rules for the backend.

Pins
----

Each ``ifu_*`` and ``be_*`` port is driven by or captured in a register placed next to its pins.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 10 12 38

   * - port
     - dir
     - width
     - edge
     - layer
     - external delay in ``func``
   * - ``ifu_valid``
     - out
     - 1
     - west
     - M4, M6
     - 445 ps
   * - ``ifu_ready``
     - in
     - 1
     - west
     - M4, M6
     - 445 ps
   * - ``ifu_target``
     - out
     - 128
     - west
     - M4, M6
     - 445 ps
   * - ``ifu_squash_valid``
     - out
     - 1
     - west
     - M4, M6
     - 445 ps
   * - ``ifu_squash_idx``
     - out
     - 7
     - west
     - M4, M6
     - 445 ps
   * - ``be_redirect_valid``
     - in
     - 1
     - east
     - M4, M6
     - 555 ps
   * - ``be_redirect``
     - in
     - 64
     - east
     - M4, M6
     - 555 ps
   * - ``be_resolve_valid``
     - in
     - 1
     - east
     - M4, M6
     - 555 ps
   * - ``be_resolve``
     - in
     - 96
     - east
     - M4, M6
     - 555 ps
   * - ``be_credit``
     - out
     - 1
     - east
     - M4, M6
     - 500 ps
   * - ``clk``
     - in
     - 1
     - south
     - M5
     - clock
   * - ``rst_n``
     - in
     - 1
     - south
     - M5
     - 555 ps
   * - ``scan_en``
     - in
     - 1
     - south
     - M5
     - 555 ps
   * - ``scan_in``
     - in
     - 8
     - south
     - M5
     - 555 ps
   * - ``scan_out``
     - out
     - 8
     - south
     - M5
     - 500 ps
   * - ``VDD``, ``VSS``
     - supply
     -
     - over the block
     - M8, M9
     -

The west edge carries 138 signal pins in its middle, the east edge 163 in its middle, and the south edge 19 in a gap of the south macro row.
The block routes its signals on M2 to M7 and its supply straps on M8 and M9, so core signals should route around it.

Clock
-----

The block has one clock pin, ``clk``, timed as ``core_clk``.
It contains its own clock tree, which also reaches the clock pins of the 17 macros, and its ICG clock gates.
There is no generated or divided clock.

Port budgets count from the mean clock arrival at the block's registers, not from the ``clk`` pin.
The chip's tree must therefore balance the neighbours' registers against the block's mean register arrival, which is the ``clk`` pin arrival plus the block's insertion delay.
The insertion delay is carried in the Liberty timing model; sign-off of run E read a mean clock latency of 340 ps at the registers.
The block keeps the registers on port paths within 55 ps (5% of the period) of its mean arrival at all corners, and the chip's skew to the neighbours comes on top of that.

Reset
-----

``rst_n`` is the core's reset, active low, synchronous to ``clk`` and already synchronized by the core's reset controller.
The block contains no synchronizer, and ``rst_n`` is timed as an ordinary input with 555 ps of external delay.
Inside, it reaches three flops: a reset register near the south pins, from which the logic takes its reset, and the valid registers of the two east inputs.

The block and the backend are one clock domain, and ``rst_n`` must reach both at the same edge.
The credit count and the FTQ indices start from zero on both sides, so a reset of the block alone is not allowed.
It would return eight credits to a backend that still holds its own, and old commits would name entries that no longer exist.

Because the reset is registered, the logic takes it one cycle late.
The valid outputs (``ifu_valid``, ``ifu_squash_valid`` and ``be_credit``) are gated with the registered reset, so they drop at the same edge as with a direct reset and stay low through cycle 1.
A single cycle of ``rst_n`` low is a full reset.
The block returns its eight credits in cycles 2 to 9, and it fetches nothing until the backend's first restart redirect.
That redirect may be sent in cycle 0, and carries index 0.
Every later restart carries the index after the last entry that the backend has committed, so that the backend needs no drain of its commits before an exception or interrupt.
The SRAM tables are swept in cycles 1 to 256, and prediction meanwhile runs on the first-level BTB alone.

Scan
----

The block has full scan on eight balanced chains, seven of 1,650 flops and one of 1,651 (13,201 in all).

* ``scan_en`` high selects shift. The ICG test enables are tied to it, so every gated flop shifts.
* Shift at up to 100 MHz (``clk`` at 10 ns) for the length of the longest chain, then lower ``scan_en`` for the capture cycle. A full load takes about 16.5 us at 100 MHz.
* The macros are not on the chains. Their inputs toggle during shift and their contents are lost, so functional operation after a test starts with a reset, which sweeps them.

Power
-----

The block's supply pins are its M8 and M9 straps of ``VDD`` and ``VSS``.
The chip grid must join every strap at the block edge.
Inside, the straps feed M5 and M6 straps over the core and over the macros' M4 supply pins, and the M1 and M2 followpin rails.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - load
     - power
   * - 11 x fakeram_256x64 at 5 mW
     - 55 mW
   * - 2 x fakeram_256x128 at 8 mW
     - 16 mW
   * - 4 x fakeregfile_64x64 at 2 mW
     - 8 mW
   * - standard cells, estimate
     - 40 to 60 mW
   * - total
     - 119 to 139 mW

The macro figures are the specification's and are what the block's IR analysis uses.
On run E the sign-off power analysis at TT on the workload test read 149.9 mW, of which 132.1 mW is the macros' stated power (their Liberty views and the figures above, so an estimate); runs C, D and G read the same within 0.1 mW.
Activity comes from a simulation without cell delays, so glitch power is left out.
The static drop of runs E and G is 2.52% on VDD and 2.33% on VSS, worst at the FTQ meta macros, an estimate for the same reason.
Run L, with the current update decision, read 148.7 mW and 2.52% and 2.34%.

The block is signed off with a static drop of at most 3% of the supply per rail, measured from its M8 and M9 pins.
Static drops add between levels, so the chip's drop down to these pins comes on top of the block's.
The core's IR limit must therefore be divided between the core grid and the block, and the core grid gets what the block's measured drop (recorded in runs/) leaves.

Hand-off views
--------------

The views below are written from the signed-off frozen database (``eyre_bpu``) and from the ECO database under the updated kit (``eyre_bpu_eco``).
``make views`` writes them into ``build/views`` from the final database of the flow, and ``make views-eco`` writes the ECO's into ``build/eco/views`` in the same form.
The SRAM macros have no layout of their own in the kit, so the GDS holds them as empty cells that the integrator merges.
ASAP7 has one set of extraction rules, so one SPEF serves every corner. The ECO's SPEF is extracted with the updated rules.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - view
     - contents
     - where
   * - GDS
     - full layout, the macros as empty cells
     - build product
   * - LEF
     - abstract with the outline, signal pins, M8 and M9 supply pins and routing obstructions
     - ``views/LEVEL/eyre_bpu.lef``
   * - Liberty
     - timing model at SS, TT and FF, one corner per file, each written by a tool run with only that corner loaded
     - ``views/LEVEL/eyre_bpu_slow.lib``, ``_typical.lib``, ``_fast.lib``
   * - netlist
     - routed Verilog netlist with scan
     - build product
   * - SPEF
     - extracted parasitics
     - build product
   * - SDC
     - one file per mode, ``func`` and ``shift``
     - ``views/LEVEL/eyre_bpu_func.sdc``, ``_shift.sdc``

The small views are committed under ``views/eyre_bpu`` and ``views/eyre_bpu_eco``.
Each begins with a comment that names its level, the command and the SHA-256 of the final database it was written from, and the sign-off run of each level compares the committed copies with the ones it has just built (``[[rebuilt]]``).
``make views-commit`` copies a build's small views of both levels into ``views/``.
GDS, SPEF and the netlist are too large to commit and are rebuilt by ``make views`` and ``make views-eco`` (``make signoff`` runs both).
Their sizes and SHA-256 are below, the frozen level's from run Q and the ECO's from run R, the ECO of run Q's database.
The SPEF carries the date of its extraction in its ``*DATE`` line and the GDS the date of its merge in its library header, and every ``make signoff`` merges the GDS again, so those two differ from run to run.

.. list-table::
   :header-rows: 1
   :widths: 14 24 16 46

   * - level
     - file
     - bytes
     - SHA-256
   * - ``eyre_bpu``
     - ``eyre_bpu.v``
     - 13,421,450
     - ``78e9d57bc6a3a78c9c0b072eb08f227526c445b3e2170a39cdfcf0ab27895737``
   * - ``eyre_bpu``
     - ``eyre_bpu.spef``
     - 115,851,080
     - differs by date
   * - ``eyre_bpu``
     - ``eyre_bpu.gds``
     - 98,910,518
     - differs by date
   * - ``eyre_bpu_eco``
     - ``eyre_bpu.v``
     - 13,766,224
     - ``eaf61ab5322672c0bba6c1ba6dc6afcbd4a71b938a95f1437902ea0ed273aea9``
   * - ``eyre_bpu_eco``
     - ``eyre_bpu.spef``
     - 120,065,512
     - differs by date
   * - ``eyre_bpu_eco``
     - ``eyre_bpu.gds``
     - 101,793,564
     - differs by date

Each Liberty model is written by its own tool run, because a run with several corners loaded gives every view the slow clock-to-output, which hides hold at the core level.
The models are written from an SDC without a driving cell on ``clk``, because the model writer would otherwise add that cell's delay (about 25 ps on ASAP7) to every arc.

Constraints by mode
-------------------

One SDC serves both modes, selected by the variable ``SIGNOFF_MODE``.
Input and output delays count from the mean clock arrival, and the minimum delays are 0.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - setting
     - ``func``
     - ``shift``
   * - ``core_clk`` period
     - 1,111 ps
     - 10 ns
   * - uncertainty, setup and hold
     - 35 ps and 8 ps
     - 35 ps and 8 ps
   * - ``scan_en``
     - held at 0
     - held at 1
   * - west ports, input and output
     - 445 ps and 445 ps
     - 2.5 ns and 2.5 ns
   * - east ports, input and output
     - 555 ps and 500 ps
     - 2.5 ns and 2.5 ns
   * - south ports, input and output
     - 555 ps and 500 ps
     - 2.5 ns and 2.5 ns
   * - input drivers
     - BUFx2 on the west, BUFx4 elsewhere
     - BUFx4
   * - output loads
     - 4 fF on the west, 10 fF elsewhere
     - 10 fF
   * - derates
     - 5% on cells and nets, 10% on the macros
     - as ``func``

Setup and hold are signed off at SS (0.63 V, 100 C) and FF, and power and IR at TT.

Known limits
------------

* The macros' Liberty views are typical-only. Their instances carry a 10% derate, and figures that depend on them (macro paths, macro power and the IR drop around the macros) are estimates.
* Figures that the core computes from the LEF abstract and the Liberty model are estimates. Flat timing with the block's netlist and SPEF is the reference.
* The frozen views in ``views/eyre_bpu`` are written from run Q's final database on the current RTL, and the ECO's views in ``views/eyre_bpu_eco`` from run R's, the kit-update ECO of that database. Both levels are signed off by run S, one ``make signoff`` from a clean checkout of commit f00c286 (see the README for the build folder it reused).
* The ECO database carries no banned cell and keeps the frozen outline, pins, macro placement and power grid, so it can replace the frozen block in place.
* The ECO's views are extracted with the updated rules (10% more capacitance on M1 to M7), and the frozen database's views with the kit's installed rules. The chip must time the block with the rules of the kit that it is built with.
* A redirect that keeps 64 entries gets its first target only after commits leave 62 entries, so the backend sees a longer latency than 5 cycles there.
* The block holds about 62,500 placed cells (68,000 after the ECO), not the 50,000 first estimated. The Eyre-BPU specification gives the count by class in its section Size.
