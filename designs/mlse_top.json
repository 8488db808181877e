{
  "top": "mlse_top",
  "files": [
    "rtl/common/mlse_pkg.sv",
    "rtl/common/mlse_sin_table.sv",
    "rtl/common/mlse_clock_gate.sv",
    "rtl/common/mlse_sync2.sv",
    "rtl/common/mlse_reset_sync.sv",
    "rtl/tile/tile_axis_slicer.sv",
    "rtl/tile/tile_branch_metric.sv",
    "rtl/tile/tile_acs.sv",
    "rtl/tile/tile_rotator.sv",
    "rtl/tile/tile_sample_rf.sv",
    "rtl/tile/tile_decision_rf.sv",
    "rtl/tile/tile_traceback.sv",
    "rtl/tile/tile_ctrl.sv",
    "rtl/tile/mlse_tile.sv",
    "rtl/top/mlse_top_pkg.sv",
    "rtl/top/mlse_coarse_derotator.sv",
    "rtl/top/mlse_input_stage.sv",
    "rtl/top/mlse_window_buffer.sv",
    "rtl/top/mlse_scheduler.sv",
    "rtl/top/mlse_row_bus.sv",
    "rtl/top/mlse_order_queue.sv",
    "rtl/top/mlse_collector.sv",
    "rtl/top/mlse_config_ring.sv",
    "rtl/top/mlse_config_dsp.sv",
    "rtl/top/mlse_dsp_reset.sv",
    "rtl/top/mlse_pass_stage.sv",
    "rtl/top/mlse_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "clk_ring",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_dsp_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "mlse_top_tb",
    "files": [
      "tb/mlse_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=config_update",
      "+test=update_spacing",
      "+test=reset_dsp",
      "+test=reset_ring",
      "+test=reset_order",
      "+test=reset_both",
      "+test=idle_wake",
      "+test=backpressure",
      "+test=drift",
      "+test=random"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mlse_model.py",
  "macros": [
    "mlse_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "constraints/mlse_top.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ]
}
