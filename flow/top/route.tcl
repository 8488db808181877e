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
# The estimates put the top's registers 8 to 30 ps earlier against the tiles
# than extraction does, so the match of the tree is checked again here and
# mended one buffer at a time, whose nets are then routed again.
set views {}
foreach corner $timing_corners {
  dict set views $corner $::env(TILE_VIEW_DIR)/mlse_tile_$corner.lib
}
extract_corner_parasitics route $timing_corners $timing_corners
set matched 0
while {[match_clock_step route $views $clock_match_tolerance $clock_delay_buffer 0] ne ""} {
  if {[incr matched] > $clock_match_buffers} {
    error "clock matching: still apart after $matched buffers"
  }
  detailed_placement
  detailed_route -output_drc $::env(STAGE_DIR)/route_drc.rpt -bottom_routing_layer M2 \
    -top_routing_layer $top_top_layer
  extract_corner_parasitics route $timing_corners $timing_corners
}

run_hook routed_repair $top_hold_margin $setup_margin
check_routed_antennas route

set_case_analysis 0 [get_ports scan_en]
puts "route violations: [detailed_route_num_drvs]"
save_stage route
