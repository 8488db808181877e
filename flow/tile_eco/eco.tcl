# Tile metal-only change on the released layout, from the change list

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/floorplan_settings.tcl
source $flow_dir/stage_settings.tcl
source $flow_dir/setup.tcl
source $flow_dir/eco_common.tcl

# released layout and its parasitics
start_eco_clock
read_timing_corners $timing_corners
read_db $::env(ECO_START_DIR)/final.odb
read_constraints_after_tree
set_kit_rules
set_clock_wire_rc $clock_wire_layer
foreach corner $timing_corners {
  read_spef -corner $corner $::env(ECO_START_DIR)/final_$corner.spef
}
set changes [read_eco_changes $::env(ECO_FILE)]
report_step_time eco read
report_eco_slack eco before $changes
set cells_before [cell_snapshot]
set wires_before [wire_snapshot]
report_step_time eco timing_before

# edits
set statuses [lock_cells]
global_route -start_incremental
set touched [apply_eco_changes eco $changes]
destroy_net_wires $touched
report_step_time eco edits

# routing
global_route -end_incremental
report_step_time eco global_route
unset_case_analysis [get_ports scan_en]
detailed_route -output_drc $::env(STAGE_DIR)/eco_drc.rpt -bottom_routing_layer M2 \
  -top_routing_layer $tile_top_layer
set_case_analysis 0 [get_ports scan_en]
check_routed_antennas eco
puts "eco route violations: [detailed_route_num_drvs]"
report_step_time eco detailed_route

# fill, as at the final stage
filler_placement $filler_cells
global_connect
check_placement
restore_placement $statuses
report_step_time eco fill

if {[report_cell_changes eco $cells_before] > 0} {
  error "the change added, removed, moved or resized cells, so it is not metal-only"
}
report_rerouted_nets eco $wires_before $touched

finish_layout final [concat $filler_cells $tap_cell]
report_step_time eco write

extract_corner_parasitics final $view_corners $timing_corners
report_step_time eco extraction
report_eco_slack eco after $changes
report_corner_timing final $timing_corners
report_layout_figures final $tap_cell $filler_cells
report_step_time eco timing_after
