# Eyre-BPU

Eyre-BPU is the decoupled branch prediction unit and 64-entry fetch-target queue of one server core.
It predicts one fetch block of up to 32 bytes per cycle with a 24-entry first-level BTB, overrides it at the third cycle from a banked main BTB and a four-table TAGE, and at the fourth from a three-table ITTAGE and a 16-entry return stack.
It is hardened flat on ASAP7 at 900 MHz with 17 SRAM macros, and taken through the kit-update ECO.
The specification is in [doc/specification.rst](doc/specification.rst), the ports and their behaviour in [doc/interface.rst](doc/interface.rst), and what chip integration receives in [doc/integration.rst](doc/integration.rst).

![Final database of the frozen level, run G (commit 48a47b4), which run J rebuilt with the same figures: macros grey, flops blue, clock tree red, clock gates orange, hold delay cells green, other logic light grey; the FTQ entries stand as rows in the west strip](runs/layout.png)

Release 1.0 is commit 10000d7.
Its `make signoff` (run J, [runs/17-release.rst](runs/17-release.rst)) gives:

    SIGNOFF PASS eyre_bpu: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS eyre_bpu_eco: 31 passed; not applicable: antenna, rebuilt, levels

The design is **not signed off** all the same, because `make check-targets` misses the placed-cell count at both levels (62,618 in the frozen database, 66,059 after the ECO, against 50,000 +-10%).
That miss has three attempts on record ([runs/14-placed-cells.rst](runs/14-placed-cells.rst)) and stands in [signoff/pending](signoff/pending) with its best figure and cause.
Every other own check passes at both levels: the four-state simulation, the scan shift through all 8 chains, the frozen grid and macros, and every other target.

## Targets and results

The figures come from run J: the flow and the ECO built from an empty folder at commit 22685a2, and the sign-off runs of `make signoff` at the release commit 10000d7, which changes no input of the flow or the ECO.
Runs G, H and I had given the same flow and ECO figures ([runs/13-run-g.rst](runs/13-run-g.rst), [runs/15-release.rst](runs/15-release.rst), [runs/16-eco-fix.rst](runs/16-eco-fix.rst)).
They are timed by `signoff` at SS, TT and FF with 5% OCV, 35 ps of setup and 8 ps of hold uncertainty, the ECO with the updated extraction rules.
Timing, power and IR figures rest on the macros' typical-only views (derated by 10%) and are estimates in that respect.
CI on a clean clone of commit f73688e with an empty HOME passed 9 of 9 steps in 14 minutes (`.ci/run`).

| target | specification | frozen level, run J | kit-update ECO, run J |
|---|---|---|---|
| setup, period 1111 ps | no negative slack | met at every corner and mode, worst +8.4 ps at SS | met, worst +15.3 ps at SS |
| hold at SS, TT and FF | no negative slack | +14.7, +11.3 and +4.9 ps | +17.4, +11.8 and +4.5 ps |
| port-register skew | 5% of the period (55.6 ps) | 29.9 ps at SS | 33.1 ps at SS |
| clock slew at TT | 60 ps | 36.4 ps | 40.3 ps |
| signal slew, capacitance | Liberty limits | met at every corner and mode, worst slew 315.3 of 320 ps at FF, capacitance 18.3 of 23.0 fF | met at every corner and mode, worst slew 312.0 of 320 ps at FF, capacitance 17.7 of 23.0 fF |
| routing, DRC, LVS | clean; no DRC class beyond a stock block's | 0 router violations; routing, DRC (the deck ran on 83 of 414 windows; markers only in rules that stock blocks break too) and LVS pass | the same; every signal net routed again under the updated rules |
| static IR drop per rail | 3% | 2.52% on VDD | 2.52% on VDD |
| power at TT on the workload | | 149.9 mW | 152.4 mW |
| SLVT share | 35% at most | 8.2% | 9.1% |
| banned instances of the kit update | none after the ECO | 21,518 before the ECO | 0 (22,005 swapped to another master, 3,445 cells added, 4 removed, 8,372 moved) |
| outline, pins, macros, power grid | unchanged by the ECO | | unchanged (`[frozen]` table of the sign-off, `make check-frozen-grid`) |
| placed cells | about 50,000 | 62,618 (misses 50,000 +-10%; the FTQ select tree adds about 8,200; the specification's estimate by class is corrected to about 62,500) | 66,059 (misses) |
| die area | 37,600 to 38,400 um2 | 38,379 um2 (222.102 x 172.8 um) | the same |
| starting utilization | 53% | 53.2% by `make check-targets`; the floorplan's own count gives 54.1% | the same |
| aspect ratio, east-west over north-south | 1.3 | 1.293 | the same |
| scan chains | 8 | 8 chains, seven of 1,650 flops and one of 1,651; shift passes on the final netlist | shift passes on the ECO's netlist |
| fetch rate, targets / (cycles - 2 x updates) | 0.99 or more | 1.00 (550 targets, 556 cycles, 3 updates) | the same RTL |
| redirect latency, launch to capture | 5 cycles or fewer | 5 | the same RTL |
| override penalty, s3 and s4 | 2 and 3 cycles | 2 and 3 | the same RTL |
| uBTB entries | 24 to 40 | 24 | |
| signal layers | M1 to M7 | M2 to M7 | M2 to M7 |
| antennas | clean | the kit has no antenna rules | the same |
| RTL coverage, lines and branches | 90% | 100% and 100% | 100% and 100% |
| mutants caught | 26 of 30, and 14 of 20 in control | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 |

## Release 1.0

Release 1.0 is commit 10000d7, with the frozen database and the ECO database that `make signoff` builds from it, and the views of each (`make views`, `make views-eco`).

Closed:
- Both levels give SIGNOFF PASS in one `make signoff` (run J).
- The kit-update ECO leaves no banned instance, keeps the outline, pins, macros and power grid, and meets setup, hold, slew and capacitance under the updated rules. The repair of the routed ECO on its extraction (`make eco-fix`) cleared the slew miss of run H.
- Specification, interface, review table (R1 to R18), reference model and the self-checking testbench (12 runs; resets of 1 to 8 cycles in mid-traffic with accesses in cycles 0 to 2 after each).
- RTL frozen at commit 4817f82. The FTQ entries stand as rows of bit columns in the west strip (`flow/ftq_place.tcl`).
- Clock tree: every macro clock pin has a buffer of its own on a leaf that clocks registers, stray sinks join a nearer leaf and leaf buffers sit at their sinks.
- Setup and hold are met at every corner and mode: the global route repairs with margins for what the route adds, the extracted route is repaired and rerouted in the router's session with the extraction in a session of its own, and threshold swaps that need no new route end the stage (`flow/grt_post.tcl`, `flow/route_repair.tcl`, `flow/vt_swap.tcl`). A net still over the slew limit is split by place (`flow/split_nets.tcl`).
- Flow stages and the scripted steps rerun when the content of their inputs changes (`scripts/flow_stamps.py`, `scripts/step_stamps.py`, tested in CI with planted faults), so a `make signoff` ended by a stop resumes where it was.
- Own checks: four-state simulation, scan shift simulation on the final netlists, floorplan and scan targets, placement checks, the targets that `signoff` does not measure, the kit update's generated files, the frozen grid and macros, the router's marker map and the routing map.

Open:
- The placed-cell count misses 50,000 +-10% at both levels (62,618 and 66,059). Three attempts are on record (runs/14-placed-cells.rst): the uBTB at 24 entries, area-oriented mapping (5,294 more cells at placement) and a clock tree without dummy loads (884 fewer, about 61,700 final, not adopted since the count would still miss). Nothing is padded or cut for the count. So the design is not signed off.
- `signoff run --release` was not run at either level.
- The reroute inside `make eco-fix` does not repeat marker for marker: its first detailed route stops on a pin without an access point, and the route after the fallback depends on how far the threads had got (run J against run I). The result was the same in both runs.
- The reroutes after a repair visit the whole block in their first passes (run G's route repair, run H's ECO round, runs I and J's ECO repair).
- The flow's final report on the ECO reads hold -0.74 ps at FF, because it reads the SPEF once for both corners; the ECO's own extraction and the sign-off run read +4.5 ps.
- The stage stamps do not see flow variables given on make's command line (for example `ABC_AREA=1`), so a build folder used for such a trial must be emptied before a normal run.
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
