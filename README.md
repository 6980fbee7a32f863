# Eyre-BPU

Eyre-BPU is the decoupled branch prediction unit and 64-entry fetch-target queue of one server core.
It predicts one fetch block of up to 32 bytes per cycle with a 32-entry first-level BTB, overrides it at the third cycle from a banked main BTB and a four-table TAGE, and at the fourth from a three-table ITTAGE and a 16-entry return stack.
It is hardened flat on ASAP7 at 900 MHz with 17 SRAM macros and about 50,000 placed cells.
The specification is in [doc/specification.rst](doc/specification.rst), the ports and their behaviour in [doc/interface.rst](doc/interface.rst).

![Routed database of commit 67ce04c after the router's first pass: macros grey, flops blue, clock tree red, clock gates orange, hold delay cells green, other logic light grey](runs/layout.png)

The design is **not signed off**.
It has been placed, clock-tree synthesized, routed through the detailed router's first pass and streamed to GDS at full size, and a whole `signoff run` has been made on that database ([runs/08-routed-pass.rst](runs/08-routed-pass.rst)).
Every check that failed is listed with its figure and cause in [signoff/pending](signoff/pending).
The router's first pass leaves 38,466 violations, so routing, DRC and LVS fail, and timing rests on the parasitics of a route with shorts.

## Targets and results

Layout and sign-off figures come from run B of commit 67ce04c ([runs/08-routed-pass.rst](runs/08-routed-pass.rst)), timed by `signoff` at SS, TT and FF with 5% OCV, 35 ps of setup and 8 ps of hold uncertainty.
Figures that rest on the macros' typical-only views are estimates.
Bench, coverage and mutant figures come from a run of the CI script on a clean clone of commit 28ea6cd, which passed 6 of 6 steps in 17 minutes at 6 threads, and agree with the sign-off run.

| target | specification | measured | from |
|---|---|---|---|
| setup at SS, 1111 ps | no negative slack at sign-off | -131.6 ps, 65 of 29,020 endpoints (training queue count); +3.3 ps placed, +0.1 ps after the tree, -68.9 ps at global route | sign-off, runs/08 |
| hold at SS and FF | no negative slack | +0.8 ps at SS; -5.6 ps at FF on 2 endpoints (ITTAGE write data) | sign-off |
| port-register skew | 5% of the period | 111.9 ps at SS on 23 of 1,616 port registers | sign-off |
| fetch rate, targets / (cycles - 2 x updates) | 0.99 or more | 1.00 (550 targets, 556 cycles, 3 updates) | bench, test=workload |
| redirect latency, launch to capture | 5 cycles or fewer | 5 | bench, every accepted redirect |
| override penalty, s3 and s4 | 2 and 3 cycles | 2 and 3 | bench, test=overrides |
| starting utilization | 53% | 52.3% | `make check-targets` |
| aspect ratio, east-west over north-south | 1.3 | 1.293 | `make check-targets` |
| placed cells | about 50,000 | 50,563 placed; 56,020 after the tree; 56,338 final (misses 50,000 +-10%) | runs/08 |
| hold delay cells after the tree | 4,000 to 7,000 by estimate | 2,001; 2,190 final | runs/08 |
| uBTB entries | 24 to 40 | 32 | RTL parameter |
| utilization | | 55% placed, 56.7% final | sign-off |
| SLVT share | 35% at most | 9.7% | `make check-targets` |
| signal layers | M1 to M7 | M2 to M7 | sign-off routing |
| scan chains | 8 | 8 of 1,721 or 1,722 flops, shift test passes on the routed netlist | `make check-scan` |
| static IR drop per rail | 3% | 2.53% on VDD (17.7 mV) | sign-off |
| power at TT on the workload | | 144.7 mW, 132.1 mW of it the macros' stated power | sign-off |
| DRC, LVS, routing | clean | 1,968 DRC markers in 83 of 414 windows, 1,011 LVS shorts, 23,844 router markers: the route stops after its first pass | sign-off |
| antennas | clean | the kit has no antenna rules | sign-off |
| instances the kit update will ban | reported | 17,481 | `make check-targets` |
| RTL coverage, lines and branches | 90% | 100% and 100% | CI and sign-off |
| mutants caught | 26 of 30, and 14 of 20 in control | 30 of 30, 20 of 20 | CI and sign-off |

## Status

Closed:
- Specification, interface, review table, reference model and the self-checking testbench (12 runs, one of them three directed tests of review findings R15 to R17, each compared with the model in every cycle).
- The whole RTL at full size, including all 17 macros, clock gates and scan ports. A restart now keeps the entries that queued commits name (R15).
- Constraints by mode, and the flow through detailed placement with timing repair at SS and FF on a scripted floorplan, macro placement, pins and power grid, with eight scan chains stitched by clock branch and location.
- Clock tree with the macro clock pins on the register tree, the gated branches reported by the post-tree hook, and setup and hold repaired with capped effort ([runs/05-clock-tree.rst](runs/05-clock-tree.rst), [runs/06-first-full-pass.rst](runs/06-first-full-pass.rst)).
- Global routing on M2 to M7 without overflow, with M2 and M3 reserved for the detailed router, which halved its first pass ([runs/08-routed-pass.rst](runs/08-routed-pass.rst)).
- GDS, the final report with extraction, `make views` on the routed database, and a whole sign-off run with its misses in `signoff/pending`.
- Own checks: four-state simulation, scan shift simulation (on the routed netlist too), floorplan and scan targets, placement checks and the targets that `signoff` does not measure. `make picture` and `make maps` for the layout picture and the routing and IR maps.

Open:
- Detailed routing stops after the router's first pass, with 38,466 violations, because its second pass takes about an hour and a half on the crowded FTQ array. The routing map shows the FTQ array at up to 74% of a layer's tracks, twice the rest of the block. Placing the FTQ as rows by entry is the next step, for the routing, the gated clock branches and the scan wire ([runs/07-scan-groups-trial.rst](runs/07-scan-groups-trial.rst)).
- Timing misses by 131.6 ps at SS on the training paths, which already missed at global route, and hold by 5.6 ps at FF on two macro write-data pins. No repair runs after the route yet. Port-register skew, clock slew at TT, signal slew and capacitance, and two scan outputs without a port buffer fail too; their causes are listed in `signoff/pending` where known.
- 56,338 placed cells against the 50,000 +-10% target of `make check-targets`.
- The kit-update ECO.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only a run that ends in SIGNOFF PASS is signed off.
It also uses OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD and Yosys (with `read_slang`), the ASAP7 kit in `$PDK_ROOT`, Verilator, Icarus Verilog and KLayout.

## Commands

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the function checks with coverage and mutants, the four-state simulation, the flow through global placement with its own checks and the floorplan targets, `signoff run --early` on the placed database, and the own checks on bad inputs.
It prints `N passed, N failed`.

| command | what it does |
|---|---|
| `make bench` | lock, design and bench checks of `signoff` |
| `make mutants`, `make coverage` | the mutant and coverage checks |
| `make synth`, `make floorplan`, `make place` | the flow into `build/flow` |
| `make place-ci` | the flow through global placement with its checks |
| `make trial-route` | global route of the repaired placement before the tree, for congestion |
| `make trial-cts` | clock tree on the repaired placement without repair, with the gated-branch report |
| `make check-floorplan`, `make check-fourstate`, `make check-targets` | own checks |
| `make flow-STAGE` | any stage of OpenROAD-flow-scripts, for example `make flow-cts` |
| `make views` | hand-off views of the final database into `build/views` |
| `make picture` | the layout picture `runs/layout.png` from the newest database |
| `make maps` | the routing map of the final database and the IR maps of the last sign-off run into `runs/` |
| `make kit-update`, `make check-kit-update` | the updated kit from the installed one into `build/eco/kit`, and its check |
| `make eco` | the kit-update ECO on a copy of the final database, into `build/eco` |
| `make eco-signoff` | the grid check, the targets and the sign-off run of the ECO (`signoff/eyre_bpu_eco.toml`) |
| `make signoff` | the flow to GDS, the views, the whole sign-off run and the own checks, then the ECO and its sign-off |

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
