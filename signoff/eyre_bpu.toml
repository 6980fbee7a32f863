include = "signoff/eyre_bpu.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/eyre_bpu/base/1_2_yosys.v"
odb = "build/fix/flow/results/asap7/eyre_bpu/route_fix/6_final.odb"
gds = "build/fix/flow/results/asap7/eyre_bpu/route_fix/6_final.gds"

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

# COMMITTED VIEWS
# The small hand-off views in views/ must equal the ones that make views writes.
[[rebuilt]]
committed = "views/eyre_bpu/eyre_bpu.lef"
built = "build/views/eyre_bpu.lef"

[[rebuilt]]
committed = "views/eyre_bpu/eyre_bpu_slow.lib"
built = "build/views/eyre_bpu_slow.lib"

[[rebuilt]]
committed = "views/eyre_bpu/eyre_bpu_typical.lib"
built = "build/views/eyre_bpu_typical.lib"

[[rebuilt]]
committed = "views/eyre_bpu/eyre_bpu_fast.lib"
built = "build/views/eyre_bpu_fast.lib"

[[rebuilt]]
committed = "views/eyre_bpu/eyre_bpu_func.sdc"
built = "build/views/eyre_bpu_func.sdc"

[[rebuilt]]
committed = "views/eyre_bpu/eyre_bpu_shift.sdc"
built = "build/views/eyre_bpu_shift.sdc"
