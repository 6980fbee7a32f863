# Eyre-BPU

Eyre-BPU is the decoupled branch prediction unit and 64-entry fetch-target queue of one server core.
It predicts one fetch block of up to 32 bytes per cycle with a 24-entry first-level BTB, overrides it at the third cycle from a banked main BTB and a four-table TAGE, and at the fourth from a three-table ITTAGE and a 16-entry return stack.
It is hardened flat on ASAP7 at 900 MHz with 17 SRAM macros.
The specification is in [doc/specification.rst](doc/specification.rst), the ports and their behaviour in [doc/interface.rst](doc/interface.rst), and what chip integration receives in [doc/integration.rst](doc/integration.rst).

![Final database of run C (commit 4817f82): macros grey, flops blue, clock tree red, clock gates orange, hold delay cells green, other logic light grey; the FTQ entries stand as rows in the west strip](runs/layout.png)

The design is **not signed off**.
Run C of commit 4817f82 was placed, clock-tree synthesized and routed to zero router violations, and its whole `signoff run` passes routing, DRC, LVS, IR drop, power, placement, equivalence, crossings and the function checks on RTL ([runs/09-ftq-array.rst](runs/09-ftq-array.rst)).
A second whole run on the same database, after a bench fix (commit 45ab1ca), ends in SIGNOFF OPEN: 26 checks pass, and the three open classes stand in [signoff/pending](signoff/pending) with their figures and traced causes: setup (-48.4 ps at SS) and hold (-9.8 ps at FF) with no repair after the route, clock slew and port-register skew on tree leaves that also carry a macro clock pin, and signal slew on the FTQ read-index nets.

## Targets and results

Layout and sign-off figures come from run C of commit 4817f82 (RTL frozen at that commit, [runs/09-ftq-array.rst](runs/09-ftq-array.rst)), timed by `signoff` at SS, TT and FF with 5% OCV, 35 ps of setup and 8 ps of hold uncertainty; run B of commit 67ce04c is the earlier pass ([runs/08-routed-pass.rst](runs/08-routed-pass.rst)).
Timing, power and IR figures rest on the macros' typical-only views (derated by 10%) and are estimates in that respect.
Bench, coverage, mutant and gate-level figures come from the second sign-off run and from CI.
CI on a clean clone of commit 1f60aeb passed 8 of 8 steps in 22 minutes at 6 threads, beside other runs; the later commits touch only the README and runs/.

| target | specification | measured | from |
|---|---|---|---|
| setup at SS, 1111 ps | no negative slack at sign-off | -48.4 ps, 28 of 27,860 endpoints (FTQ read into the output register); +1.6 ps placed, +2.7 ps after the tree, -26.3 ps at global route | sign-off, run C |
| hold at SS, TT and FF | no negative slack | -7.1, -5.7 and -9.8 ps on 2 to 8 scan inputs | sign-off, run C |
| port-register skew | 5% of the period (55.6 ps) | 86.7 ps at SS on 3 of 323 port registers (run B: 111.9 ps on 23 of 1,616) | sign-off, run C |
| clock slew at TT | 60 ps | 148.7 ps at 58 of 13,201 clock pins | sign-off, run C |
| signal slew, capacitance | Liberty limits | slew: 86 pins over 320 ps at SS; capacitance met | sign-off, run C |
| fetch rate, targets / (cycles - 2 x updates) | 0.99 or more | 1.00 (550 targets, 556 cycles, 3 updates) | bench, test=workload |
| redirect latency, launch to capture | 5 cycles or fewer | 5 | bench, every accepted redirect |
| override penalty, s3 and s4 | 2 and 3 cycles | 2 and 3 | bench, test=overrides |
| die area | 37,600 to 38,400 um2 | 38,379 um2 (222.102 x 172.8 um) | sign-off goals |
| starting utilization | 53% | 53.2% by `make check-targets`; the floorplan's own count gives 54.1% | `make check-targets`, run C |
| aspect ratio, east-west over north-south | 1.3 | 1.293 | `make check-targets` |
| placed cells | about 50,000 | 58,166 placed, 62,898 final (misses 50,000 +-10%; the FTQ select tree adds about 8,200) | run C |
| uBTB entries | 24 to 40 | 24 | RTL parameter |
| SLVT share | 35% at most | 6.1% placed | `make check-targets`, run C |
| signal layers | M1 to M7 | M2 to M7 | sign-off routing |
| routing, DRC, LVS | clean; no DRC class beyond a stock block's | 0 router violations, 0 shorts, 0 opens; the DRC deck (258 rules) finds no class beyond a stock block's; LVS clean | sign-off, run C |
| scan chains | 8 | 8 chains of 1,650 flops each (13,201 in all) | `make check-scan` |
| static IR drop per rail | 3% | 2.52% on VDD (17.6 mV), 2.33% on VSS, at the FTQ meta macros | sign-off, run C |
| power at TT on the workload | | 149.9 mW, most of it the macros' stated power | sign-off, run C |
| antennas | clean | the kit has no antenna rules | sign-off |
| instances the kit update will ban | reported | 21,549 placed in run C | `make check-targets` |
| RTL coverage, lines and branches | 90% | 100% and 100% | sign-off |
| mutants caught | 26 of 30, and 14 of 20 in control | 30 of 30, 20 of 20 (also with draws 2 and 3) | sign-off |

## Status

Closed:
- Specification, interface, review table (R1 to R18), reference model and the self-checking testbench (12 runs; resets of 1 to 8 cycles in mid-traffic with accesses in cycles 0 to 2 after each).
- RTL frozen at commit 4817f82, with the four changes that run B's reports called for and one that the layout needed: uBTB at 24 entries, the training compare moved to stage A, `rst_n` registered once with the valid outputs gated by that register (port registers fell from 1,616 to 323), the outline as fixed figures, and the FTQ read through a select tree by index bit.
- The FTQ entries stand as rows of bit columns in the west strip (`flow/ftq_place.tcl`). Global routing usage in the FTQ fell from a peak of 1.05 to 0.83 of a layer's tracks, wire from 788,213 to 654,493 um, scan links from 115,609 to 44,631 um, and hold delay cells after the tree from 2,001 to 1,431.
- Detailed routing converges: eight passes, 1 h 47 min at 12 threads, 0 violations. Routing, DRC and LVS pass at sign-off.
- Scan outputs get a port buffer after stitching. Views (GDS, LEF, netlist, SPEF, SDC per mode, Liberty per corner) are written from the routed database.
- Own checks: four-state simulation, scan shift simulation, floorplan and scan targets, placement checks, the targets that `signoff` does not measure, the router's marker map by region (`scripts/drc_map.py`) and the routing map from the global router's guides.

Open:
- No repair runs after the route. The route repair stage (`make route-repair`: extraction, repair of slew, setup and hold, reroute of the touched nets) repaired run C's setup to +0.18 ps and hold to +3.0 ps on extracted parasitics, but its reroute of 102 nets turned into a reroute of every net and was stopped ([runs/09-ftq-array.rst](runs/09-ftq-array.rst)); the repair must run in the router's own session next.
- Clock slew and port-register skew on the tree leaves to which the post-tree hook added a macro clock pin. The hook now gives each macro pin a buffer of its own; at the tree this cut the clock pins over 60 ps at TT from 37 to 20 (worst 135.6 to 76.3 ps, now on a gated branch), but it has not been through a routed run.
- Slew on the select tree's index nets, which placement repaired on estimated wires without margin.
- 62,898 placed cells against the 50,000 +-10% target of `make check-targets`.
- The kit-update ECO has its scripts but has not run on run C's database.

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
| `make route` | the global and detailed route, with repair on the extracted route, the reroute of what it touched and threshold swaps, at 12 threads |
| `make route-vt-eco` | the threshold swaps alone on a routed database, into `5_2_route_vt.odb` |
| `make views` | hand-off views of the final database into `build/views` |
| `make picture` | the layout picture `runs/layout.png` from the newest database |
| `make maps` | the routing map of the final database and the IR maps of the last sign-off run into `runs/` |
| `make kit-update`, `make check-kit-update` | the updated kit from the installed one into `build/eco/kit`, and its check |
| `make eco` | the kit-update ECO on a copy of the final database, with its views, into `build/eco` |
| `make eco-signoff` | the grid check, the targets and the sign-off run of the ECO (`signoff/eyre_bpu_eco.toml`) |
| `make signoff` | the flow to GDS, then the views, the whole sign-off run and the own checks beside the ECO, then the ECO's sign-off; every verdict is kept in `build/status` |

Flow stages rerun when the content of their inputs changes, not their file dates.
Before and after every run of flow stages, `scripts/flow_stamps.py` compares and records a stamp of each stage's inputs: the stage's hook scripts and section of `flow/config.mk`, the RTL, constraints, flow command line and tool versions for synthesis, and the thread count for the detailed route.
Each stamp includes the one of the stage before, so the first changed stage and all later ones are deleted and rerun, while the results of the others get new dates and stay (only the GDS merge repeats on every `finish`, as OpenROAD-flow-scripts has it).
A results folder from before the stamps is deleted in full by its first run, unless `python3 scripts/flow_stamps.py --threads 8 record build/flow/results/asap7/eyre_bpu/base` adopts it, which is correct only if its results come from the checked-out files.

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
