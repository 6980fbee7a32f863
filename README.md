# Eyre-BPU

Eyre-BPU is the decoupled branch prediction unit and 64-entry fetch-target queue of one server core.
It predicts one fetch block of up to 32 bytes per cycle with a 24-entry first-level BTB, overrides it at the third cycle from a banked main BTB and a four-table TAGE, and at the fourth from a three-table ITTAGE and a 16-entry return stack.
It is hardened flat on ASAP7 at 900 MHz with 17 SRAM macros, and taken through the kit-update ECO.
The specification is in [doc/specification.rst](doc/specification.rst), the ports and their behaviour in [doc/interface.rst](doc/interface.rst), and what chip integration receives in [doc/integration.rst](doc/integration.rst).

![Final database of the frozen level, run Q (run P's route on the RTL of commit 261fd70, repaired by make route-fix of commit 1ece437): macros grey, flops blue, clock tree red, clock gates orange, hold delay cells green, other logic light grey; the FTQ entries stand as rows in the west strip](runs/layout.png)

Training makes a table update only when it is wanted and a table that takes part can change by the outcome (interface specification, section Table update).
The current RTL (commit 261fd70) pairs TAGE's slots with the resolved conditionals for this decision, as the update pairs them, and counts the BTB without an s3 word only for a taken commit.
An update is thus no longer made for a block whose slots give no write to a TAGE table that takes part, or for a not-taken block predicted while the BTB was swept.

**Both levels are signed off on the current RTL.**
Run S, `make signoff` in a clean checkout of commit f00c286, gave `SIGNOFF PASS eyre_bpu: 31 passed; not applicable: frozen, antenna, levels` and `SIGNOFF PASS eyre_bpu_eco: 32 passed; not applicable: antenna, levels`, and every own check passed ([runs/23-paired-rule.rst](runs/23-paired-rule.rst)).
Run S reused the build folder of runs P, Q and R, in which the content stamps found every stage up to date, so it checked the databases that those runs built and did not build them again.
Run P, `make signoff` from a clean checkout of commit 261fd70 with an empty build folder, built the frozen level through its route. Run Q (commit 1ece437) repaired that route, and run R (commit b5b480f) took the result through the kit-update ECO.
Both levels' record rows were written by `--record` runs on the same databases, and run S compared its figures with them.

## Targets and results

The frozen level's figures come from run Q's final database (SHA-256 5503b829...), run P's route on the RTL of commit 261fd70 repaired by `make route-fix` of commit 1ece437, and from its sign-off run at commit a54c944 ([runs/23-paired-rule.rst](runs/23-paired-rule.rst)).
The ECO's figures come from run R's final database (SHA-256 d0f6ec1a...), the kit-update ECO of run Q's, and from its sign-off run at commit b5b480f with run R's views.
Run S's sign-off runs at commit f00c286 gave the same setup, hold, skew, slew, power, IR and cell figures at both levels.
Both are timed by `signoff` at SS, TT and FF with 5% OCV, 35 ps of setup and 8 ps of hold uncertainty, the ECO with the updated extraction rules.
Timing, power and IR figures rest on the macros' typical-only views (derated by 10%) and are estimates in that respect.
The function figures (fetch rate, latency, penalties, coverage, mutants) are those of the current testbench on the current RTL.
CI on a clean clone of commit 5fa45d1 with an empty HOME passed 10 of 10 steps (`.ci/run`). The commit after it changes the README only.

| target | specification | frozen level, run Q | kit-update ECO, run R (on run Q) |
|---|---|---|---|
| setup, period 1111 ps | no negative slack | met at every corner and mode, worst +4.0 ps at SS | met, worst +6.0 ps at SS |
| hold at SS, TT and FF | no negative slack | +7.6, +6.3 and +2.4 ps | +18.6, +13.0 and +5.0 ps |
| port-register skew | 5% of the period (55.6 ps) | 35.3 ps at SS | 34.9 ps at SS |
| clock slew at TT | 60 ps | 42.1 ps | 44.6 ps |
| signal slew, capacitance | Liberty limits | met at every corner and mode, worst slew 301.9 of 320 ps at FF, capacitance 18.5 of 23.0 fF | met at every corner and mode, worst slew 306.1 of 320 ps at FF, capacitance 19.9 of 23.0 fF |
| routing, DRC, LVS | clean; no DRC class beyond a stock block's | 0 router violations after the route and the repair's reroute; routing, DRC and LVS pass | the same; every signal net routed again under the updated rules |
| static IR drop per rail | 3% | 2.52% on VDD, 2.34% on VSS (run Q) | 2.52% on VDD, 2.34% on VSS |
| power at TT on the workload | | 148.6 mW | 150.9 mW |
| SLVT share | 35% at most | 7.8% | 7.8% |
| banned instances of the kit update | none after the ECO | 21,675 before the ECO | 0 (21,879 swapped to another master, 3,711 cells added, 2 removed, 8,664 moved) |
| outline, pins, macros, power grid | unchanged by the ECO | | unchanged (`[frozen]` table of the sign-off, `make check-frozen-grid`) |
| placed cells | about 50,000 as first estimated; the specification's corrected estimate +-10% | 63,879 against 62,500 (+27.8% on 50,000) | 67,588 against 65,700 (+35.2% on 50,000) |
| die area | 37,600 to 38,400 um2 | 38,379 um2 (222.102 x 172.8 um) | the same |
| starting utilization | 53% | 54.1% of the synthesized netlist with scan flops and synthesis's buffers (53.3% without the buffers) | the same |
| aspect ratio, east-west over north-south | 1.3 | 1.293 | the same |
| scan chains | 8 | 8 chains, six of 1,652 flops and two of 1,653; shift passes on the final netlist | shift passes on the ECO's netlist |
| fetch rate, targets / (cycles - 2 x updates that changed an entry) | 0.99 or more | 1.00 (550 targets, 556 cycles, 3 updates, all 3 changed an entry) | the same |
| redirect latency, launch to capture | 5 cycles or fewer while the redirect keeps fewer than 64 entries | 5; a redirect that keeps 64 waits until commits leave 62 | the same |
| override penalty, s3 and s4 | 2 and 3 cycles | 2 and 3 | the same |
| uBTB entries | 24 to 40 | 24 | |
| signal layers | M1 to M7 | M2 to M7 | M2 to M7 |
| antennas | clean | the kit has no antenna rules | the same |
| RTL coverage, lines and branches | 90% | 100% and 100% | 100% and 100% |
| mutants caught | 26 of 30, and 14 of 20 in control | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 |

All 3 updates in the workload's window changed an entry. The update decision can still make updates that change nothing, in the cases listed under Open.

The requirements estimated about 50,000 placed cells.
With the uBTB at 24 entries, the end of its range nearest that figure, the frozen level holds 63,879 (run Q) and the ECO 67,588 (run R).
By class, as counted in release 1.0 (run J), the difference is the FTQ select tree, which lets the entries stand as rows (about 8,200 logic cells), the buffers that timing-driven placement inserts (about 4,900), the units' own logic, about 3,000 cells above its first estimate, and the ECO's decompositions (3,205 cells), while the clock tree (3,355) and hold cells (1,120 frozen, 1,176 ECO) come out below their estimate.
The specification's section Size corrects the estimate by class to 62,500 and 65,700, and `make check-targets` holds each level within 10% of it.
Starting utilization is 54.1% (run P), above 53%, because the FTQ select tree grew the netlist after the outline was fixed inside the die-area goal.

## Since release 1.0.1

Closed:
- Run S, one `make signoff` in a clean checkout of commit f00c286, passed at both levels with every own check, and the record check passed on both levels' rows.
- Run R took run Q's database through the kit-update ECO: setup +6.0 ps at SS and hold +5.0 ps at FF on the updated rules, no banned cell, 67,588 placed cells, outline, pins, macros and grid unchanged, and SIGNOFF PASS. Its views, layout picture and record rows replace run N's.
- Run Q's frozen level: the route repair gave `scan_in[1]` its port buffer and three endpoints delay cells from the extraction, met setup (+4.0 ps at SS) and hold (+2.4 ps at FF at sign-off) in one round, and gave SIGNOFF PASS with its targets, scan shift and four-state simulation passing. Its views, layout picture and record rows are committed.
- The interface specification's list of updates that can be skipped names a way held from before the BTB was turned off and a bias that a not-taken commit would lower (section Table update, review row R22).
- Training's update decision pairs TAGE's slots with the resolved conditionals, as the update pairs them, and counts TAGE as able to change only when a paired slot gives a write to a table that takes part. Without an s3 word it counts the BTB only for a taken commit. The interface specification (section Table update) and the reference model give both rules and list the cases that can still change nothing.
- New tests: `tage_part` (a block predicted with the BTB, decided after a configuration that turns the BTB off, and then the BTB and T1; a block predicted with the BTB off and decided with it on) and `btb_sweep_part` (a block predicted during a BTB sweep and decided after it), each with a taken control that must update. Both fail on the former rules. The bench keeps 12 runs, all passing, and mutants (30 of 30, 20 of 20 in control) and coverage (100% of lines and branches) pass with them.
- Review rows R21 to R26 of the paired rule, from the requirements and the interface specification alone.
- Training's update decision restores the requirement that an update is made only when an entry changes, as far as the meta words, the FTQ fields and the tables' participation can tell. The s3 meta word carries the block's first BTB hit for it, the reference model follows the rule, and the interface specification gives it in section Table update with the cases it cannot decide.
- The throughput goal deducts only the updates that changed an entry, and the workload prints `FIGURE updates_changed` (3 of 3 in its window).
- New tests: `replay_nochange` (learned blocks replayed before their first branch, 175 of 175 updates changing nothing on the release 1.0.1 RTL and none made now; far calls and jumps behind never-taken conditionals, no update), `tage_useful` (a TAGE entry's useful decrement, which the fewer updates left to a mutant), and `reset_sweep` and `restart_queued` timed for the decision on the tables that take part. The bench keeps 12 runs, all passing.
- Review rows R19 and R20 of the update rule, from the requirements and the specification alone.
- Documents: the redirect latency's condition wherever the latency is reported, s1 at 64 entries waiting until commits leave 62, the backend naming only entries accepted two or more cycles before, and the interface's gaps on branch codes 6 and 7, the ITTAGE provider, the bias of a way at `o`, the uBTB update, the allocation pointers and the cycle in which the error flag rises.
- Run L rebuilt the frozen level on the new RTL from an empty build folder, with setup, hold, DRC, LVS, routing and IR met.
- Run M cleared run L's two slew misses by a scripted repair of the routed database (`make route-fix`): the update state's clock leaf went from 68.7 to under 51 ps at TT, the scan-enable net from 333.4 ps to under 320 ps, and setup from +7.3 to +17.6 ps at SS and hold from +0.7 to +5.2 ps at FF. Its final database became the frozen level's and gave SIGNOFF PASS at commit c4a7b80, and its views, layout picture and record row were committed until run Q replaced them.
- Run N took run M's database through the kit-update ECO with the released ECO scripts and signed it off. Its views, layout picture and record row were committed until run R replaced them.
- `test=reset` waited without end for a table read in a learned loop that wants no update, with 24 of seeds 1 to 200 on this RTL and with almost the same seeds on the release 1.0.1 RTL. A trial that sees no read within 300 cycles now forces a misprediction that must update, and every wait is bounded. Seeds 1 to 200 pass.

Open:
- The route stage's check for hold left by its repair reads the same estimate of the changed nets as the repair itself, so it finds only what the repair missed by its own reckoning. In a replay of run P's route repair the estimate put a QN net's load 3.2 fF above its extraction and the endpoint 7 ps above its extracted slack, and run P's route stage ended at -0.19 ps at FF. The route repair (`make route-fix`) now places delay cells from the extraction, but the route stage keeps the weakness, since a change there reruns the detailed route ([runs/23-paired-rule.rst](runs/23-paired-rule.rst)).
- The first reroute of run M lost 41 ps of setup on two nets of 80 and 97 loads that the repair had not changed; the second round buffered them, and the cause was not analysed.
- The update decision sees the rows only as the prediction saw them (interface specification, section Table update). It still makes an update that changes nothing when a counter or useful field is at its limit, when the rows have changed since the prediction, when a table that did not take part in the prediction takes part in the decision, or when a return or indirect branch at the resolved end already holds its target bits. None occurred in the workload's window.
- For the same reason it skips an update that would change a row when the rows have changed since the prediction, or when the BTB took no part in the prediction but holds a way of the block.
- Review row R20: a correctly predicted block leaves an aliased BTB way valid, since no update is wanted for it.
- The reroutes after a repair still visit the whole block in their first two passes ([runs/18-eco-reroute.rst](runs/18-eco-reroute.rst)).
- Setup at SS lies within the repairs' 5 ps margin on both levels (+4.0 ps frozen, +6.0 ps ECO). Hold at FF at the frozen level's sign-off (+2.4 ps, on `be_redirect[1]`) is 2.8 ps below the route repair's own figure on its extraction, and the difference was not analysed.
- The stage stamps do not see flow variables given on make's command line (for example `ABC_AREA=1`), so a build folder used for such a trial must be emptied before a normal run.
- The SDC that the ECO's repair writes lists the macro derates in an order that changes from run to run, and the rebuilt check compares the SDC views line for line.
- From an empty build folder the frozen flow takes about 2 h 25 min on this machine with nothing else running (run O, of which 1 h 37 min is the detailed route), and the ECO's edit and route about 2.5 h more. The route repair took 1 h 35 min in run M, 1 h in run Q (one round, of which 54 min is the reroute), and in run O, where it had nothing to do, 2 min. The ECO's route took 2 h 26 min in run R (85 min for the first detailed route, 52 min for the second).

## Release 1.0.1

Release 1.0.1 is commit c01c6ea, tagged v1.0.1.
Its `make signoff` (run K, [runs/19-release.rst](runs/19-release.rst)) exited 0 with `SIGNOFF PASS eyre_bpu: 31 passed; not applicable: frozen, antenna, levels` and `SIGNOFF PASS eyre_bpu_eco: 32 passed; not applicable: antenna, levels`, every own check passing, and both `--release` runs passing.
Its training made an update for every mispredicted block or weak counter, including updates that changed no entry, and its throughput goal deducted all of them.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only a run that ends in SIGNOFF PASS is signed off.
It also uses OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD and Yosys (with `read_slang`), the ASAP7 kit in `$PDK_ROOT`, Verilator, Icarus Verilog and KLayout.

## Commands

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the function checks with coverage and mutants, the four-state simulation, the flow through global placement with its own checks and the floorplan targets, `signoff run --early` on the placed database, the stage stamps test with its planted fault, and the own checks on bad inputs.
It prints `N passed, N failed`.

| command | what it does |
|---|---|
| `make bench` | lock, design and bench checks of `signoff` |
| `make mutants`, `make coverage` | the mutant and coverage checks |
| `make synth`, `make floorplan`, `make place` | the flow into `build/flow` |
| `make place-ci` | the flow through global placement with its checks |
| `make trial-route` | global route of the repaired placement before the tree, for congestion |
| `make trial-cts` | clock tree on the repaired placement without repair, with the gated-branch report |
| `make check-floorplan`, `make check-fourstate`, `make check-targets`, `make check-stamps` | own checks (`make check-targets-bad` shows the targets failing on two bad inputs) |
| `make flow-STAGE` | any stage of OpenROAD-flow-scripts, for example `make flow-cts` |
| `make route` | the global and detailed route, with repair on the extracted route, the split of nets still over the slew limit, the reroute of what it touched and threshold swaps, at 15 threads |
| `make route-fix`, `make route-fix-final` | the repair of the routed frozen database on its own extraction (a buffer for each input port that meets logic without one, a delay cell for each endpoint below the hold margin, a second buffer for far sinks of a clock leaf over the clock slew limit, the split of nets over the slew limit, repair and reroute) into the flow variant `route_fix`, and its final report and GDS, which are the frozen level's final database |
| `make route-vt-eco` | the threshold swaps alone on a routed database, into `5_2_route_vt.odb` |
| `make views`, `make views-eco` | hand-off views of the frozen and the ECO database into `build/views` and `build/eco/views` |
| `make views-commit` | the small views of both builds into `views/`, for a release |
| `make picture`, `make picture-eco` | the layout picture `runs/layout.png` from the newest database, and `runs/layout_eco.png` of the ECO with its changed cells marked |
| `make maps` | the routing map of the final database and the IR maps of the last sign-off run into `runs/` |
| `make kit-update`, `make check-kit-update` | the updated kit from the installed one into `build/eco/kit`, and its check |
| `make eco` | the kit-update ECO on a copy of the final database, with its views, into `build/eco` |
| `make eco-fix` | repair of the routed ECO on its extraction, slow nets split first, and a reroute of what it touched, into the flow variant `eco_fix` |
| `make eco-signoff` | the grid check, the targets and the sign-off run of the ECO (`signoff/eyre_bpu_eco.toml`) |
| `make signoff` | the flow to GDS and the route repair, the ECO's edit and route, then the views, the whole sign-off run and the own checks beside the ECO's final report and views, then the ECO's sign-off; every verdict is kept in `build/status` |

Flow stages rerun when the content of their inputs changes, not their file dates.
Before and after every run of flow stages, `scripts/flow_stamps.py` compares and records a stamp of each stage's inputs: the stage's hook scripts and section of `flow/config.mk`, the RTL, constraints, flow command line and tool versions for synthesis, and the thread count for the detailed route.
Each stamp includes the one of the stage before, so the first changed stage and all later ones are deleted and rerun, while the results of the others get new dates and stay (only the GDS merge repeats on every `finish`, as OpenROAD-flow-scripts has it).
A results folder from before the stamps is deleted in full by its first run, unless `python3 scripts/flow_stamps.py --threads 8 record build/flow/results/asap7/eyre_bpu/base` adopts it, which is correct only if its results come from the checked-out files.
The clock tree, the global route and the detailed route record their stamps one by one, so that a run stopped in the router keeps the tree and the global route.
The scripted steps outside the flow's stages (`make views`, `make eco-edit`, `make eco-route`, `make eco-fix`, `make eco-views`) keep a stamp of their own through `scripts/step_stamps.py`: the content of the databases they read, the scripts that each step runs or sources, the kit update's files, the settings, the thread count and the OpenROAD version. A step runs again when one of these changes or an output is missing.
`make check-stamps` tests both scripts, and `make check-stamps-bad` shows each test failing on a planted fault.

`build/` may be a link to a cache folder. Every result is rebuilt from committed files.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the design, one module per file |
| `macros/` | simulation models of the three SRAM macros |
| `model/`, `tb/` | reference model and testbench (the scoreboard is locked) |
| `constraints/` | SDC by mode |
| `flow/` | flow configuration and hook scripts |
| `eco/` | the kit update and the ECO stage with its own checks |
| `scripts/` | own checks and the CI script |
| `signoff/` | sign-off configuration and the locked limits |
| `views/` | the small hand-off views of each level (LEF, Liberty, SDC) |
| `tests/` | test inputs (`cases/`), planted faults (`faults/`) and simulation models of kit cells for own benches (`models/`) |
| `doc/` | specification, interface, integration notes, the kit update and the review table |
| `runs/` | run records, the sign-off record and the layout pictures |
