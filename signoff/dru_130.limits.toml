# DRU top level, 130 MHz grade: the specification's limits

kind = "block"
kit  = "ihp-sg13g2"

# Twice the planned 12,000 cells of the top's own logic
cells = 24000

[limits]
# The 3% static drop per rail is shared with the lane partitions
ir_drop_pct = 1.5

[routing]
top_layer        = "TopMetal1"
top_supply_layer = "TopMetal2"

# Clock: scan shift first, because the first entry that matches binds
[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "clk"
modes          = ["func", "bist"]
period_ns      = 7.692
uncertainty_ns = [0.05, 0.25]

# Ports: the clock driver first, then scan shift, then the stripe budgets
[[timing.port]]
name   = "clk"
driver = "sg13g2_buf_8"

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 10
against   = "mean"

[[timing.port]]
name      = "*"
modes     = ["func", "bist"]
input_ns  = [0.0, 3.8]
output_ns = [0.0, 3.4]
driver    = "sg13g2_buf_4"
load_ff   = 10
against   = "mean"

# Throughput for 1920x1080 at 120 frames/s, latency and BIST length, from
# the testbench's FIGURE lines
[[goal]]
figure = "bench_mpixels_per_s"
min    = 248.9

[[goal]]
figure = "bench_latency_cycles"
max    = 16

[[goal]]
figure = "bench_bist_cycles"
max    = 6000

# Outline: the unit around four lanes at 52% utilization, with the 40 um
# channels, the south strip and the margins (DRU Specification, outline at
# RTL freeze: 5093.0 um by 2038.2 um, 10,380,675 um2), within the same band
[[goal]]
figure = "die_area_um2"
min    = 10190000
max    = 10580000
