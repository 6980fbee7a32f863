Eyre-BPU specification
======================

Eyre-BPU is the branch prediction unit and fetch-target queue (FTQ) of one core of our server processor.
Each cycle it predicts the next fetch block of up to 32 bytes and queues it for instruction fetch, which abuts the block on the west edge.
The backend lies far to the east. It redirects the block after a misprediction, commits resolved blocks to train it and configures it in-band.
We harden it flat on ASAP7 at 900 MHz, with about 62,500 placed standard cells (the requirements estimated 50,000, and section Size corrects the estimate) and 17 SRAM macros, and then take it through a kit-update ECO.

What is seen at the ports and registers, cycle by cycle, is specified in the Eyre-BPU interface document, which decides wherever it and this plan differ.

Design
------

A fetch block is named by its start address and ends at the first predicted-taken branch or after 32 bytes.
Addresses are 48-bit virtual addresses of 2-byte instructions, so a stored address holds bits 47 to 1.

Prediction pipeline
~~~~~~~~~~~~~~~~~~~

Prediction runs in four stages.
The override staging, the BTB banks interleaved by 32-byte half and the training through a resolve queue follow the XiangShan architecture slides (sections Branch Prediction Pipeline Overview, Accurate Predictors and Fetch Target Queue).

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - stage
     - work
   * - s1
     - The fetch address register holds the block's start. The first-level BTB (uBTB) compares all its tags, selects the first taken branch and loads the next address into the fetch address register in the same cycle. The start address is hashed with the folded histories into each table's index and driven to the macro address pins. The block is enqueued in the FTQ at the end of s1.
   * - s2
     - The macros are read, and each macro's data is registered in the channel beside it.
   * - s3
     - The main BTB and TAGE predict. The result is compared with the s1 prediction carried in flops, and s3 overrides on a mismatch.
   * - s4
     - ITTAGE and the return stack predict. The result is compared with the entry as s3 left it, and s4 overrides on a mismatch.

An override rewrites the entry's target fields, squashes the younger entries, rolls back global history and loads the fetch address register with the corrected target.
The block at the corrected target enters s1 in the next cycle.
An s3 override therefore loses the two blocks in s1 and s2 (two cycles), and an s4 override loses three.
The s3 and s4 decisions are not registered, because they are the late select of the fetch address mux.
A registered decision would lose one more block and make the penalties three and four cycles.

The fetch address register takes, highest priority first: a backend redirect, an s4 override, an s3 override, a hold, the s1 prediction.
A redirect arrives registered and kills every stage.
A hold stops s1 only, and blocks in s2 to s4 keep moving and capture their macro data.
The FTQ being full and the two table cycles of a training update are the only holds.

While the stages agree, one block is enqueued per cycle.
A commit update takes two cycles of the single-port tables (read, then write), and s1 starts no block in those cycles.
An update is made only when it is wanted (a mispredicted block or a weak counter) and a table that takes part can change by the outcome.
Training decides this in one cycle from the meta words, the FTQ fields and the tables' participation, as the interface specification gives it in section Table update.
The s3 meta word carries the block's first BTB hit for this purpose, and TAGE's slots are paired with the resolved branches as the update pairs them, so a learned block replayed before its first branch, a table being swept and a far direct jump or call whose way already holds its target bits cost no cycle.
The test sees the rows as the prediction saw them, so an update can still leave every row as it read it. This happens when a counter or useful field is at its limit, when a row has changed since the prediction, when a table that took no part in the prediction takes part in the decision, and when a return or indirect branch keeps its target bits.
The workload test counts the updates whose write changed a row or an allocation pointer and measures ``fetch_rate = targets / (cycles - 2 * updates_changed)``, which must be at least 0.99.

Units
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 16 30 28

   * - unit
     - module
     - storage
     - notes
   * - fetch address and next-address select
     - ``bpu_s1``
     - flops
     - contains the uBTB loop
   * - first-level BTB
     - ``bpu_ubtb``
     - ``UBTB_ENTRIES`` entries in flops
     - fully associative, 24 entries (24 to 40 allowed)
   * - main BTB
     - ``bpu_btb``
     - 2 x fakeram_256x128
     - one bank per 32-byte half, four 32-bit ways per row, each way with the 2-bit bias that is TAGE's base prediction
   * - TAGE
     - ``bpu_tage``
     - 8 x fakeram_256x64
     - four tagged tables, two halves each, four 16-bit entries per row
   * - ITTAGE
     - ``bpu_ittage``
     - 3 x fakeram_256x64
     - three tagged tables, one 64-bit entry with a full target per row
   * - return stack
     - ``bpu_ras``
     - 16 x 47 bits in flops
     - push and pop at s4
   * - global history
     - ``bpu_history``
     - 128 flops
     - folded histories recomputed every cycle
   * - FTQ
     - ``bpu_ftq``
     - flops and 4 x fakeregfile_64x64
     - 64 entries
   * - resolve queue and training
     - ``bpu_train``
     - 8 x 96 bits in flops
     - credits, packet decode, updates, sweeps
   * - configuration
     - ``bpu_config``
     - flops
     - enables and history lengths
   * - top
     - ``eyre_bpu``
     - flops
     - port registers, scan ports
   * - wrappers
     - ``bpu_sram_256x128``, ``bpu_sram_256x64``, ``bpu_sram_64x64``, ``bpu_clock_gate``
     -
     - one per macro type, one around the ICG cell

Units and macros are at full size from the first synthesis.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 8 16 22 16 16

   * - macro
     - count
     - size (um)
     - use
     - written by
     - read by
   * - fakeram_256x128
     - 2
     - 16.72 x 84
     - BTB banks 0 and 1
     - training, sweeps
     - address in s1, data in s2
   * - fakeram_256x64
     - 8
     - 16.72 x 42
     - TAGE T1 to T4, halves 0 and 1
     - training, sweeps
     - address in s1, data in s2
   * - fakeram_256x64
     - 3
     - 16.72 x 42
     - ITTAGE T1 to T3
     - training, sweeps
     - address in s1, data in s2, used in s4
   * - fakeregfile_64x64
     - 4
     - 8.36 x 28
     - FTQ meta words of s1 to s4
     - its own stage
     - training and redirect recovery

The macro area is 11 x 702.2 + 2 x 1,404.5 + 4 x 234.1 = 11,470 um2.

The 256-row macros are single-port with whole-word writes, so a table update is a read followed by a write.
The kit's simulation model of fakeregfile_64x64 has the wrong ports and the fakeram model ORs its writes, so we wrote models of all three macros, each used behind its wrapper.
The meta word layouts and their tag widths are set in the interface specification, section FTQ meta words, and each fits in 64 bits.

The macros' Liberty views exist only at the typical corner.
Their instances therefore carry a 10% timing derate in place of the 5% OCV of the standard cells, which turns the 218 ps clock-to-data and 50 ps setup and hold into 240 ps and 55 ps.
Figures that depend on the macros (their paths, their power and the IR drop near them) are estimates.

The macros come out of reset with unknown contents.
After reset each table is swept, one row per cycle for 256 cycles, and takes no part in prediction or training until its sweep ends.
Prediction runs on the uBTB alone meanwhile, and nothing is held.
A configuration invalidation sweeps the named tables the same way, and the uBTB clears in one cycle.

Fetch-target queue
------------------

The FTQ holds 64 entries and three pointers: enqueue, fetch (the oldest entry not yet accepted by instruction fetch) and commit.
An FTQ index on a port has 7 bits, the slot and a wrap bit, so that age comparisons stay exact with the queue full.

* The fields that instruction fetch needs are held in flops, because the meta macros' read ports belong to training and recovery. Each entry is written through a clock gate of its own, at enqueue and on an override.
* The west output register is loaded from the entry at the fetch pointer, one cycle after enqueue. ``ifu_ready`` only selects between two values prepared in advance, the entry at the fetch pointer and the one after it.
* The queue counts as full at 63 entries. In the cycle after an accepted redirect only 64 entries hold s1, so the first block after a misprediction or replay always has a slot, even when the redirect names the youngest entry of a full queue. At 64 entries s1 waits until commits leave 62 entries, since the 64th slot is given only in the cycle after the redirect. This happens after a second redirect with no commit between, or after a restart that keeps 64 entries for queued commits.
* An override of an entry that instruction fetch has accepted raises a squash and sends the entry again. An override of the entry that the output register holds or is loading withdraws it for one cycle and reloads it, so a stale copy cannot be sent without a squash.
* A restart flushes from the first entry that no commit already sent covers, which it carries in its index field. Older entries stay for the commits still queued in the block, so the backend need not wait for its credits before an exception or interrupt.
* A redirect or commit that names an entry outside the accepted window is ignored and sets the sticky error flag in ``ifu_target[127]``. A restart outside the window flushes from the commit pointer and sets the flag too.

Redirect latency
----------------

The latency is counted from the clock edge at which the backend launches ``be_redirect_valid`` to the edge at which instruction fetch captures the first new fetch target.
The limit is 5 cycles, and the pipeline uses all five.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - edge
     - event
   * - E0
     - The backend launches the redirect, which reaches the east pins 555 ps later.
   * - E1
     - The east input register beside the east pins captures it.
   * - E2
     - The fetch address register is loaded, the FTQ is flushed, history is rolled back and every stage is killed. The cycle from E1 holds the wire across the macro field and this logic, about 750 ps by estimate.
   * - E3
     - s1 of the new block ends and the block is enqueued.
   * - E4
     - The west output register is loaded.
   * - E5
     - Instruction fetch captures the new target.

There is no spare stage.
If the crossing from E1 to E2 does not fit in one cycle, the fix is a bypass from s1 into the west output register, which saves a cycle, and never a retiming register.
The first new block always gets its table read on time, because training starts no table read in the cycle after a redirect is in the east register.

Return-stack recovery reads the s4 meta word of the redirected entry and restores the stack pointer before the first new block reaches s4.
An entry that had not reached s4 keeps the live pointer, since no younger block has changed it.
Only the pointer is restored.
A wrong-path call that overwrote a live entry therefore changes a later return prediction, and we accept this loss of accuracy with a 16-entry stack.

History
-------

Global history is a 128-bit shift register with one bit per fetch block (its taken flag), shifted at the end of s1.
The 128 bits cover the longest configurable history of 64 blocks plus at most 63 blocks in flight.
An override or redirect shifts it back by the number of flushed blocks, taken from the FTQ pointers, and inserts the corrected bit.
Each table's folded histories are XOR trees over the register, masked by the configured length and recomputed every cycle, so a rollback or a length change takes effect in the next cycle with nothing to restore.
The default lengths are 8, 16, 32 and 64 blocks for TAGE and 8, 16 and 32 for ITTAGE.

Training and configuration
--------------------------

The backend sends at most one packet per cycle on the 96-bit resolve channel, and only while it holds a credit.
Packets enter an 8-entry resolve queue, and ``be_credit`` pulses once for each entry freed.
After reset the block returns all eight credits, one per cycle.

* A commit packet carries the FTQ index and the block's resolved outcome. Training reads the four meta words at that index and decides from them, the FTQ fields and the tables that take part which tables change. Training uses the indices and tags stored at prediction, so a history-length change does not make it recompute them.
* An update takes a read cycle and a write cycle of the tables, with s1 held in both. The read does not fall in the cycle after a redirect was in the east register, and an update whose read meets a redirect is retried.
* A configuration packet sets the enables of each table, the history lengths and table invalidation. It applies to blocks that enter s1 after it executes, and blocks in flight keep the indices and flags they were predicted with.
* Redirect recovery and training share the meta read ports, and recovery goes first.

Clocks, reset and test
----------------------

The block has one clock port, ``clk``.
The SDC names its clock ``core_clk``, with a period of 1,111 ps in mode ``func`` and 10 ns (100 MHz) in mode ``shift``.

``rst_n`` is active low and synchronous to ``clk``.
It is the core's reset, synchronized by the core's reset controller, so the block contains no synchronizer.
The scan flop of ASAP7 has no asynchronous reset, which also favours a synchronous reset.

We register ``rst_n`` once at the top, and every other register with a reset value and every clock-gate enable takes its reset from that register.
The port-register skew limit (section Timing budgets) counts every register that a port reaches.
With ``rst_n`` wired to every register with a reset value, the sign-off run of the routed pass (run B of commit 67ce04c) counted 1,616 port registers and missed the limit at 23 of them.
Registered this way, ``rst_n`` reaches three flops: the reset register and the valid registers of the two east inputs, which keep ``rst_n`` so that a transfer in the first cycle with ``rst_n`` high is captured.
The east valid registers are out of reset from cycle 0, and the logic behind them first uses what they capture in cycle 1, when it has left reset, so no port accepts a transfer into logic that is in reset.
The reset register is placed near the south pins, and the flow buffers its net to the rest of the block.
The ANDs on the three valid outputs put the reset register in front of those ports, and these paths are timed against the west and east output budgets like any other register-to-output path.

The logic therefore runs in the first cycle with ``rst_n`` low and leaves reset one cycle after ``rst_n`` rises.
Counting the first cycle with ``rst_n`` high as cycle 0, the credits return in cycles 2 to 9 and the tables are swept in cycles 1 to 256.
The three valid outputs are ANDed with the reset register, because after a one-cycle pulse the logic still shows its old state in cycle 0, and fetch and the backend would take that as a block, a squash or a credit.
A single cycle of ``rst_n`` low is a full reset.
The interface specification, section Reset, gives the cycles port by port.

The block has full scan on eight balanced chains (``scan_in[7:0]`` to ``scan_out[7:0]``), enabled by ``scan_en``.
The macros are not on the chains.
Mode ``func`` holds ``scan_en`` at 0 and mode ``shift`` holds it at 1.

Register groups that have an enable are clocked through ICG cells behind ``bpu_clock_gate``, whose test enable is ``scan_en`` so that every gated flop shifts.
A synchronous reset reaches a flop only on a clock edge, so every gated group with a reset value has reset in its gate's enable.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - registers
     - gated
     - gate enable
   * - FTQ entry fields, one gate per entry
     - yes
     - enqueue or override of the entry
   * - uBTB entry fields, one gate per entry
     - yes
     - update of the entry
   * - return-stack entries
     - yes
     - push to the entry, reset
   * - resolve-queue entries
     - yes
     - write of the entry
   * - pipeline stage and channel registers
     - yes
     - stage advance
   * - valid bits and pointers
     - no
     -
   * - all other registers
     - no
     -

Timing budgets
--------------

Setup and hold are timed at SS (0.63 V, 100 C) and at FF, with 5% OCV on cells and nets and 10% on the macros.
Setup uncertainty is 35 ps and hold uncertainty 8 ps, so a register-to-register path has 1,111 - 35 = 1,076 ps.
LVT is the main threshold flavour, and SLVT is limited to 35% of the cells.

Port budgets count from the mean clock arrival at the registers.
The insertion delay is therefore not charged to them, but a port register's distance from the mean is.
Registers on port paths must arrive within 55 ps (5% of the period) of the mean at every corner.

.. list-table::
   :header-rows: 1
   :widths: 38 14 48

   * - path
     - budget
     - derivation
   * - register to register
     - 1,076 ps
     - 1,111 - 35
   * - east input pin to the east input register
     - about 500 ps
     - 1,076 - 555 = 521, less the register's setup. The register sits at the east pins.
   * - register to east output pin
     - 576 ps
     - 1,076 - 500
   * - ``ifu_ready`` to its registers
     - about 600 ps
     - 1,076 - 445 = 631, less setup. It drives only a select between two prepared values.
   * - west output register to pin
     - 631 ps
     - 1,076 - 445. The register sits at the west pins.
   * - s1 to the macro address pins
     - 1,021 ps
     - 1,076 - 55 of macro setup, for clock to output, the index hash and the wire to the farthest macro
   * - macro data to the channel register
     - 836 ps
     - 1,076 - 240 of macro clock to data, for a wire of a few microns
   * - s3 override, channel register to fetch address register
     - about 705 ps
     - estimate, which leaves about 370 ps for the wire from the macro rows to s1
   * - redirect crossing, east input register to fetch address register
     - about 750 ps
     - estimate, which leaves about 325 ps

The design must meet these from the first synthesis.

* The uBTB loop runs from the fetch address register through 24 tag compares, the first-taken select and the priority mux back to the register. Compare and select are one-hot, the redirect arrives registered and the override decisions drive only the last mux level.
* Training compares each commit packet with its entry's FTQ fields in stage A and registers the result with the packet's index and tag. Stage B decides from these flops and the meta words, so no queue slot or FTQ read lies in front of the pop that steps the queue pointers and the credit count. An entry whose fields change at the edge between the two cycles leaves the commit window at that edge, so B never acts on a stale compare.
* In s3, each candidate target is compared with the carried s1 prediction in parallel and the result is then selected. The squash masks for the youngest entries are precomputed from the registered pointers, so the late decision only enables them.
* A macro input needs 55 ps of hold plus 8 ps of uncertainty at all corners. This applies to each input pin of the 17 macros that logic drives, about 1,400 pins (1,090 on the 256-row macros, the rest on the register files). The macros' clock pins join the register tree after clock tree synthesis, with no separate macro tree, and hold is fixed with the kit's delay cells.
* Port input minimum delays are 0 ps, so a port register that is late on the mean also needs hold delay.

Floorplan
---------

The outline follows from 53% starting utilization and a 1.3:1 rectangle, longer east to west.
Starting utilization is the area of the synthesized netlist over the core area.
The netlist counts with every flop as the scan flop that the floorplan makes of it, with synthesis's buffers, which the floorplan removes before placement, and with the 17 macros.
``make check-targets`` reports this figure.
With the planned 8,200 um2 of cells:

* core area = (8,200 + 11,470) / 0.53 = 37,110 um2
* width = sqrt(1.3 x 37,110) = 219.7 um
* height = 219.7 / 1.3 = 169.0 um

That is a core of about 220 x 170 um.
The outline was computed from the netlist of the first routed pass (run B) and has been fixed since RTL freeze at a die of 222.102 x 172.8 um (38,379 um2, inside the die-area goal of 37,600 to 38,400 um2) and a core of 217.782 x 168.48 um.
The FTQ select tree grew the netlist after that, so the frozen netlist starts at 54.1% in release 1.0 and at 54.3% with the update decision of run L, and 53% would need a die of 39,123 um2, above the goal.
Without synthesis's buffers the floorplan's database starts at 53.2% and 53.4%.

Redirects and commits enter on the east, and fetch targets leave on the west, so the data flow runs east to west across the macro field.

::

               +--------+---------------------------------------------------+
               |        |  T1 pair   |  T2 pair   |  T3 pair   |  T4 pair   |
               |  FTQ   |---------------------------------------------------|
       west    |  flops |  s1, uBTB,      s3, s4,          training,        |   east
       pins    |  and   |  hashes         FTQ meta         resolve queue,   |   pins
       (IFU)   |  west  |                 macros           east input regs  |   (backend)
               |  output|                           +-----------------------|
               |  reg   |---------------------------|                       |
               |        |  ITTAGE T1, T2, T3 | pins |    BTB bank pair      |
               +--------+---------------------------------------------------+

* The FTQ flop array and the west output register fill a strip along the west edge. The s1 logic and the uBTB sit just east of it, so the uBTB loop and the enqueue stay short.
* TAGE lies along the north edge. A pair is two macros face to face (MY, channel, R0), because each macro has its pins on one M4 edge, and the channel holds the pair's s2 registers. With channels near 10 um a pair is 2 x 16.72 + 10 = 43.4 um wide, and the four pairs take 174 um of the 220 um, which leaves about 46 um for the west strip.
* ITTAGE and the BTB lie along the south edge. The three ITTAGE macros with two channels take 70 um and the BTB pair 43 um, which leaves room for the gap of the south pins.
* s3, s4 and training fill the center band, with the four FTQ meta macros between s1 and training. The band is 86 um tall beside ITTAGE and 44 um above the BTB.
* The floorplan script places the macros from this data flow, on the manufacturing grid, in R0 or MY only, with halos and channels sized for the pin wiring.
* ``ifu_*`` pins take the middle of the west edge and ``be_*`` the middle of the east edge, on M4 and M6. ``clk``, ``rst_n`` and the scan pins sit in a gap of the south macro row on M5.
* Signals route on M2 to M7. M8 and M9 carry power only.

Power grid and IR drop
----------------------

The grid has M1 and M2 followpin rails, M5 and M6 straps over the core and over the macros' M4 supply pins, and M8 and M9 straps that are the block's supply pins.

.. list-table::
   :header-rows: 1
   :widths: 30 10 20 20 20

   * - macro
     - count
     - power each
     - total
     - local density
   * - fakeram_256x64
     - 11
     - 5 mW
     - 55 mW
     - 7.1 W/mm2
   * - fakeram_256x128
     - 2
     - 8 mW
     - 16 mW
     - 5.7 W/mm2
   * - fakeregfile_64x64
     - 4
     - 2 mW
     - 8 mW
     - 8.5 W/mm2

The macros draw 79 mW and the logic an estimated 40 to 60 mW, so the block draws 119 to 139 mW on 0.0371 mm2, or 3.2 to 3.7 W/mm2.
The density over a macro is two to three times the average, which is why the M5 and M6 straps also run over the macros.

Static IR drop must stay within 3% of the supply on each of VDD and VSS, or 21 mV at the typical corner of 0.7 V, measured from the M8 and M9 supply pins.
Logic power comes from the workload test's activity, and the macro powers above are the specification's figures.
The measured drop is recorded in runs/.

Size
----

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - part
     - cells, estimate
   * - FTQ flop array, write and read muxes, pointers
     - 17,000
   * - uBTB at 24 entries
     - 4,900
   * - resolve queue and training
     - 6,500
   * - BTB, TAGE and ITTAGE logic and channel registers
     - 7,500
   * - history, folding and hashes
     - 2,000
   * - return stack
     - 1,500
   * - s1, pipeline, configuration and port registers
     - 2,500
   * - clock tree and repair buffers
     - 4,000
   * - hold delay at the macro inputs and ports
     - 4,000 to 7,000
   * - total
     - 49,900 to 52,900

The design has about 14,000 flops, so each scan chain holds about 1,750.
A uBTB entry costs about 200 cells, and the uBTB may hold 24 to 40 entries, so it moves the total by up to 3,200 cells.
The uBTB started at 32 entries.
The final database of the first routed pass (run B of commit 67ce04c) held 56,338 placed cells, so it now has 24, the end of its range nearest 50,000, which saves about 1,600 cells.
The hold line is the least certain and is measured after the first clock tree.
The estimate is checked against synthesis and against the cell count by class after the first clock tree, both recorded in runs/.
If the count stays off 50,000 with the uBTB at the end of its range, the estimate is corrected rather than the design.
The frozen RTL (commit 4817f82) places 58,166 cells.
Release 1.0 (run J) holds 62,618 placed cells in the frozen level's final database and 66,059 in the ECO's, 25% and 32% above the requirements' estimate of about 50,000. With the update decision the frozen level holds 64,261 after run L's route and 64,288 after its repair (run M), and the ECO 67,968 (run N). With the paired update rule the frozen level holds 63,879 (run Q) and the ECO 67,588 (run R).
The estimate is therefore corrected by class, and ``make check-targets`` holds each level within 10% of its corrected total.
It prints the requirements' 50,000 beside the figure.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - class
     - first estimate
     - corrected estimate
     - run J, frozen
     - run J, ECO
   * - flops
     - about 14,000
     - 13,200
     - 13,201
     - 13,201
   * - clock gates
     - (with logic)
     - 150
     - 148
     - 148
   * - logic
     - about 27,900
     - 44,000
     - 44,183
     - 47,387
   * - port buffers
     - (with logic)
     - 300
     - 303
     - 303
   * - clock tree
     - 4,000 with repair
     - 3,400
     - 3,355
     - 3,355
   * - repair buffers
     - (with the clock tree)
     - 300
     - 308
     - 489
   * - hold delay
     - 4,000 to 7,000
     - 1,150
     - 1,120
     - 1,176
   * - total, frozen level
     - 49,900 to 52,900
     - 62,500
     - 62,618
     -
   * - total, ECO
     -
     - 65,700
     -
     - 66,059

The logic line moves for three reasons:

* The FTQ read through a select tree by index bit, which lets the entries stand as rows, adds about 8,200 cells beyond run B's logic, so the FTQ line of the first estimate is low by that much.
* About 4,900 logic cells are buffers that timing-driven global placement inserts after the floorplan has removed synthesis's own, and the first estimate had none.
* The units' own logic maps to about 30,900 cells, about 3,000 above the first estimate.

Scan stitching by clock branch and the macro clocks on the register tree cut the hold line to about a fifth of its first estimate, and the clock tree and repair lines come out near their estimate.
The ECO adds the gates of its decompositions on top of the frozen level.
A banned AOI or OAI cell with a three-input term that has no larger allowed drive of the same function is rebuilt from allowed gates, and each three-input term then needs an AND2 or OR2 beside the remaining AOI or OAI (Eyre-BPU kit update, section The updated kit).
Run J's edit step swapped 17,651 instances, rebuilt 3,867 and added 3,205 cells for them, so the ECO's corrected estimate is 62,500 + 3,205, or about 65,700.
Its own repair adds a few hundred cells more (run J: 181 repair buffers and 56 hold cells), well inside the 10%.
Three attempts on the count before the correction (the uBTB at 24 entries, area-oriented mapping and a clock tree without dummy loads) are recorded in runs/, and none reaches 55,000.
The sign-off cell limit is 67,000.

Levels and sign-off
-------------------

The block is one level, ``eyre_bpu``, hardened flat.
At about 50,000 cells a hierarchy would add abstracts, budgets and flat timing without shortening the runs much.

* ``signoff/eyre_bpu.toml`` signs off the frozen design and ``signoff/eyre_bpu_eco.toml`` the kit-update ECO, as level ``eyre_bpu_eco``. Each includes its locked limits file of the same name.
* The corners are SS (setup and hold), FF (hold and setup) and TT (power and IR). The modes are ``func`` and ``shift``.
* ``make signoff`` rebuilds both levels from a clean checkout and runs the sign-off. Measured figures (cell count, WNS, TNS, hold, IR drop) are recorded in runs/, not here.

Kit-update ECO
--------------

The kit update arrives after first sign-off.
It bans every one-third-drive cell (``xp33``) and every AOI or OAI cell with a three-input AND or OR term (AOI31, AOI32, AOI33, AOI311, AOI321, AOI322, AOI331, AOI332, AOI333 and the OAI cells of the same names).
It also raises the capacitance per unit length of M1 to M7 by 10%.

The frozen flow uses the library as the kit ships it, banned cells included, so the ECO has real work.
The frozen design's RTL and scripts stay as they are, so that make still rebuilds the frozen database.
The ECO is a script on the frozen routed database, in its own build folder.

* It derives the updated placement layer RC and extraction rules from the installed kit by script.
* It replaces every banned instance, marks the banned cells dont_use, repairs timing under the new RC and routes incrementally. The number of banned instances in the frozen database is recorded in runs/.
* It must meet the same targets and leave no banned instance.
* The outline, pins, macro placement and power grid must stay unchanged. The ECO's sign-off configuration holds them to the frozen database in its ``[frozen]`` table.
