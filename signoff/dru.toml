# DRU top level: sign-off configuration

include = "signoff/dru.limits.toml"
design  = "design.json"

[[macro]]
name  = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/dru_fault_pkg.sv", "tb/sram_macro_model.sv"]
