rtl/common/mlse_pkg.sv
rtl/common/mlse_sin_table.sv
rtl/common/mlse_clock_gate.sv
rtl/common/mlse_sync2.sv
rtl/common/mlse_reset_sync.sv
rtl/tile/tile_axis_slicer.sv
rtl/tile/tile_branch_metric.sv
rtl/tile/tile_acs.sv
rtl/tile/tile_rotator.sv
rtl/tile/tile_sample_rf.sv
rtl/tile/tile_decision_rf.sv
rtl/tile/tile_traceback.sv
rtl/tile/tile_ctrl.sv
rtl/tile/mlse_tile.sv
tb/mlse_tile_tb.sv
