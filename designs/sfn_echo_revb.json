{
  "top": "sfn_echo",
  "files": [
    "build/revb/rtl/sram_256x48.v",
    "build/revb/rtl/sram_512x16.v",
    "build/revb/rtl/clock_gate.v",
    "build/revb/rtl/sync_cell.v",
    "build/revb/rtl/reset_sync.v",
    "build/revb/rtl/sync_reset.v",
    "build/revb/rtl/frame_ctrl.v",
    "build/revb/rtl/capture.v",
    "build/revb/rtl/capture_mem.v",
    "build/revb/rtl/corr_lane.v",
    "build/revb/rtl/corr_array.v",
    "build/revb/rtl/corr_ctrl.v",
    "build/revb/rtl/accum.v",
    "build/revb/rtl/profile_mem.v",
    "build/revb/rtl/cancel_multiply.v",
    "build/revb/rtl/cancel_search.v",
    "build/revb/rtl/cancel_decouple.v",
    "build/revb/rtl/cancel_subtract.v",
    "build/revb/rtl/cancel.v",
    "build/revb/rtl/mer_rebuild.v",
    "build/revb/rtl/mer.v",
    "build/revb/rtl/ref_mem.v",
    "build/revb/rtl/result_out.v",
    "build/revb/rtl/regs.v",
    "build/revb/rtl/ring_node.v",
    "build/revb/rtl/ring_bridge.v",
    "build/revb/rtl/mbist.v",
    "build/revb/rtl/sfn_echo.v"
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
      "+test=workload +period_ns=7.40 +revision=B",
      "+test=backpressure +seed=2 +period_ns=7.40 +revision=B",
      "+test=resets +seed=3 +period_ns=7.40 +revision=B",
      "+test=ring +seed=4 +period_ns=7.40 +revision=B",
      "+test=ring +seed=9 +period_ns=7.40 +revision=B",
      "+test=markers +seed=5 +period_ns=7.40 +revision=B",
      "+test=image +seed=6 +period_ns=7.40 +revision=B",
      "+test=saturate +seed=7 +period_ns=7.40 +revision=B",
      "+test=long +seed=8 +period_ns=7.40 +revision=B",
      "+test=ratio +seed=10 +period_ns=7.40 +revision=B",
      "+test=ring_reset +seed=11 +period_ns=7.40 +revision=B",
      "+test=selftest +seed=12 +period_ns=7.40 +revision=B"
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
