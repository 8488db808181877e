# Tile placement

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/floorplan_settings.tcl
source $flow_dir/setup.tcl

read_kit_liberty SS
read_db $::env(STAGE_DIR)/pdn.odb
read_sdc $::env(SDC)
set_kit_rules

# Every tile port is registered, so any gap in the constraints is a fault.
set gaps [check_constraints placed]
if {$gaps ne ""} {
  error "tile constraints leave gaps:\n$gaps"
}

# The functional mode holds scan_en by case analysis, which would leave its
# net of every scan flop unbuffered. The flow lets it switch, so it gets a tree
# now and its shift paths get hold repair later.
unset_case_analysis [get_ports scan_en]

# Timing repair after the tree grows the survivor loop's logic where it is
# densest, to over 90% of a 3.5 um square, whose M4 edges then overflowed at
# global routing. A target just above the utilization leaves it room.
global_placement -timing_driven -density $tile_placement_density
estimate_parasitics -placement
repair_design

set block [ord::get_db_block]
set spare_level tile
source $flow_dir/spare_cells.tcl
detailed_placement
check_placement

# Timing as the functional mode has it
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_stage_timing placed
save_stage placed
# Taps have no logic view, so the netlist for equivalence leaves them out.
write_verilog -remove_cells TAPCELL_ASAP7_75t_L $::env(STAGE_DIR)/placed.v
