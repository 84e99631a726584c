{
  "top": "correlator",
  "files": [
    "rtl/correlator_pkg.sv",
    "rtl/accumulator.sv",
    "rtl/butterfly.sv",
    "rtl/clock_gate.sv",
    "rtl/correlator.sv",
    "rtl/cross_multiplier.sv",
    "rtl/fft_engine.sv",
    "rtl/frame_control.sv",
    "rtl/inverse_fft.sv",
    "rtl/power_detector.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_node.sv",
    "rtl/sample_input.sv",
    "rtl/settings_control.sv",
    "rtl/settings_crossing.sv",
    "rtl/sram_1p_512x32.sv",
    "rtl/sram_1p_512x64.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/status_crossing.sv",
    "rtl/steering.sv",
    "rtl/sync_cell.sv",
    "rtl/twiddle_table.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.33,
      "target_ns": 8.33
    },
    {
      "port": "ring_clk",
      "period_ns": 33.3,
      "target_ns": 33.3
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
    "top": "correlator_tb",
    "files": [
      "tb/correlator_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=epoch_phases",
      "+test=errors",
      "+test=dropped_pass",
      "+test=stall",
      "+test=period_64",
      "+test=saturation",
      "+test=resets",
      "+test=minimum_resets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/correlator_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": null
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
