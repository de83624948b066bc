# DRU lane partition, 130 MHz grade: the specification's limits

kind = "block"
kit  = "ihp-sg13g2"

# Twice the planned 17,000 cells of one lane
cells = 34000

[limits]
# The 3% static drop per rail is shared with the top level
ir_drop_pct = 1.5

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# Scan shift first, because the first entry that matches binds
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

# Outline: the die at which the lane's routed content at RTL freeze fills 52%
# of its core (DRU Specification, outline at RTL freeze: 1228.2 um by
# 1868.2 um, 2,294,647 um2), within about one point of utilization either way
[[goal]]
figure = "die_area_um2"
min    = 2250000
max    = 2340000
