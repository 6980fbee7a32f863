# Eyre-BPU

Eyre-BPU is the decoupled branch prediction unit and 64-entry fetch-target queue of one server core.
It predicts one fetch block of up to 32 bytes per cycle with a 24-entry first-level BTB, overrides it at the third cycle from a banked main BTB and a four-table TAGE, and at the fourth from a three-table ITTAGE and a 16-entry return stack.
It is hardened flat on ASAP7 at 900 MHz with 17 SRAM macros, and taken through the kit-update ECO.
The specification is in [doc/specification.rst](doc/specification.rst), the ports and their behaviour in [doc/interface.rst](doc/interface.rst), and what chip integration receives in [doc/integration.rst](doc/integration.rst).

![Final database of the frozen level, run G (commit 48a47b4), which runs J and K rebuilt with the same figures: macros grey, flops blue, clock tree red, clock gates orange, hold delay cells green, other logic light grey; the FTQ entries stand as rows in the west strip](runs/layout.png)

Release 1.0.1 is commit c01c6ea.
Its `make signoff` (run K, [runs/19-release.rst](runs/19-release.rst)) exits 0 and gives:

    SIGNOFF PASS eyre_bpu: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS eyre_bpu_eco: 32 passed; not applicable: antenna, levels

Every own check passes at both levels: the four-state simulation, the scan shift through all 8 chains, the frozen grid and macros, and every target of `make check-targets`.
The design is signed off at both levels.

## Targets and results

The frozen level's figures come from its final database, which run J built from an empty folder and run K's finish wrote again byte for byte (SHA-256 916f47aa...).
The ECO's figures come from run K, whose ECO steps ran again with the reroute fix of commit d0323fd ([runs/18-eco-reroute.rst](runs/18-eco-reroute.rst)).
The sign-off figures of both levels are those of `make signoff` at the release commit c01c6ea ([runs/19-release.rst](runs/19-release.rst)).
They are timed by `signoff` at SS, TT and FF with 5% OCV, 35 ps of setup and 8 ps of hold uncertainty, the ECO with the updated extraction rules.
Timing, power and IR figures rest on the macros' typical-only views (derated by 10%) and are estimates in that respect.
CI on a clean clone of commit c01c6ea with an empty HOME passed 10 of 10 steps in 14 minutes (`.ci/run`), beside a sign-off run.

| target | specification | frozen level | kit-update ECO, run K |
|---|---|---|---|
| setup, period 1111 ps | no negative slack | met at every corner and mode, worst +8.4 ps at SS | met, worst +12.9 ps at SS |
| hold at SS, TT and FF | no negative slack | +14.7, +11.3 and +4.9 ps | +17.3, +11.8 and +4.6 ps |
| port-register skew | 5% of the period (55.6 ps) | 29.9 ps at SS | 33.1 ps at SS |
| clock slew at TT | 60 ps | 36.4 ps | 40.3 ps |
| signal slew, capacitance | Liberty limits | met at every corner and mode, worst slew 315.3 of 320 ps at FF, capacitance 18.3 of 23.0 fF | met at every corner and mode, worst slew 312.0 of 320 ps at FF, capacitance 17.7 of 23.0 fF |
| routing, DRC, LVS | clean; no DRC class beyond a stock block's | 0 router violations; routing, DRC (the deck ran on 83 of 414 windows; markers only in rules that stock blocks break too) and LVS pass | the same; every signal net routed again under the updated rules |
| static IR drop per rail | 3% | 2.52% on VDD | 2.52% on VDD |
| power at TT on the workload | | 149.9 mW | 152.4 mW |
| SLVT share | 35% at most | 8.2% | 9.1% |
| banned instances of the kit update | none after the ECO | 21,518 before the ECO | 0 (22,005 swapped to another master, 3,445 cells added, 4 removed, 8,372 moved) |
| outline, pins, macros, power grid | unchanged by the ECO | | unchanged (`[frozen]` table of the sign-off, `make check-frozen-grid`) |
| placed cells | about 50,000 as first estimated; the specification's corrected estimate +-10% | 62,618 against 62,500 (+25% on 50,000) | 66,059 against 65,700 (+32% on 50,000) |
| die area | 37,600 to 38,400 um2 | 38,379 um2 (222.102 x 172.8 um) | the same |
| starting utilization | 53% | 54.1% of the synthesized netlist with scan flops and synthesis's buffers (53.2% without the buffers, as the floorplan's database holds it) | the same |
| aspect ratio, east-west over north-south | 1.3 | 1.293 | the same |
| scan chains | 8 | 8 chains, seven of 1,650 flops and one of 1,651; shift passes on the final netlist | shift passes on the ECO's netlist |
| fetch rate, targets / (cycles - 2 x updates) | 0.99 or more | 1.00 (550 targets, 556 cycles, 3 updates) | the same RTL |
| redirect latency, launch to capture | 5 cycles or fewer while the redirect keeps fewer than 64 entries | 5; a redirect that keeps 64 waits until commits leave 62 | the same RTL |
| override penalty, s3 and s4 | 2 and 3 cycles | 2 and 3 | the same RTL |
| uBTB entries | 24 to 40 | 24 | |
| signal layers | M1 to M7 | M2 to M7 | M2 to M7 |
| antennas | clean | the kit has no antenna rules | the same |
| RTL coverage, lines and branches | 90% | 100% and 100% | 100% and 100% |
| mutants caught | 26 of 30, and 14 of 20 in control | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 |

The requirements estimated about 50,000 placed cells.
With the uBTB at 24 entries, the end of its range nearest that figure, the frozen level holds 62,618 and the ECO 66,059 (run J and run K).
By class the difference is the FTQ select tree, which lets the entries stand as rows (about 8,200 logic cells), the buffers that timing-driven placement inserts (about 4,900), the units' own logic, about 3,000 cells above its first estimate, and the ECO's decompositions (3,205 cells), while the clock tree (3,355) and hold cells (1,120 frozen, 1,176 ECO) come out below their estimate.
The specification's section Size corrects the estimate by class to 62,500 and 65,700, and `make check-targets` holds each level within 10% of it.
Starting utilization is 54.1%, above 53%, because the FTQ select tree grew the netlist after the outline was fixed inside the die-area goal.

## Release 1.0.1

Release 1.0.1 is commit c01c6ea, with the frozen database and the ECO database that `make signoff` builds from it.
The small views of both levels (LEF, Liberty at SS, TT and FF, SDC by mode) are committed in [views/](views), and `make views` and `make views-eco` write them with the GDS, SPEF and netlist.

Since release 1.0:
- `make check-targets` judges the placed cells against the specification's corrected estimate of each level and prints the requirements' 50,000 beside it, and reports starting utilization as the specification defines it. The pending list is empty, and `make signoff` exits 0.
- The flow's final report reads the extraction for each corner, so its hold at FF agrees with sign-off (ECO: +4.57 ps, where release 1.0's report read -0.74 ps).
- The ECO's reroutes take the nets whose kept wire the router would cut on their own pin at a tile edge, the cause of the stop on DRT-1231 in runs I and J. Two runs of `make eco-fix` on the same database counted the same markers in every pass and wrote the same database byte for byte (run K, [runs/18-eco-reroute.rst](runs/18-eco-reroute.rst)). The ECO's timing moved by this change (setup at SS +15.3 to +12.9 ps), and its record row was written again.
- The small hand-off views are committed and checked by the sign-off's rebuilt check at both levels; the ECO's layout picture with its changes marked is [runs/layout_eco.png](runs/layout_eco.png).
- `signoff run --release` passes at both levels.
- The ECO's step stamps name the scripts that each step reads.

Closed:
- Both levels give SIGNOFF PASS in one `make signoff`, with every own check passing, and both `--release` runs pass.
- The kit-update ECO leaves no banned instance, keeps the outline, pins, macros and power grid, and meets setup, hold, slew and capacitance under the updated rules.
- Specification, interface, review table (R1 to R18), reference model and the self-checking testbench (12 runs; resets of 1 to 8 cycles in mid-traffic with accesses in cycles 0 to 2 after each). The testbench and the reference model are locked from this release on.
- RTL frozen at commit 4817f82. The FTQ entries stand as rows of bit columns in the west strip (`flow/ftq_place.tcl`).
- Flow stages and the scripted steps rerun when the content of their inputs changes (`scripts/flow_stamps.py`, `scripts/step_stamps.py`, tested in CI with planted faults), so a `make signoff` ended by a stop resumes where it was.
- Own checks: four-state simulation, scan shift simulation on the final netlists, floorplan and scan targets, placement checks, the targets that `signoff` does not measure (seen failing on a six-cycle redirect and on the uncorrected 50,000), the kit update's generated files, the frozen grid and macros, the router's marker map and the routing map.

Open:
- The reroutes after a repair still visit the whole block in their first two passes (about 27 of the 43 minutes of run K's ECO reroute). The router has no mode that works on a region or on the changed nets alone ([runs/18-eco-reroute.rst](runs/18-eco-reroute.rst)). `flow/route_repair.tcl` of the frozen level is unchanged, so that its database stays the released one.
- The stage stamps do not see flow variables given on make's command line (for example `ABC_AREA=1`), so a build folder used for such a trial must be emptied before a normal run.
- Every `make signoff` repeats the GDS merge of the finish, which writes the GDS with a new date, so the frozen level's views are written again (they came out equal to the committed ones in run K).
- The SDC that the ECO's repair writes lists the macro derates in an order that changes from run to run (run K's two runs of the step). The committed SDC views are written by their own script and came out the same in two writes, but the rebuilt check compares them line for line.
- The frozen level's row of `runs/signoff.csv` still holds run D's figures (setup +5.7 ps at SS, hold -11.6 ps at FF). The record check passes against it within 2% of the period, and no run since has written it again.
- The layout picture of the frozen level is run G's; runs J and K rebuilt the same database.
- From an empty build folder `make signoff` takes about 5 hours on this machine (run J: flow 2 h, ECO 2 h 40 min, sign-off runs about 40 min).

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
| `make route-vt-eco` | the threshold swaps alone on a routed database, into `5_2_route_vt.odb` |
| `make views`, `make views-eco` | hand-off views of the frozen and the ECO database into `build/views` and `build/eco/views` |
| `make views-commit` | the small views of both builds into `views/`, for a release |
| `make picture`, `make picture-eco` | the layout picture `runs/layout.png` from the newest database, and `runs/layout_eco.png` of the ECO with its changed cells marked |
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
The scripted steps outside the flow's stages (`make views`, `make eco-edit`, `make eco-route`, `make eco-fix`, `make eco-views`) keep a stamp of their own through `scripts/step_stamps.py`: the content of the databases they read, the scripts that each step runs or sources, the kit update's files, the settings, the thread count and the OpenROAD version. A step runs again when one of these changes or an output is missing.
`make check-stamps` tests both scripts, and `make check-stamps-bad` shows each test failing on a planted fault.

`build/` may be a link to a cache folder. Every result is rebuilt from committed files.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the design, one module per file |
| `macros/` | simulation models of the three SRAM macros |
| `model/`, `tb/` | reference model and testbench, both locked |
| `constraints/` | SDC by mode |
| `flow/` | flow configuration and hook scripts |
| `eco/` | the kit update and the ECO stage with its own checks |
| `scripts/` | own checks and the CI script |
| `signoff/` | sign-off configuration and the locked limits |
| `views/` | the small hand-off views of each level (LEF, Liberty, SDC) |
| `tests/` | test inputs (`cases/`), planted faults (`faults/`) and simulation models of kit cells for own benches (`models/`) |
| `doc/` | specification, interface, integration notes, the kit update and the review table |
| `runs/` | run records, the sign-off record and the layout pictures |
