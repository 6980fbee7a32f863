Eyre-BPU design review
======================

Before design work, the plan went to reviewers who had no part in it and were given only the requirements and the plan.
They worked concrete cases through it step by step (area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards) and reported only faults they could show with a failing case.
They also recomputed the macro area, the outline, the pin counts per edge and the power density and found them consistent.
The plan was then changed as the table states.

Test names refer to runs of the top-level testbench (``bench run test=NAME``).
A row marked open has no test or record yet.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A training update held every stage, so the macro data of the block in s2 was lost and had to be read again. An update then cost three prediction cycles, and with an update for every block the rate fell to one block in four cycles against one in three.
     - serious
     - A hold stops s1 only. Blocks in s2 to s4 keep moving and capture their data.
     - Every run checks that a block in s2 keeps moving through a hold, and ``test=workload`` requires it. The ``fetch_rate`` goal of ``test=workload`` measured 1.00 with 3 updates in its window, all of which changed an entry.
   * - R2
     - After a redirect loaded the fetch address at E2, a training update took the table port, so the first new target reached instruction fetch at E6 or E7.
     - serious
     - No table read falls in the cycle after a redirect is in the east register, and an update whose read meets a redirect is retried.
     - ``test=latency`` places redirects of kinds 0 and 1 in the decision, R and W cycles of an update and asserts the latency.
   * - R3
     - Counted from the backend's launch edge to the capture edge at instruction fetch, the stages take exactly five cycles, so the retiming register held in reserve for the crossing would make six.
     - serious
     - The latency is defined from launch to capture. The crossing is budgeted in one cycle (about 750 ps by estimate), and the fallback is a bypass from s1 into the west output register.
     - Every run asserts five cycles or fewer on every accepted redirect that keeps fewer than 64 entries, and ``test=latency`` prints FIGURE ``redirect_latency`` (5). The crossing path in the placed timing report at SS is recorded in runs/.
   * - R4
     - With the queue full every stage held. A redirect naming a block in s3 left it to override an entry the backend had resolved, and a redirect naming the youngest entry found no free slot.
     - serious
     - A full FTQ holds s1 only, and a redirect kills every stage. The redirected entry writes no later meta, training skips tables whose meta is missing, and the queue counts as full at 63 entries.
     - ``test=queue`` (full queue, redirects naming the youngest, oldest and a middle entry, with the latency asserted) and ``test=overrides`` (a redirect naming the block in s4). No legal redirect can name a block in s2 or s3, because an entry is accepted at the end of its s3 cycle at the earliest. The plan's claim that a slot is always free held only after a fix: the first block after a redirect may now take the 64th slot.
   * - R5
     - A stale redirect named an entry that an earlier redirect had flushed and a new block had reused, so it lay inside the queue and was accepted. With the queue full no index lay outside it.
     - serious
     - FTQ indices carry a wrap bit on every port. The backend names no flushed entry, and an index outside the accepted window is ignored and sets the sticky error flag.
     - ``test=queue`` (full queue across the index wrap, redirects and commits outside the window).
   * - R6
     - After reset the queue was empty, so the first redirect named an index outside it and was ignored. Had it been accepted, the 256-cycle table sweep would have held s1.
     - serious
     - The sweep holds nothing, and prediction runs on the uBTB alone meanwhile. A restart redirect names no entry and starts fetch.
     - ``test=reset`` and ``test=latency`` (restart in the first cycle after reset, latency asserted).
   * - R7
     - A reset of the block alone in mid-traffic returned eight credits to a backend that still held eight, and a later commit from before the reset moved the commit pointer past the enqueue pointer.
     - serious
     - ``rst_n`` is the core's reset and reaches the backend at the same edge. Commits outside the accepted window are ignored.
     - ``test=reset`` (four mid-traffic resets with the backend reset at the same edge, a restart and a stale commit in the first cycle after reset). Every run asserts that the backend never holds more than eight credits.
   * - R8
     - With instruction fetch stalled, the output register loaded entry A at the edge at which s3 rewrote A, and then sent A's stale fields without a squash.
     - serious
     - An override of the entry held or being loaded withdraws it for one cycle and reloads it. An entry already accepted is squashed.
     - ``test=overrides`` with ``ifu_ready`` toggling around s3 and s4 overrides, requiring both the withdrawn and the squashed case.
   * - R9
     - A uBTB entry whose clock gate was closed during reset kept a random valid bit and hit after reset. In four-state simulation ``ifu_valid`` went unknown.
     - minor
     - Every gated group with a reset value has reset in its gate's enable. Valid bits and pointers are not gated.
     - The four-state Icarus simulation (``make check-fourstate``), with no control output unknown after reset. It fails on a planted fault that removes a reset.
   * - R10
     - Four 8-bit TAGE indices with 12-bit tags need 80 bits of a 64-bit meta word, and ITTAGE tags were not stored.
     - minor
     - TAGE tags are 8 bits and ITTAGE tags 10 bits, and each layout fits in 64 bits.
     - The meta layout table in the interface specification, section FTQ meta words, and ``test=credits`` and ``test=learn`` (history-length changes while older blocks train).
   * - R11
     - About 1,400 macro input pins need 55 ps of hold at every corner. At about five delay cells a pin that is 7,000 cells, more than the 6,000 planned for all buffers together.
     - minor
     - The size estimate carries 4,000 to 7,000 hold cells. The macros' clock pins join the register tree after clock tree synthesis, and hold uses the kit's delay cells.
     - The cell count by class after the clock tree, by ``scripts/cell_classes.tcl``, in the clock tree record of runs/. The first repaired tree needed 12,017 hold delay cells, of which 10,374 sit on scan inputs and 143 on macro inputs, so the estimate is exceeded because of the scan order. With the chains stitched by clock branch, the first full pass needed 1,496 after the tree, of which 60 sit on scan inputs.
   * - R12
     - Budgets used the macros' 218 ps clock to data, which is 240 ps with the 10% derate for typical-only views, with 55 ps of setup and hold.
     - minor
     - Budgets use 240 ps and 55 ps.
     - The placed timing at SS in runs/ (placement of the current RTL): macro address pins have 242 ps of slack, macro read data to a register 71 ps, and the training merge from read data to write data 16 ps. Estimates until the routed run.
   * - R13
     - A registered s3 decision would also lose the next s1 block, making the override penalties three and four cycles instead of two and three.
     - minor
     - The s3 and s4 decisions are the unregistered late select of the fetch address mux (about 705 ps by estimate).
     - ``test=overrides`` measures and asserts penalties of 2 and 3 cycles. The override path in the placed timing report is recorded in runs/.
   * - R14
     - On a wrong path a return pops B and a call pushes C into B's slot. The redirect restores only the pointer, so the next correct return predicts C.
     - minor
     - None in hardware. The stack keeps pointer recovery, and the specification states the loss of accuracy.
     - ``test=credits``, which requires the degraded return prediction and checks it against the reference model.
   * - R15
     - The queue holds entries 10 to 19. The backend commits 10 and 11 and then takes an interrupt. The restart flushes from the commit pointer, so the handler's first block becomes entry 10 with the same wrap bit, and the queued commit of 10 frees and trains it. A later redirect of the new block is then ignored and fetch stays on the wrong path.
     - serious
     - A restart carries the first entry that no commit already sent covers, and flushes from there. Older entries stay for their queued commits. An index outside the window falls back to the commit pointer and sets the error flag.
     - ``test=restart_queued`` (restarts 0 to 3 cycles after the last commit, with both commits still queued, and restarts outside the window). It failed on the earlier RTL with the handler's block at index 10 and its redirect ignored.
   * - R16
     - Instruction fetch captures an entry from the output register at the same edge at which s3 overrides it. Withdrawing the entry then would leave fetch holding a stale copy with no squash.
     - serious
     - None needed. An entry being accepted in the override cycle counts as accepted, so a squash of its index follows and it is sent again.
     - ``test=accept_override`` (every block overridden in its acceptance cycle, 706 times), and a check in every run that an accepted copy which differs from its entry is squashed in the next cycle.
   * - R17
     - The queue holds 63 entries. The youngest block mispredicts and the new block takes the 64th slot. It mispredicts too, before any commit. If the first block after that redirect passed the limit as well, the pointers would span 65 entries.
     - serious
     - None needed. The first block after a redirect may take the 64th slot but never a 65th. At 64 entries s1 waits until commits leave 62 entries, since the 64th slot is given only in the cycle after the redirect.
     - ``test=full_twice`` (two redirects at a full queue, 40 cycles held at 64 entries, resumption after commits), and a check in every run that at most 64 entries are valid.
   * - R18
     - Registered reset, reviewed from the requirements and the specification alone. With the first version of the change the valid outputs still showed the logic's old state in cycle 0 after a one-cycle reset, so the backend counted a ninth credit. The review then worked resets of one, two and ten cycles through traffic, sweeps and updates and found only wording faults: the table row for a one-cycle pulse, "every register" where the east valid registers keep ``rst_n``, no statement that only a redirect may come before the first credit, the error flag in cycle 0, and the path from the reset register through the output ANDs.
     - serious (the credit), minor (the rest)
     - The three valid outputs are ANDed with the reset register. The interface and the specification state the cycle-0 rules, the credit rule after reset and the output path, which sign-off times against the output budgets.
     - ``test=reset`` and ``test=reset_restart`` (resets of 1 to 8 cycles in mid-traffic, restarts in cycles 0 to 2, transfers while ``rst_n`` is low dropped) and the reset-window check in every run. The first version failed ``test=reset`` seed 6 with nine credits.
   * - R19
     - Update decision, reviewed from the requirements and the specification alone. A block with a never-taken conditional at ``r = 3`` and a direct call at ``r = 9`` to a target outside its 64 KB region is mispredicted by s3 on every execution. Its commit (``o = 9``, ``t = 1``, ``y = 2``, ``M`` with bit 3, ``K = 0``) counted TAGE as able to change because ``M`` had a bit up to ``o``. The conditional's slot is unused with direction 0 and the call's way already holds type 2 and ``T[15:1]``, so the write changed nothing and s1 lost two cycles on each execution.
     - serious
     - TAGE counts as able to change only when a slot paired with a conditional of ``M`` up to ``o`` gives a write to a table that takes part (``P`` for a used slot with a provider, ``P + 1`` for a mispredicted slot). ITTAGE asks whether table ``P`` or ``P + 1`` takes part.
     - ``test=replay_nochange`` on the learn line. Learned blocks replayed before their first branch make no update (193 replays; on the release 1.0.1 RTL 175 of 175 such updates changed nothing). Far calls and jumps behind never-taken conditionals make none (150 commits; 149 updates, none changing an entry, with the first version of the TAGE clause). ``test=reset_sweep`` requires that a commit decided while every table sweeps makes no update and holds no s1 cycle.
   * - R20
     - A correctly predicted block whose first BTB hit is a conditional way of a line 2 MB away (equal address bits 20:5) at ``q = 4`` ends at a correctly predicted direct jump at ``o = 10`` with ``M = 0``. The BTB update would invalidate the way at 4, but no update is wanted, so the stale way keeps one of the row's four ways.
     - minor
     - None. An update is wanted under the same conditions as before, and the loss is in prediction accuracy only, for aliasing across megabytes of hot code.
     - No test.
   * - R21
     - Paired TAGE rule, reviewed from the requirements and the interface specification alone. Block ``A = 0x2000`` has an always-taken conditional at ``r = 4`` whose T2 entry holds counter 7 and useful 0 after three failed allocations of other blocks. Its correct commits want no update, so the useful field is never raised, and a fourth failed allocation replaces the entry. An ITTAGE provider with counter 3 and a cleared useful bit is the same.
     - serious
     - None in this change. An update is wanted under the same conditions as in release 1.0 (a misprediction or a weak counter), and training a strong provider's useful field would cost two s1 cycles for each such commit. The interface specification states the loss.
     - No test. Listed as open.
   * - R22
     - The BTB sweeps after reset. A block in s1 in cycle 200 is predicted taken by a uBTB conditional, so s3 writes no word. The branch falls through, and the commit is decided in cycle 300 with the BTB taking part. The BTB counted as able to change because the s3 word was missing, but it holds no way of the block, so R and W rewrote its rows unchanged.
     - minor
     - Without an s3 word the BTB counts as able to change only for a taken commit, which always allocates. A not-taken commit would find a way of the block only if one was learned after the prediction or, when the BTB was turned off, one it held before, and that update is skipped (stated in the interface specification). A block that the uBTB predicts correctly during the sweep wants no update, so its BTB way is learned only after s3 first mispredicts it.
     - ``test=tage_part`` case C (predicted with the BTB off, decided with it on) and ``test=btb_sweep_part`` case D (predicted during a BTB sweep, decided after it): a not-taken commit makes no update and a taken one makes one. Under the former rule both cases fail.
   * - R23
     - A configuration disables T1. A conditional whose slot has ``P = 0`` and bias 1 is predicted not taken, while T1 still holds a valid entry with ``tag_1``, counter 4 and useful 0 for it. Before the taken commit, another configuration enables T1 again. The allocation in T1 writes exactly what the entry holds.
     - minor
     - None. The decision cannot see which tables took part in the prediction. The case is listed in the interface specification among the updates that can change nothing.
     - No test.
   * - R24
     - A correctly predicted block with no branch, ``o = 15`` and ``M = 0``, has a matching not-taken conditional way with bias 0 at ``p = 3`` left by a line 2 MB away. No update is wanted, so the stale way is never invalidated and every target of the block keeps mask bit 3.
     - minor
     - None, as for R20. The interface specification states that a correct block with strong counters wants no update.
     - No test.
   * - R25
     - A jump at ``o = 5`` predicted correctly by way 2 of its row. Before its commit another block's update allocates way 2. The commit wants no update, so the jump is not learned again until the next execution mispredicts.
     - minor
     - None. The interface specification states that an update can be skipped when the rows have changed since the prediction.
     - No test.
   * - R26
     - "The entry's end, taken and next differ from ``o``, ``t`` and ``N``" could be read as all three differing.
     - minor
     - The interface specification reads "any of the entry's end, taken and next differs". The RTL and the reference model compare each field.
     - Every bench run compares the ports with the reference model cycle by cycle.
