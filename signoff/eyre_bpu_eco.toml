include = "signoff/eyre_bpu_eco.limits.toml"
design = "design.json"
patience = 4

# The ECO works on the frozen routed database, so synthesis is the frozen design's.
[files]
synth = "build/flow/results/asap7/eyre_bpu/base/1_2_yosys.v"
odb = "build/eco/flow/results/asap7/eyre_bpu/eco_fix/6_final.odb"
gds = "build/eco/flow/results/asap7/eyre_bpu/eco_fix/6_final.gds"

# FROZEN
# Signals are rerouted on M2 to M7, so only the layers above them are held here. The grid's shapes on
# M1 to M7 and the macros' places are compared by make check-frozen-grid.
[frozen]
start = "build/fix/flow/results/asap7/eyre_bpu/route_fix/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "kit update after first sign-off: banned cells replaced in place, grid, pins and outline kept"

# CORNERS
# Every corner is extracted with the updated rules that make kit-update writes.
[[corner]]
name = "SS"
rcx = "build/eco/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/eco/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/eco/kit/rcx_patterns.rules"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/eyre_bpu.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eyre_bpu.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"

# OWN CHECKS, EACH SEEN TO FAIL ON A PLANTED FAULT
[[fault]]
patch = "tests/faults/credit_count_without_reset.patch"
command = "scripts/check_fourstate.sh"
says = "FOURSTATE FAIL"

[[fault]]
name = "kit_m8_raised"
build = "tests/cases/kit_rc_fault.sh m8 $FLOW_HOME/platforms/asap7 build/eco/kit"
command = "python3 eco/check_kit.py $FLOW_HOME/platforms/asap7/setRC.tcl build/eco/kit/setRC.tcl $FLOW_HOME/platforms/asap7/rcx_patterns.rules build/eco/kit/rcx_patterns.rules"
says = "KIT CHECK FAIL"

# COMMITTED VIEWS
# The small hand-off views in views/ must equal the ones that make views writes.
[[rebuilt]]
committed = "views/eyre_bpu_eco/eyre_bpu.lef"
built = "build/eco/views/eyre_bpu.lef"

[[rebuilt]]
committed = "views/eyre_bpu_eco/eyre_bpu_slow.lib"
built = "build/eco/views/eyre_bpu_slow.lib"

[[rebuilt]]
committed = "views/eyre_bpu_eco/eyre_bpu_typical.lib"
built = "build/eco/views/eyre_bpu_typical.lib"

[[rebuilt]]
committed = "views/eyre_bpu_eco/eyre_bpu_fast.lib"
built = "build/eco/views/eyre_bpu_fast.lib"

[[rebuilt]]
committed = "views/eyre_bpu_eco/eyre_bpu_func.sdc"
built = "build/eco/views/eyre_bpu_func.sdc"

[[rebuilt]]
committed = "views/eyre_bpu_eco/eyre_bpu_shift.sdc"
built = "build/eco/views/eyre_bpu_shift.sdc"
