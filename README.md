# Eyre-BPU

Eyre-BPU is the decoupled branch prediction unit and 64-entry fetch-target queue of one server core.
It predicts one fetch block of up to 32 bytes per cycle with a 24-entry first-level BTB, overrides it at the third cycle from a banked main BTB and a four-table TAGE, and at the fourth from a three-table ITTAGE and a 16-entry return stack.
It is hardened flat on ASAP7 at 900 MHz with 17 SRAM macros.
The specification is in [doc/specification.rst](doc/specification.rst), the ports and their behaviour in [doc/interface.rst](doc/interface.rst), and what chip integration receives in [doc/integration.rst](doc/integration.rst).

![Final database of run G (commit 48a47b4): macros grey, flops blue, clock tree red, clock gates orange, hold delay cells green, other logic light grey; the FTQ entries stand as rows in the west strip](runs/layout.png)

The frozen level `eyre_bpu` gives **SIGNOFF PASS** on run G's final database, and the kit-update ECO (`eyre_bpu_eco`) has no sign-off yet, so the design is **not signed off** as a release, and release 1.0 is not made.
Run G ([runs/13-run-g.rst](runs/13-run-g.rst)) is `make signoff` of the frozen RTL (commit 4817f82) with the flow of commit 48a47b4, resumed on the build folder of run F: placed, clock-tree synthesized, routed to zero router violations, repaired on its extracted route (with the split of the scan-enable net into four groups) and rerouted, then filled and written to GDS.
The frozen level's sign-off recipe of `make signoff` (`make signoff-frozen`, at commit 5486e48, which changes nothing that the flow reads) then gave `SIGNOFF PASS eyre_bpu: 30 passed; not applicable: frozen, antenna, rebuilt, levels`, with the views, the four-state simulation and the scan shift passing.
`make check-targets` misses only the placed-cell count (62,618 against 50,000 +-10%), which stands in [signoff/pending](signoff/pending) with its figure and cause.
That verdict did not come from one uninterrupted `make signoff`: the release run, which also takes the ECO through its route and sign-off, is still to be made.

Run F, the first `make signoff` from a clean checkout (commit 793f171, [runs/12-run-f.rst](runs/12-run-f.rst)), repeated run E to the digit through the global route and the router's passes, and was stopped in its route stage after six hours, before the repair that splits the scan-enable net had been routed.
Run G resumed it at 15 threads: its route stage repeated run E's router passes pass by pass and took 3 h 59 min.

## Targets and results

Layout and sign-off figures come from run G ([runs/13-run-g.rst](runs/13-run-g.rst)): RTL of commit 4817f82, flow of commit 48a47b4, sign-off run at commit 5486e48, timed by `signoff` at SS, TT and FF with 5% OCV, 35 ps of setup and 8 ps of hold uncertainty.
Runs E and D of the same RTL are the passes before ([runs/11-run-e.rst](runs/11-run-e.rst), [runs/10-run-d.rst](runs/10-run-d.rst)).
Timing, power and IR figures rest on the macros' typical-only views (derated by 10%) and are estimates in that respect.
The kit-update ECO has not been through a sign-off run; its figures below come from its edit step on run G's database and its first route on run D's.
CI on a clean clone of commit 5486e48 with an empty HOME passed 9 of 9 steps in 25 minutes, with nothing else running; the later commits change only documents, the pending rows and the layout pictures.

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
| kit update: banned instances | none after the ECO | 21,518 banned instances in run G's final database; its edit step swapped 17,651 and decomposed 3,867 (3,205 cells added), and read -0.5 ps of setup at SS after repair on its global route (the frozen route itself reads -27.6 ps under the updated rules); on run D's database the first route then read setup -3.5 ps, hold -4.3 ps and 47 slew violations; no ECO route on run G's database and no sign-off run yet | `make eco-edit`, run G; `make eco-route`, run D |

## Status

Closed:
- Specification, interface, review table (R1 to R18), reference model and the self-checking testbench (12 runs; resets of 1 to 8 cycles in mid-traffic with accesses in cycles 0 to 2 after each).
- RTL frozen at commit 4817f82, with the four changes that run B's reports called for and one that the layout needed: uBTB at 24 entries, the training compare moved to stage A, `rst_n` registered once with the valid outputs gated by that register (port registers fell from 1,616 to 323), the outline as fixed figures, and the FTQ read through a select tree by index bit.
- The FTQ entries stand as rows of bit columns in the west strip (`flow/ftq_place.tcl`).
- Clock tree: every macro clock pin has a buffer of its own on a leaf that clocks registers, stray sinks join a nearer leaf and leaf buffers sit at their sinks. Port-register skew (30.0 ps against 55.6) and clock slew at TT (36.4 ps against 60) pass at sign-off in run E; run C missed both.
- Detailed routing converges in eight passes, 1 h 35 min at 12 threads (run E); runs F (12 threads) and G (15 threads, 2 h 44 min) repeated its counts pass by pass.
- Signal slew and capacitance are met at every corner and mode (run G): the route repair splits a net still over the limit by place (`flow/split_nets.tcl`), which made the scan-enable net of 96 loads four nets of 24 behind their own buffers. Three attempts without the split are on record (runs D and E).
- The frozen level `eyre_bpu` gives SIGNOFF PASS (run G, 30 checks passed), with the four-state simulation and the scan shift passing.
- Setup and hold are met at every corner and mode (runs E and G): the global route repairs with margins for what the route adds, the extracted route is repaired and rerouted in the router's session with the extraction in a session of its own, and threshold swaps that need no new route end the stage (`flow/grt_post.tcl`, `flow/route_repair.tcl`, `flow/vt_swap.tcl`).
- Flow stages rerun when the content of their inputs changes (`scripts/flow_stamps.py`, tested in CI with planted faults). A clean build now keeps its stamps: before commit 11a88a8 the record after the placement failed unseen on an empty build folder, and the route then rebuilt the placement without its timing repair. Run F shows the fix (placement kept, and its database the same as in runs D and E).
- `make signoff` runs the flow, then the ECO's edit and route alone, then the frozen level's views, sign-off run and own checks beside the ECO's final report and views, then the ECO's sign-off, and judges every verdict at the end. Every stage of the flow and every step of the ECO and the views keeps a content stamp, so that a `make signoff` ended by a stop resumes at the stage it was in when the same command runs again on the same build folder.
- Own checks: four-state simulation, scan shift simulation on the final netlist, floorplan and scan targets, placement checks, the targets that `signoff` does not measure, the kit update's generated files, the frozen grid and macros, the router's marker map and the routing map.

Open:
- 62,618 placed cells (run G) against the 50,000 +-10% target of `make check-targets`; the specification's estimate by class is corrected to about 62,500 for the frozen RTL. Nothing is padded or cut for the count.
- The kit-update ECO: its edit step ran on run G's final database (17,651 swapped, 3,867 decomposed, 3,205 added; setup -0.5 ps at SS after repair on its global route). On run D's database its first route converged in six passes (1 h 44 min at 12 threads; setup -3.5 ps, hold -4.3 ps and 47 slew violations under the updated rules), and its repair round then stopped on `EST-0104`; the round now clears that estimate (shown on the flow's example design, not yet on this one), keeps each routed database, and routes once more after a stop on a pin without an access point (not yet taken). The ECO has no routed database, views or sign-off run on run G's database yet.
- Release 1.0 is not made: `make signoff` has not yet run as one uninterrupted command to both verdicts. On this machine its route stage takes 3 h 59 min at 15 threads (run G) and the ECO's route about as long, so the whole command takes longer than a working stretch; its stages and steps keep content stamps, and the same command run again on the same build folder resumes where a stop ended it.
- The route repair's reroute visits the whole block in its first two passes (54 of its 62 minutes in run G), though only 83 nets lost their wires.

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
| `make eco-signoff` | the grid check, the targets and the sign-off run of the ECO (`signoff/eyre_bpu_eco.toml`) |
| `make signoff` | the flow to GDS, the ECO's edit and route, then the views, the whole sign-off run and the own checks beside the ECO's final report and views, then the ECO's sign-off; every verdict is kept in `build/status` |

Flow stages rerun when the content of their inputs changes, not their file dates.
Before and after every run of flow stages, `scripts/flow_stamps.py` compares and records a stamp of each stage's inputs: the stage's hook scripts and section of `flow/config.mk`, the RTL, constraints, flow command line and tool versions for synthesis, and the thread count for the detailed route.
Each stamp includes the one of the stage before, so the first changed stage and all later ones are deleted and rerun, while the results of the others get new dates and stay (only the GDS merge repeats on every `finish`, as OpenROAD-flow-scripts has it).
A results folder from before the stamps is deleted in full by its first run, unless `python3 scripts/flow_stamps.py --threads 8 record build/flow/results/asap7/eyre_bpu/base` adopts it, which is correct only if its results come from the checked-out files.
The clock tree, the global route and the detailed route record their stamps one by one, so that a run stopped in the router keeps the tree and the global route.
The scripted steps outside the flow's stages (`make views`, `make eco-edit`, `make eco-route`, `make eco-views`) keep a stamp of their own through `scripts/step_stamps.py`: the content of the databases they read, the ECO's and the flow's scripts, the kit update's files, the settings, the thread count and the OpenROAD version. A step runs again when one of these changes or an output is missing.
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
