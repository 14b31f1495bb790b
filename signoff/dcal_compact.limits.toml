kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3

# power is reported on the low-power revision's basis: the whole workload run in func at the typical corner
[power]
workload = "+test=workload"
mode = "func"
corner = "typ_1p20V_25C"
from_ns = 0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# the compact revision: the low-power revision's function, clocks and port budgets at 115 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.70
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# scan shift and scan capture (test_mode high, scan_en low) run both clocks from the tester at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# the drive bus revision's budgets, with the low-power revision's drivers and loads, which the power figure depends on
[[timing.port]]
name = "drv_*"
modes = ["func"]
input_ns = [0.0, 4.35]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "prb_*"
modes = ["func"]
output_ns = [0.0, 4.35]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "obs_*"
modes = ["func"]
input_ns = [0.0, 4.35]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bench_sample_rate_pct"
min = 100

[[goal]]
figure = "bench_max_update_cycles"
max = 1500

# a 3:2 die of at most 90% of the released outline's 4,572,774 um2
[[goal]]
figure = "die_area_um2"
max = 4115496

# the whole workload run, about 552 us as for the low-power revision, not a window of it
[[goal]]
figure = "workload_ns"
min = 550000
