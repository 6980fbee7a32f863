kind = "block"
kit = "asap7"
cells = 93000                  # planned about 70,000 placed cells; 1.5 x 93,000 caps synthesis near twice that

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power at 1.0 GHz: the 900 MHz figures (5, 8 and 2 mW) scaled by frequency and rounded up.
[power]
macro_mw.fakeram_256x64 = 5.6
macro_mw.fakeram_256x128 = 8.9
macro_mw.fakeregfile_64x64 = 2.3

# CLOCKS
# The 1.0 GHz speed grade; scan shift stays at 100 MHz, uncertainty stays at 8 and 35 ps.
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# PORT BUDGETS
# The neighbours' wires do not speed up with the clock, so the outside delays stay at their
# 900 MHz values in picoseconds.

# WEST EDGE, INSTRUCTION FETCH
[[timing.port]]
name = "ifu_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# EAST EDGE, BACKEND
[[timing.port]]
name = "be_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# CLOCK, RESET AND SCAN PORTS
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# OUTLINE
# The same slot of the core floorplan as the 900 MHz block.
[[goal]]
figure = "die_area_um2"
min = 37600
max = 38400

# THROUGHPUT
# The workload run prints FIGURE cycles, targets and updates_changed for one window in which the stages agree.
# Only an update that changes a table entry may hold s1: one target per cycle "less two cycles (read, write)
# per commit update, made only when an entry changes".
[[goal]]
figure = "fetch_rate"
value = "bench_targets / (bench_cycles - 2 * bench_updates_changed)"
min = 0.99

# CORNERS
# Built on the updated kit: its extraction rules are given to each corner by the level's own configuration.
[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"
