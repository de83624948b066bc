# DRU top level: sign-off configuration

include = "signoff/dru.limits.toml"
design  = "design.json"

[[macro]]
name  = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/dru_fault_pkg.sv", "tb/sram_macro_model.sv"]

# The lane partition as a hardened block, with the views of its own flow
[[macro]]
name = "dru_lane"
lef  = "build/flow/dru_lane/results/ihp-sg13g2/dru_lane/base/dru_lane.lef"
gds  = "build/flow/dru_lane/results/ihp-sg13g2/dru_lane/base/6_final.gds"
lib  = { slow = "build/flow/dru_lane/results/ihp-sg13g2/dru_lane/base/dru_lane_slow.lib", typical = "build/flow/dru_lane/results/ihp-sg13g2/dru_lane/base/dru_lane_typ.lib", fast = "build/flow/dru_lane/results/ihp-sg13g2/dru_lane/base/dru_lane_fast.lib" }

# Timing modes: functional first, as the main mode
[[mode]]
name = "func"
sdc  = ["constraints/dru_func.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/dru_bist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dru_shift.sdc"]

# Netlist from synthesis and the routed database of the implementation flow
[files]
synth = "build/flow/dru/results/ihp-sg13g2/dru/base/1_2_yosys.v"
odb   = "build/flow/dru/results/ihp-sg13g2/dru/base/6_final.odb"
gds   = "build/flow/dru/results/ihp-sg13g2/dru/base/6_final.gds"
