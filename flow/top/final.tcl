# Top fill, final database, netlists, parasitics and figures

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/stage_settings.tcl
source $flow_dir/setup.tcl

read_timing_corners $timing_corners [list $::env(TILE_VIEW_DIR)/mlse_tile_CORNER.lib]
read_db $::env(STAGE_DIR)/route.odb
read_constraints_after_tree
set_kit_rules

filler_placement $filler_cells
global_connect
check_placement
finish_layout final [concat $filler_cells $tap_cell]

extract_corner_parasitics final $view_corners $timing_corners
report_corner_timing final $timing_corners
report_layout_figures final $tap_cell $filler_cells
foreach corner $timing_corners {
  report_clock_balance final $corner $::env(TILE_VIEW_DIR)/mlse_tile_$corner.lib
  report_port_pairs final $corner $::env(TILE_VIEW_DIR)/mlse_tile_$corner.lib
}
