{
  "top": "hsd_lane",
  "files": [
    "rtl/hsd_sync.sv",
    "rtl/hsd_sram_512x64.sv",
    "rtl/hsd_clock_gate.sv",
    "rtl/hsd_lane_input.sv",
    "rtl/hsd_lane_correct.sv",
    "rtl/hsd_lane_pack.sv",
    "rtl/hsd_lane_arbiter.sv",
    "rtl/hsd_lane_capture.sv",
    "rtl/hsd_lane_edge.sv",
    "rtl/hsd_lane_window.sv",
    "rtl/hsd_lane_interp.sv",
    "rtl/hsd_lane_divider.sv",
    "rtl/hsd_lane_peak.sv",
    "rtl/hsd_lane_result.sv",
    "rtl/hsd_lane_config.sv",
    "rtl/hsd_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.62,
      "target_ns": 8.62
    },
    {
      "port": "clk_half",
      "period_ns": 17.24,
      "target_ns": 17.24
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_half_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hsd_tb",
    "files": [
      "rtl/hsd_ahb.sv",
      "rtl/hsd_calib.sv",
      "rtl/hsd_clock_gate.sv",
      "rtl/hsd_clocks.sv",
      "rtl/hsd_config_bridge.sv",
      "rtl/hsd_merge.sv",
      "rtl/hsd_out.sv",
      "rtl/hsd_out_fifo.sv",
      "rtl/hsd_sequencer.sv",
      "rtl/hsd_sram_1024x32.sv",
      "rtl/hsd_thickness.sv",
      "rtl/hsd.sv",
      "tb/hsd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_lane0",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=skew",
      "+test=sof_phase",
      "+test=seams",
      "+test=reset_core",
      "+test=reset_ahb",
      "+test=reset_both",
      "+test=bridge_reset",
      "+test=registers",
      "+test=overflow",
      "+test=sof_err",
      "+test=restart"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/hsd_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/hsd_lane/config.mk",
    "sdc": [
      "constraints/hsd_lane_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
