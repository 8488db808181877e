# Tile clock tree and timing repair at the slow and the fast corner

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/stage_settings.tcl
source $flow_dir/setup.tcl

read_timing_corners $timing_corners
read_db $::env(STAGE_DIR)/scan.odb
read_sdc $::env(SDC)
set_kit_rules
set_clock_wire_rc $clock_wire_layer

# Tree from the clock pin
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}[hook_options tile_clock_tree]
report_cts -out_file $::env(STAGE_DIR)/cts.rpt

# Repair with the port budgets at the tree's mean arrival, and with scan_en
# switching, so that shift paths get hold repair too.
read_constraints_after_tree
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $tile_setup_margin
set area_before_hold [cell_area]
repair_timing -hold -hold_margin $hold_margin
puts [format "cts hold repair: %.2f um2 added to %.2f um2" [expr {[cell_area] - $area_before_hold}] $area_before_hold]
detailed_placement
check_placement

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_corner_timing cts $timing_corners
save_stage cts
