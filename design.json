{
  "top": "dru",
  "files": [
    "rtl/common/dru_pkg.sv",
    "rtl/common/sram_512x64.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/reset_retime.sv",
    "rtl/lane/dru_lane.sv",
    "rtl/top/dru.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 8.474, "target_ns": 8.474}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "dru_tb",
    "files": ["tb/dru_fault_pkg.sv", "tb/dru_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+case=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/dru_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/dru/config.mk", "sdc": ["constraints/dru.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
