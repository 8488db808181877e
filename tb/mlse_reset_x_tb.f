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
rtl/top/mlse_top_pkg.sv
rtl/top/mlse_coarse_derotator.sv
rtl/top/mlse_input_stage.sv
rtl/top/mlse_window_buffer.sv
rtl/top/mlse_scheduler.sv
rtl/top/mlse_row_bus.sv
rtl/top/mlse_order_queue.sv
rtl/top/mlse_collector.sv
rtl/top/mlse_config_ring.sv
rtl/top/mlse_config_dsp.sv
rtl/top/mlse_dsp_reset.sv
rtl/top/mlse_pass_stage.sv
rtl/top/mlse_top.sv
tb/models/ICGx2_ASAP7_75t_L.sv
tb/mlse_reset_x_tb.sv
