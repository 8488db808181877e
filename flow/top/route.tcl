# Top detailed routing and repair on extracted wires

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/floorplan_settings.tcl
source $flow_dir/stage_settings.tcl
source $flow_dir/setup.tcl

read_timing_corners $timing_corners [list $::env(TILE_VIEW_DIR)/mlse_tile_CORNER.lib]
read_db $::env(STAGE_DIR)/grt.odb
read_constraints_after_tree
set_kit_rules
set_clock_wire_rc $clock_wire_layer
unset_case_analysis [get_ports scan_en]

detailed_route -output_drc $::env(STAGE_DIR)/route_drc.rpt -bottom_routing_layer M2 \
  -top_routing_layer $top_top_layer
check_routed_antennas route

# Matching on extracted wires
# The estimates put the top's registers some 8 ps earlier against the tiles
# than extraction does, so the match of the tree is checked once more here and
# mended by one buffer, whose nets are then routed again.
set slow_view $::env(TILE_VIEW_DIR)/mlse_tile_[lindex $timing_corners 0].lib
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
if {[match_clock_step route $slow_view $clock_match_tolerance $clock_delay_buffer] ne ""} {
  detailed_placement
  detailed_route -output_drc $::env(STAGE_DIR)/route_drc.rpt -bottom_routing_layer M2 \
    -top_routing_layer $top_top_layer
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
  report_clock_balance route [lindex $timing_corners 0] $slow_view
}

repair_routed_timing -hold_margin $hold_margin -setup_margin $setup_margin \
  -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
check_routed_antennas route

set_case_analysis 0 [get_ports scan_en]
puts "route violations: [detailed_route_num_drvs]"
save_stage route
