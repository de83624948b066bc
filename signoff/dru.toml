# DRU top level: sign-off configuration

include = "signoff/dru.limits.toml"
design  = "design.json"

# The unit holds four routed lanes, so every tool gets three times its
# time-out
patience = 3

[[macro]]
name  = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/dru_fault_pkg.sv", "tb/sram_macro_model.sv"]

# The lane partition as a hardened block, with the final views of its own
# flow and its full sign-off run
[[macro]]
name   = "dru_lane"
lef    = "build/flow/dru_lane/results/ihp-sg13g2/dru_lane/base/dru_lane.lef"
gds    = "build/flow/dru_lane/results/ihp-sg13g2/dru_lane/base/6_final.gds"
report = "build/signoff/dru_lane/report.json"
lib    = { slow = "build/flow/dru_lane/results/ihp-sg13g2/dru_lane/base/dru_lane_slow.lib", typical = "build/flow/dru_lane/results/ihp-sg13g2/dru_lane/base/dru_lane_typ.lib", fast = "build/flow/dru_lane/results/ihp-sg13g2/dru_lane/base/dru_lane_fast.lib" }

# The unit is fed at both ends of each TopMetal2 strap, on the west and east
# edges of the die
[power]
sources.VDD = [
  ["TopMetal2",    2.0,   63.78], ["TopMetal2", 4938.0,   63.78],
  ["TopMetal2",    2.0,  143.78], ["TopMetal2", 4938.0,  143.78],
  ["TopMetal2",    2.0,  223.78], ["TopMetal2", 4938.0,  223.78],
  ["TopMetal2",    2.0,  303.78], ["TopMetal2", 4938.0,  303.78],
  ["TopMetal2",    2.0,  383.78], ["TopMetal2", 4938.0,  383.78],
  ["TopMetal2",    2.0,  463.78], ["TopMetal2", 4938.0,  463.78],
  ["TopMetal2",    2.0,  543.78], ["TopMetal2", 4938.0,  543.78],
  ["TopMetal2",    2.0,  623.78], ["TopMetal2", 4938.0,  623.78],
  ["TopMetal2",    2.0,  703.78], ["TopMetal2", 4938.0,  703.78],
  ["TopMetal2",    2.0,  783.78], ["TopMetal2", 4938.0,  783.78],
  ["TopMetal2",    2.0,  863.78], ["TopMetal2", 4938.0,  863.78],
  ["TopMetal2",    2.0,  943.78], ["TopMetal2", 4938.0,  943.78],
  ["TopMetal2",    2.0, 1023.78], ["TopMetal2", 4938.0, 1023.78],
  ["TopMetal2",    2.0, 1103.78], ["TopMetal2", 4938.0, 1103.78],
  ["TopMetal2",    2.0, 1183.78], ["TopMetal2", 4938.0, 1183.78],
  ["TopMetal2",    2.0, 1263.78], ["TopMetal2", 4938.0, 1263.78],
  ["TopMetal2",    2.0, 1343.78], ["TopMetal2", 4938.0, 1343.78],
  ["TopMetal2",    2.0, 1423.78], ["TopMetal2", 4938.0, 1423.78],
  ["TopMetal2",    2.0, 1503.78], ["TopMetal2", 4938.0, 1503.78],
  ["TopMetal2",    2.0, 1583.78], ["TopMetal2", 4938.0, 1583.78],
  ["TopMetal2",    2.0, 1663.78], ["TopMetal2", 4938.0, 1663.78],
  ["TopMetal2",    2.0, 1743.78], ["TopMetal2", 4938.0, 1743.78],
  ["TopMetal2",    2.0, 1823.78], ["TopMetal2", 4938.0, 1823.78],
  ["TopMetal2",    2.0, 1903.78], ["TopMetal2", 4938.0, 1903.78]
]
sources.VSS = [
  ["TopMetal2",    2.0,   23.78], ["TopMetal2", 4938.0,   23.78],
  ["TopMetal2",    2.0,  103.78], ["TopMetal2", 4938.0,  103.78],
  ["TopMetal2",    2.0,  183.78], ["TopMetal2", 4938.0,  183.78],
  ["TopMetal2",    2.0,  263.78], ["TopMetal2", 4938.0,  263.78],
  ["TopMetal2",    2.0,  343.78], ["TopMetal2", 4938.0,  343.78],
  ["TopMetal2",    2.0,  423.78], ["TopMetal2", 4938.0,  423.78],
  ["TopMetal2",    2.0,  503.78], ["TopMetal2", 4938.0,  503.78],
  ["TopMetal2",    2.0,  583.78], ["TopMetal2", 4938.0,  583.78],
  ["TopMetal2",    2.0,  663.78], ["TopMetal2", 4938.0,  663.78],
  ["TopMetal2",    2.0,  743.78], ["TopMetal2", 4938.0,  743.78],
  ["TopMetal2",    2.0,  823.78], ["TopMetal2", 4938.0,  823.78],
  ["TopMetal2",    2.0,  903.78], ["TopMetal2", 4938.0,  903.78],
  ["TopMetal2",    2.0,  983.78], ["TopMetal2", 4938.0,  983.78],
  ["TopMetal2",    2.0, 1063.78], ["TopMetal2", 4938.0, 1063.78],
  ["TopMetal2",    2.0, 1143.78], ["TopMetal2", 4938.0, 1143.78],
  ["TopMetal2",    2.0, 1223.78], ["TopMetal2", 4938.0, 1223.78],
  ["TopMetal2",    2.0, 1303.78], ["TopMetal2", 4938.0, 1303.78],
  ["TopMetal2",    2.0, 1383.78], ["TopMetal2", 4938.0, 1383.78],
  ["TopMetal2",    2.0, 1463.78], ["TopMetal2", 4938.0, 1463.78],
  ["TopMetal2",    2.0, 1543.78], ["TopMetal2", 4938.0, 1543.78],
  ["TopMetal2",    2.0, 1623.78], ["TopMetal2", 4938.0, 1623.78],
  ["TopMetal2",    2.0, 1703.78], ["TopMetal2", 4938.0, 1703.78],
  ["TopMetal2",    2.0, 1783.78], ["TopMetal2", 4938.0, 1783.78],
  ["TopMetal2",    2.0, 1863.78], ["TopMetal2", 4938.0, 1863.78],
  ["TopMetal2",    2.0, 1943.78], ["TopMetal2", 4938.0, 1943.78]
]

# Scan chains through the unit's own flops are stitched by the flow after
# global placement. The RTL declares the scan ports and ties scan_out[3:0]
# low, so the chains are compared with scan and test mode off.
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow stitches the unit's chains after global placement and drives scan_out[3:0] from each chain's last flop"

# rst_n is released by the two-stage reset synchronizer u_reset_sync. In
# scan test the reset bypasses it.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "released through the two-stage synchronizer u_reset_sync"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["bist"]
reason = "BIST runs with test_mode low, so the reset takes the synchronizer as in function"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "in scan test the reset bypasses u_reset_sync and drives every reset pin from the port, held inactive while the chains shift"

# Status packets leave on output stripe 0 alone (DRU Interface
# Specification, section 6.3), so the packet flags of stripes 1 to 3 are held
# low
[[allow]]
what   = "constant_output"
names  = ["out1_packet", "out2_packet", "out3_packet"]
reason = "status packets leave on stripe 0 only; the other stripes' packet flags are held low by design"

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
