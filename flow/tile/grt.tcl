# Tile global routing and repair on the routes

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/floorplan_settings.tcl
source $flow_dir/stage_settings.tcl
source $flow_dir/setup.tcl

read_timing_corners $timing_corners
read_db $::env(STAGE_DIR)/cts.odb
read_constraints_after_tree
set_kit_rules
set_clock_wire_rc $clock_wire_layer

# Signals and clocks stay on M2 to M5, and M1 serves only pin access.
set_routing_layers -signal M2-$tile_top_layer -clock M2-$tile_top_layer
set_global_routing_layer_adjustment M2-$tile_top_layer $route_layer_adjustment
global_route_overflow placed $route_layer_adjustment

unset_case_analysis [get_ports scan_en]
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $tile_setup_margin
set area_before_hold [cell_area]
repair_timing -hold -hold_margin $hold_margin
puts [format "grt hold repair: %.2f um2 added to %.2f um2" [expr {[cell_area] - $area_before_hold}] $area_before_hold]
detailed_placement
check_placement
global_route -end_incremental

# A fresh route of the repaired design gives the overflow that detailed
# routing starts from. An edge without a free track stops the flow here.
if {[global_route_overflow grt $route_layer_adjustment] > 0} {
  error "global routing overflows, see $::env(STAGE_DIR)/grt_congestion.rpt"
}

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
report_corner_timing grt $timing_corners
save_stage grt
