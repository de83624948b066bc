{
  "top": "dru",
  "files": [
    "rtl/common/dru_pkg.sv",
    "rtl/common/sram_512x64.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_retime.sv",
    "rtl/lane/lane_input.sv",
    "rtl/lane/hist_slice.sv",
    "rtl/lane/row_store.sv",
    "rtl/lane/median_select.sv",
    "rtl/lane/hole_fill.sv",
    "rtl/lane/lane_output.sv",
    "rtl/lane/bist_collar.sv",
    "rtl/lane/dru_lane.sv",
    "rtl/common/reset_sync.sv",
    "rtl/top/stripe_input.sv",
    "rtl/top/config_decoder.sv",
    "rtl/top/lane_realign.sv",
    "rtl/top/frame_counters.sv",
    "rtl/top/status_packer.sv",
    "rtl/top/bist_controller.sv",
    "rtl/top/stripe_output.sv",
    "rtl/top/dru.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.474,
      "target_ns": 8.474
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "dru_tb",
    "files": [
      "tb/dru_fault_pkg.sv",
      "tb/dru_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=workload",
      "+case=bist",
      "+case=bist_fault +fault_lane=2 +fault_memory=1 +fault_bit=37 +fault_value=1",
      "+case=bist_all +fault_all=1",
      "+case=bist_midstream",
      "+case=reset",
      "+case=config",
      "+case=phase",
      "+case=holes",
      "+case=random1",
      "+case=random2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dru_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "dru_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/dru/config.mk",
    "sdc": [
      "constraints/dru.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
