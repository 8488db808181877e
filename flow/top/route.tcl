# Top detailed routing and repair on extracted wires

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/floorplan_settings.tcl
source $flow_dir/stage_settings.tcl
source $flow_dir/setup.tcl

read_timing_corners $timing_corners [list $::env(TILE_VIEW_DIR)/mlse_tile_CORNER.lib]
read_db $::env(STAGE_DIR)/grt.odb
read_constraints_after_tree
set_kit_rules
# Wires priced by the extraction rules alone, as at the clock tree
run_hook extraction_rules
unset_case_analysis [get_ports scan_en]

detailed_route -output_drc $::env(STAGE_DIR)/route_drc.rpt -bottom_routing_layer M2 \
  -top_routing_layer $top_top_layer
check_routed_antennas route

# Matching on extracted wires
# The estimates may leave the pairs a little apart from extraction, so the
# worst port pair is read again here. Past the trigger the top takes steps as
# at the clock tree, each routed and extracted again.
source $flow_dir/top/clock_pairs.tcl
set views {}
foreach corner $timing_corners {
  dict set views $corner $::env(TILE_VIEW_DIR)/mlse_tile_$corner.lib
}
proc route_again {} {
  global timing_corners top_top_layer
  detailed_placement
  detailed_route -output_drc $::env(STAGE_DIR)/route_drc.rpt -bottom_routing_layer M2 \
    -top_routing_layer $top_top_layer
  extract_corner_parasitics route $timing_corners $timing_corners
}
extract_corner_parasitics route $timing_corners $timing_corners
set worst [worst_port_pair $views]
puts [format "route clock pairs: worst pair %.1f ps" $worst]
if {$worst > $clock_pair_trigger} {
  set worst [match_port_pairs route $views $clock_delay_buffer route_again]
}
if {$worst > $clock_pair_trigger} {
  match_tile_delays route $views $clock_delay_buffer $tile_delay_buffer route_again
}

run_hook routed_repair $top_hold_margin $setup_margin
check_routed_antennas route

# Output registers' clock
# Sized in place on the routed layout and its nets routed again, so that the
# matched clock tree and the repairs stay as they are. Built as a BUFx8 from
# the start, the tree and the repairs came out otherwise, and 20 port pairs
# passed 30 ps at FF.
set block [ord::get_db_block]
set resized 0
foreach inst [$block getInsts] {
  if {[string match output_clock_delay* [$inst getName]]} {
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $output_clock_routed_buffer]
    $inst setDoNotTouch 1
    incr resized
  }
}
if {$resized == 0} {
  error "route: no output clock buffer"
}
route_again
check_routed_antennas route

set_case_analysis 0 [get_ports scan_en]
puts "route violations: [detailed_route_num_drvs]"
save_stage route
