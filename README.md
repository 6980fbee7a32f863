# Eyre-BPU

Eyre-BPU is the decoupled branch prediction unit and 64-entry fetch-target queue of one server core.
It predicts one fetch block of up to 32 bytes per cycle with a 24-entry first-level BTB, overrides it at the third cycle from a banked main BTB and a four-table TAGE, and at the fourth from a three-table ITTAGE and a 16-entry return stack.
It is hardened flat on ASAP7 at 900 MHz with 17 SRAM macros.
The specification is in [doc/specification.rst](doc/specification.rst), the ports and their behaviour in [doc/interface.rst](doc/interface.rst), and what chip integration receives in [doc/integration.rst](doc/integration.rst).

![Final database of run G (commit 48a47b4): macros grey, flops blue, clock tree red, clock gates orange, hold delay cells green, other logic light grey; the FTQ entries stand as rows in the west strip](runs/layout.png)

The design is **not signed off**, and release 1.0 is not made.
Run H ([runs/15-release.rst](runs/15-release.rst)), the release run, is `make signoff` of commit 5d3e96f, resumed by its stamps on the build folder that runs F and G had built from the same files.
In it the frozen level gave `SIGNOFF PASS eyre_bpu: 30 passed; not applicable: frozen, antenna, rebuilt, levels`, with every figure as in run G and the views, the four-state simulation and the scan shift passing.
The kit-update ECO routed to zero router violations with no banned instance left and setup and hold met under the updated rules (+14.9 ps at SS, +5.0 ps hold at FF by the flow's extraction), but 51 scan-enable pins of one net of 85 loads stay over the slew limit at FF (369 ps against 320), because the ECO's last repair round buffered that net and split it only by its placement estimate.
Run I ([runs/16-eco-fix.rst](runs/16-eco-fix.rst)) then ran the new step `make eco-fix` of commit f5d3d4f on that routed ECO: it split the net into four on the extraction, rerouted 12 nets, and the ECO's extraction reads 0 slew violations, setup +15.3 ps at SS and hold +4.5 ps at FF (the flow's final report: +15.34 ps, 0 slew violations). The ECO's sign-off run has not been run on that database yet, so the ECO is still not signed off.
In run H the ECO's sign-off run (`signoff/eyre_bpu_eco.toml`) failed its electrical check on those pins (51 at SS, 30 at TT, 44 at FF) and its record check (no recorded run of the ECO yet): `SIGNOFF FAIL eyre_bpu_eco (not signed off): 29 passed; failed: electrical, record`. The slew miss stands in [signoff/pending](signoff/pending) with its figure and cause.
`make check-targets` also misses the placed-cell count at both levels (62,618 in the frozen database, 66,052 after the ECO, against 50,000 +-10%); three attempts on it are on record ([runs/14-placed-cells.rst](runs/14-placed-cells.rst)), and it stands in [signoff/pending](signoff/pending) with its best figure and cause.

## Targets and results

Layout and sign-off figures of the frozen level come from run G ([runs/13-run-g.rst](runs/13-run-g.rst)): RTL of commit 4817f82, flow of commit 48a47b4, sign-off run at commit 5486e48; run H's sign-off of commit 5d3e96f read the same figures to the last digit. They are timed by `signoff` at SS, TT and FF with 5% OCV, 35 ps of setup and 8 ps of hold uncertainty.
Runs E and D of the same RTL are the passes before ([runs/11-run-e.rst](runs/11-run-e.rst), [runs/10-run-d.rst](runs/10-run-d.rst)).
Timing, power and IR figures rest on the macros' typical-only views (derated by 10%) and are estimates in that respect.
The kit-update ECO's figures come from its route and its sign-off run in run H ([runs/15-release.rst](runs/15-release.rst)).
CI on a clean clone of commit f5d3d4f with an empty HOME passed 9 of 9 steps (`.ci/run`, beside the ECO's views); the later commits change documents and run records only.

| target | specification | measured | from |
|---|---|---|---|
| setup at SS, 1111 ps | no negative slack at sign-off | met at every corner and mode, worst +8.4 ps at SS (run E: +8.4 ps; run D: -24.1 ps) | sign-off, run G |
| hold at SS, TT and FF | no negative slack | met: +14.7, +11.3 and +4.9 ps (run D: -9.3, -8.1 and -11.6 ps) | sign-off, run G |
| port-register skew | 5% of the period (55.6 ps) | 29.9 ps at SS (run C: 86.7 ps) | sign-off, run G |
| clock slew at TT | 60 ps | 36.4 ps (run C: 148.7 ps) | sign-off, run G |
| signal slew, capacitance | Liberty limits | met at every corner and mode: worst slew 315.3 ps of 320 at FF, worst capacitance 18.3 of 23.0 fF (run E: 44, 51 and 61 pins over on one scan-enable net of 96 loads, worst 363 ps) | sign-off, run G |
| routing, DRC, LVS | clean; no DRC class beyond a stock block's | 0 router violations; routing, DRC (the deck ran on 83 of 414 windows; no marker outside the 16 rules that stock blocks break too) and LVS pass | sign-off, run G |
| SLVT share | 35% at most | 8.2% | `make check-targets`, run G |
| fetch rate, targets / (cycles - 2 x updates) | 0.99 or more | 1.00 (550 targets, 556 cycles, 3 updates) | bench, test=workload |
| redirect latency, launch to capture | 5 cycles or fewer | 5 | bench, every accepted redirect |
| override penalty, s3 and s4 | 2 and 3 cycles | 2 and 3 | bench, test=overrides |
| die area | 37,600 to 38,400 um2 | 38,379 um2 (222.102 x 172.8 um) | sign-off goals |
| starting utilization | 53% | 53.2% by `make check-targets`; the floorplan's own count gives 54.1% | `make check-targets` |
| aspect ratio, east-west over north-south | 1.3 | 1.293 | `make check-targets` |
| placed cells | about 50,000 | 58,166 placed, 62,618 final (misses 50,000 +-10%; the FTQ select tree adds about 8,200; the specification's estimate by class is corrected to about 62,500) | `make check-targets`, run G |
| uBTB entries | 24 to 40 | 24 | RTL parameter |
| signal layers | M1 to M7 | M2 to M7 | sign-off routing |
| scan chains | 8 | 8 chains, seven of 1,650 flops and one of 1,651; shift simulation passes on the final netlist | `make check-scan`, run G |
| static IR drop per rail | 3% | 2.52% on VDD (17.6 mV), 2.33% on VSS, at the FTQ meta macros | sign-off, run G |
| power at TT on the workload | | 149.9 mW (run E: 149.9 mW, of which 132.1 mW the macros' stated power) | sign-off, run G |
| antennas | clean | the kit has no antenna rules | sign-off |
| RTL coverage, lines and branches | 90% | 100% and 100% | sign-off |
| mutants caught | 26 of 30, and 14 of 20 in control | 30 of 30, 20 of 20 (also with draws 2 and 3) | sign-off |
| kit update: banned instances | none after the ECO | 0 left in the ECO's routed database (run G's final database held 21,518; the ECO swapped 22,005 instances to another master, decomposed 3,867 and added 3,438 cells, 66,052 in all); routed to 0 router violations with every signal net rerouted; setup +14.9 ps at SS and hold +5.0 ps at FF by the ECO's extraction under the updated rules (the frozen route reads -27.6 ps there), but 51 scan-enable pins of one net over the slew limit at FF (369 ps), so the ECO's sign-off fails its electrical check (51 pins at SS, 30 at TT, 44 at FF, worst 368.9 ps at FF); its other checks pass but the record (setup +14.9 ps at SS, hold +5.0 ps at FF, port skew 32.7 ps, clock slew 40.3 ps, IR 2.52%, 152.4 mW, DRC with 61,120 stock markers only); SLVT 9.1%; frozen grid and macros unchanged (`make check-frozen-grid`) | `make eco-route`, `make eco-signoff`, run H |

## Status

Closed:
- Specification, interface, review table (R1 to R18), reference model and the self-checking testbench (12 runs; resets of 1 to 8 cycles in mid-traffic with accesses in cycles 0 to 2 after each).
- RTL frozen at commit 4817f82, with the four changes that run B's reports called for and one that the layout needed: uBTB at 24 entries, the training compare moved to stage A, `rst_n` registered once with the valid outputs gated by that register (port registers fell from 1,616 to 323), the outline as fixed figures, and the FTQ read through a select tree by index bit.
- The FTQ entries stand as rows of bit columns in the west strip (`flow/ftq_place.tcl`).
- Clock tree: every macro clock pin has a buffer of its own on a leaf that clocks registers, stray sinks join a nearer leaf and leaf buffers sit at their sinks. Port-register skew (30.0 ps against 55.6) and clock slew at TT (36.4 ps against 60) pass at sign-off in run E; run C missed both.
- Detailed routing converges in eight passes, 1 h 35 min at 12 threads (run E); runs F (12 threads) and G (15 threads, 2 h 44 min) repeated its counts pass by pass.
- Signal slew and capacitance are met at every corner and mode (run G): the route repair splits a net still over the limit by place (`flow/split_nets.tcl`), which made the scan-enable net of 96 loads four nets of 24 behind their own buffers. Three attempts without the split are on record (runs D and E).
- The frozen level `eyre_bpu` gives SIGNOFF PASS in one `make signoff` (run H, the same figures as run G, 30 checks passed), with the four-state simulation and the scan shift passing.
- The kit-update ECO routes every signal net again to zero router violations under the updated rules and leaves no banned instance (run H, 4 h 43 min at 15 threads).
- Setup and hold are met at every corner and mode (runs E and G): the global route repairs with margins for what the route adds, the extracted route is repaired and rerouted in the router's session with the extraction in a session of its own, and threshold swaps that need no new route end the stage (`flow/grt_post.tcl`, `flow/route_repair.tcl`, `flow/vt_swap.tcl`).
- Flow stages rerun when the content of their inputs changes (`scripts/flow_stamps.py`, tested in CI with planted faults). A clean build now keeps its stamps: before commit 11a88a8 the record after the placement failed unseen on an empty build folder, and the route then rebuilt the placement without its timing repair. Run F shows the fix (placement kept, and its database the same as in runs D and E).
- `make signoff` runs the flow, then the ECO's edit and route alone, then the frozen level's views, sign-off run and own checks beside the ECO's final report and views, then the ECO's sign-off, and judges every verdict at the end. Every stage of the flow and every step of the ECO and the views keeps a content stamp, so that a `make signoff` ended by a stop resumes at the stage it was in when the same command runs again on the same build folder.
- Own checks: four-state simulation, scan shift simulation on the final netlist, floorplan and scan targets, placement checks, the targets that `signoff` does not measure, the kit update's generated files, the frozen grid and macros, the router's marker map and the routing map.

Open:
- 62,618 placed cells (run G) against the 50,000 +-10% target of `make check-targets`, and 66,052 after the ECO; the specification's estimate by class is corrected to about 62,500 for the frozen RTL. Three attempts are on record (runs/14-placed-cells.rst): the uBTB at 24 entries, area-oriented mapping (5,294 more cells at placement) and a clock tree without dummy loads (884 fewer, about 61,700 final, not adopted since the count would still miss and the route would have to be made again). Nothing is padded or cut for the count.
- The kit-update ECO is not signed off. Run I's `make eco-fix` cleared the slew miss on the ECO's extraction (0 violations), but the ECO's sign-off run with `--record`, its targets, grid check and scan shift on the repaired database have not been run. In run H its second repair round had buffered a scan-enable net and left the repeater's net of 85 loads unsplit, judged by its placement estimate, and once rerouted its 51 scan-enable pins were over the slew limit at FF (369 ps against 320); `make eco-fix` repairs the routed database on its extraction, split first (2 h 7 min in run I, one round).
- Release 1.0 is not made, because the ECO does not sign off. `make signoff` ran as one command (run H) on a build folder that its stamps resumed; from an empty build folder the whole command takes about 14 hours on this machine (route stage 3 h 59 min, ECO route 4 h 43 min, ECO repair 2 h 7 min), longer than a working stretch.
- The reroutes after a repair visit the whole block in their first two passes: 54 of 62 minutes for 83 nets in run G's route repair, and 75 of 88 minutes for 31 nets in run H's ECO round.
- The stage stamps do not see flow variables given on make's command line (for example `ABC_AREA=1`), so a build folder used for such a trial must be emptied before a normal run.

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
| `make check-floorplan`, `make check-fourstate`, `make check-targets`, `make check-stamps` | own checks |
| `make flow-STAGE` | any stage of OpenROAD-flow-scripts, for example `make flow-cts` |
| `make route` | the global and detailed route, with repair on the extracted route, the split of nets still over the slew limit, the reroute of what it touched and threshold swaps, at 15 threads |
| `make route-vt-eco` | the threshold swaps alone on a routed database, into `5_2_route_vt.odb` |
| `make views` | hand-off views of the final database into `build/views` |
| `make picture` | the layout picture `runs/layout.png` from the newest database |
| `make maps` | the routing map of the final database and the IR maps of the last sign-off run into `runs/` |
| `make kit-update`, `make check-kit-update` | the updated kit from the installed one into `build/eco/kit`, and its check |
| `make eco` | the kit-update ECO on a copy of the final database, with its views, into `build/eco` |
| `make eco-fix` | repair of the routed ECO on its extraction, slow nets split first, and a reroute of what it touched, into the flow variant `eco_fix` |
| `make eco-signoff` | the grid check, the targets and the sign-off run of the ECO (`signoff/eyre_bpu_eco.toml`) |
| `make signoff` | the flow to GDS, the ECO's edit and route, then the views, the whole sign-off run and the own checks beside the ECO's final report and views, then the ECO's sign-off; every verdict is kept in `build/status` |

Flow stages rerun when the content of their inputs changes, not their file dates.
Before and after every run of flow stages, `scripts/flow_stamps.py` compares and records a stamp of each stage's inputs: the stage's hook scripts and section of `flow/config.mk`, the RTL, constraints, flow command line and tool versions for synthesis, and the thread count for the detailed route.
Each stamp includes the one of the stage before, so the first changed stage and all later ones are deleted and rerun, while the results of the others get new dates and stay (only the GDS merge repeats on every `finish`, as OpenROAD-flow-scripts has it).
A results folder from before the stamps is deleted in full by its first run, unless `python3 scripts/flow_stamps.py --threads 8 record build/flow/results/asap7/eyre_bpu/base` adopts it, which is correct only if its results come from the checked-out files.
The clock tree, the global route and the detailed route record their stamps one by one, so that a run stopped in the router keeps the tree and the global route.
The scripted steps outside the flow's stages (`make views`, `make eco-edit`, `make eco-route`, `make eco-fix`, `make eco-views`) keep a stamp of their own through `scripts/step_stamps.py`: the content of the databases they read, the ECO's and the flow's scripts, the kit update's files, the settings, the thread count and the OpenROAD version. A step runs again when one of these changes or an output is missing.
`make check-stamps` tests both scripts, and `make check-stamps-bad` shows each test failing on a planted fault.

`build/` may be a link to a cache folder. Every result is rebuilt from committed files.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the design, one module per file |
| `macros/` | simulation models of the three SRAM macros |
| `model/`, `tb/` | reference model and testbench |
| `constraints/` | SDC by mode |
| `flow/` | flow configuration and hook scripts |
| `eco/` | the kit update and the ECO stage with its own checks |
| `scripts/` | own checks and the CI script |
| `signoff/` | sign-off configuration and the locked limits |
| `tests/` | test inputs (`cases/`), planted faults (`faults/`) and simulation models of kit cells for own benches (`models/`) |
| `doc/` | specification, interface, integration notes, the kit update and the review table |
| `runs/` | run records and the layout picture |
