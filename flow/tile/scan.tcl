# Tile scan chains

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/floorplan_settings.tcl
source $flow_dir/stage_settings.tcl
source $flow_dir/setup.tcl

read_kit_liberty SS
read_db $::env(STAGE_DIR)/placed.odb
read_sdc $::env(SDC)
set_kit_rules

set scan_level tile
set scan_first_port 0
set scan_domains [list clk_dsp [llength [get_ports scan_in*]]]
set scan_chain_file $::env(STAGE_DIR)/scan_chains.txt
source $flow_dir/scan_stitch.tcl

# Port buffers, now that the chains reach the scan ports. Scan enable switches
# in the flow, as in placement, so it gets one too.
unset_case_analysis [get_ports scan_en]
buffer_all_ports scan

estimate_parasitics -placement
repair_design
detailed_placement
check_placement

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_stage_timing scan
save_stage scan
