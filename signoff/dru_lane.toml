# DRU lane partition: sign-off configuration

include = "signoff/dru_lane.limits.toml"
design  = "designs/dru_lane.json"

[[macro]]
name  = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/dru_fault_pkg.sv", "tb/sram_macro_model.sv"]

# Port budgets: 60% of the period outside the lane and 40% inside, in every
# mode. The drivers and load stand for the top's buffers.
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

# Netlist from synthesis and the routed database of the implementation flow
[files]
synth = "build/flow/dru_lane/results/ihp-sg13g2/dru_lane/base/1_2_yosys.v"
odb   = "build/flow/dru_lane/results/ihp-sg13g2/dru_lane/base/6_final.odb"
gds   = "build/flow/dru_lane/results/ihp-sg13g2/dru_lane/base/6_final.gds"
