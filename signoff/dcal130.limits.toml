kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# the 130 MHz grade: function, outline and pins of metal revision 1
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.69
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

# the drive bus on the north edge and the probe output keep the drive bus revision's budgets
[[timing.port]]
name = "drv_*"
modes = ["func"]
input_ns = [0.0, 4.35]

[[timing.port]]
name = "prb_*"
modes = ["func"]
output_ns = [0.0, 4.35]

[[timing.port]]
name = "obs_*"
modes = ["func"]
input_ns = [0.0, 4.35]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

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

# the outline of the released revisions, 2,619 by 1,746 um
[[goal]]
figure = "die_area_um2"
max = 4573000
