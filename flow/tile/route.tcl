# Tile detailed routing and repair on extracted wires

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/floorplan_settings.tcl
source $flow_dir/stage_settings.tcl
source $flow_dir/setup.tcl

read_timing_corners $timing_corners
read_db $::env(STAGE_DIR)/grt.odb
read_constraints_after_tree
set_kit_rules
set_clock_wire_rc $clock_wire_layer
unset_case_analysis [get_ports scan_en]

detailed_route -output_drc $::env(STAGE_DIR)/route_drc.rpt -bottom_routing_layer M2 \
  -top_routing_layer $tile_top_layer
check_routed_antennas route

run_hook routed_repair $hold_margin $tile_setup_margin
check_routed_antennas route

set_case_analysis 0 [get_ports scan_en]
puts "route violations: [detailed_route_num_drvs]"
save_stage route
