{
  "top": "channel_estimator",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_512x64.sv",
    "rtl/macro_arbiter.sv",
    "rtl/carrier_memories.sv",
    "rtl/input_capture.sv",
    "rtl/reference_sequence.sv",
    "rtl/decision_remapper.sv",
    "rtl/update_control.sv",
    "rtl/update_lane.sv",
    "rtl/impulse_detector.sv",
    "rtl/export_buffer.sv",
    "rtl/commit_export.sv",
    "rtl/apb_registers.sv",
    "rtl/config_crossing.sv",
    "rtl/core_registers.sv",
    "rtl/channel_estimator.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ce_tb",
    "files": [
      "model/ce_model.sv",
      "tb/ce_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=sustained",
      "+test=training",
      "+test=banks",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=pacing",
      "+test=backpressure",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4",
      "+test=random +seed=5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ce_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/channel_estimator_flow.sdc"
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
