# DRU lane partition: sign-off configuration

include = "signoff/dru_lane.limits.toml"
design  = "designs/dru_lane.json"

# The lane holds 25,000 cells and five SRAMs, so every tool gets twice its
# time-out
patience = 2

[[macro]]
name  = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/dru_fault_pkg.sv", "tb/sram_macro_model.sv"]

# Port budgets: 60% of the period outside the lane and 40% inside, in every
# mode. The drivers and load stand for the top's buffers. The result outputs
# carry the load of their nets across the top's strip.
[[timing.port]]
name   = "clk"
driver = "sg13g2_buf_8"

[[timing.port]]
name       = "*"
input_pct  = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver     = "sg13g2_buf_4"
load_ff    = 10
against    = "mean"

[[timing.port]]
name    = "res_*"
load_ff = 300

# The lane holds over 10,000 cells, so its decks run the main rules alone, as
# a release does. The extra rules ran flat for over 20 minutes without an end.
[decks]
extra_rules = false

# The lane alone, with pixel words while bist_hold is high, a word sampled by
# the edge that releases its reset and a frame start at the next edge, which
# the unit never delivers
[[extra_bench]]
top      = "dru_lane_tb"
files    = ["tb/dru_fault_pkg.sv", "tb/dru_lane_tb.sv"]
plusargs = ["+test=bist", "+test=reset", "+test=early_frame"]

# Timing modes: functional first, as the main mode
[[mode]]
name = "func"
sdc  = ["constraints/dru_lane_func.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/dru_lane_bist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dru_lane_shift.sdc"]

# Scan chains are stitched by the flow after global placement. The RTL
# declares the scan ports and ties scan_out low, so the chains are compared
# with scan and test mode off.
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow stitches the chains after global placement and drives scan_out from each chain's last flop"

# rst_n is released by the unit's two-stage synchronizer on the same clock,
# so it reaches the lane synchronous to clk. u_reset retimes its release once
# beside the lane's reset tree, which the reset scheme cannot describe (it
# takes two stages or more, the last feeding nothing but the next).
[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["func"]
reason = "released by the unit's reset synchronizer on clk and retimed once in u_reset, whose output drives the lane's reset tree"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["bist"]
reason = "BIST runs with test_mode low, so the reset takes the same retiming stage as in function"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "in scan test the reset bypasses u_reset and drives every reset pin from the port, held inactive while the chains shift"

# Netlist from synthesis and the routed database of the implementation flow
[files]
synth = "build/flow/dru_lane/results/ihp-sg13g2/dru_lane/base/1_2_yosys.v"
odb   = "build/flow/dru_lane/results/ihp-sg13g2/dru_lane/base/6_final.odb"
gds   = "build/flow/dru_lane/results/ihp-sg13g2/dru_lane/base/6_final.gds"

# The committed text views of the lane equal the ones written from its final
# database (make handoff-views, before sign-off)
[[rebuilt]]
committed = "handoff/dru_lane/*"
built     = "build/handoff_views/dru_lane/*"
