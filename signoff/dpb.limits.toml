# Converter bank limits

kind = "block"
kit = "ihp-sg13g2"

# ceiling, twice the planned 100,000 cells
cells = 200000

# static drop 2% at 1.25 times full-load power, measured at full-load power
[limits]
ir_drop_pct = 1.6

# signals on Metal1 to Metal5, grid up to TopMetal1
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# full-load window of the workload
[power]
workload = "test=workload"
from_ns = "full_start_ns"
to_ns = "full_end_ns"

# core clock, 130 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.692
uncertainty_ns = [0.05, 0.231]

# APB clock, 50 MHz
[[timing.clock]]
name = ["apb_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# scan shift, 25 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# solver link
[[timing.port]]
name = ["link_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# time base
[[timing.port]]
name = ["step_strobe"]
modes = ["func"]
input_ns = [0.0, 3.1]

# APB
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# chip-level driver and load
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 15.0

# throughput: a full-load step, strobe to its last write-back and returned current
[[goal]]
figure = "bench_step_cycles"
max = 2600

# outline at 62% utilization, aspect 1.5:1: 2.92 mm2 of cells and SRAMs
# placed in release 1.5 (spare cells and the 160 MHz grade's repair in)
# needs a 4.70 mm2 core and a die of about 4.84 mm2; the bound admits
# utilization down to about 61.5%
[[goal]]
figure = "die_area_um2"
max = 4890000
