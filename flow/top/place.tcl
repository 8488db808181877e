# Top placement

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/floorplan_settings.tcl
source $flow_dir/setup.tcl

read_kit_liberty SS
read_liberty $::env(TILE_VIEW_DIR)/mlse_tile_SS.lib
read_db $::env(STAGE_DIR)/pdn.odb
read_sdc $::env(SDC)
set_kit_rules

# The asynchronous resets are bounded by maximum delays that this check does
# not count, so its findings here are only reported.
set gaps [check_constraints placed]
if {$gaps ne ""} {
  puts "top constraints, as the timer sees them:\n$gaps"
}

# The functional mode holds scan_en by case analysis, which would leave its
# net of every scan flop unbuffered. The flow lets it switch, so it gets a tree
# now and its shift paths get hold repair later.
unset_case_analysis [get_ports scan_en]

run_hook blocks_placed

# Over the tiles only M6 and M7 are free, so the array's long nets are priced
# as routed there.
set_wire_rc -signal -layers {M6 M7}

# The placer's own repair buffered every long net of the array (22,000 cells,
# half the top's area again) where repair_design alone meets the clock with a
# third of them, so placement here only weights nets by timing.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $top_placement_density
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# Timing as the functional mode has it
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_stage_timing placed
save_stage placed
# Taps have no logic view, so the netlist for equivalence leaves them out.
write_verilog -remove_cells TAPCELL_ASAP7_75t_L $::env(STAGE_DIR)/placed.v
