{
  "top": "mlse_tile",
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
    "rtl/tile/mlse_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mlse_tile_tb",
    "files": [
      "tb/mlse_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=back_to_back",
      "+test=gaps +seed=1",
      "+test=hold",
      "+test=reset",
      "+test=corner",
      "+test=drift",
      "+test=gated",
      "+test=random"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mlse_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "constraints/mlse_tile.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
