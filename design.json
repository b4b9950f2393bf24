{
  "top": "sfn_echo",
  "files": [
    "rtl/sram_256x48.v",
    "rtl/sram_512x16.v",
    "rtl/clock_gate.v",
    "rtl/sync_cell.v",
    "rtl/reset_sync.v",
    "rtl/sync_reset.v",
    "rtl/frame_ctrl.v",
    "rtl/capture.v",
    "rtl/capture_mem.v",
    "rtl/corr_lane.v",
    "rtl/corr_array.v",
    "rtl/corr_ctrl.v",
    "rtl/accum.v",
    "rtl/profile_mem.v",
    "rtl/cancel_multiply.v",
    "rtl/cancel_search.v",
    "rtl/cancel_decouple.v",
    "rtl/cancel_subtract.v",
    "rtl/cancel.v",
    "rtl/mer_rebuild.v",
    "rtl/mer.v",
    "rtl/ref_mem.v",
    "rtl/result_out.v",
    "rtl/regs.v",
    "rtl/ring_node.v",
    "rtl/ring_bridge.v",
    "rtl/mbist.v",
    "rtl/sfn_echo.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.4,
      "target_ns": 7.4
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sfn_echo_tb",
    "files": [
      "tb/mem_fault_pkg.sv",
      "tb/sfn_echo_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +period_ns=7.40",
      "+test=backpressure +seed=2 +period_ns=7.40",
      "+test=resets +seed=3 +period_ns=7.40",
      "+test=ring +seed=4 +period_ns=7.40",
      "+test=ring +seed=9 +period_ns=7.40",
      "+test=markers +seed=5 +period_ns=7.40",
      "+test=image +seed=6 +period_ns=7.40",
      "+test=saturate +seed=7 +period_ns=7.40",
      "+test=long +seed=8 +period_ns=7.40",
      "+test=ratio +seed=10 +period_ns=7.40",
      "+test=ring_reset +seed=11 +period_ns=7.40",
      "+test=selftest +seed=12 +period_ns=7.40"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sfn_echo_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
