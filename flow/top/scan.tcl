# Top scan chains and the tile chains on the top's ports

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/floorplan_settings.tcl
source $flow_dir/stage_settings.tcl
source $flow_dir/setup.tcl

read_kit_liberty SS
read_liberty $::env(TILE_VIEW_DIR)/mlse_tile_SS.lib
read_db $::env(STAGE_DIR)/placed.odb
read_sdc $::env(SDC)
set_kit_rules

# The clk_ring flops form the last chain, as the constraints time its ports.
set tile_chains 0
foreach mterm [[[ord::get_db] findMaster mlse_tile] getMTerms] {
  if {[string match scan_in* [$mterm getName]]} {
    incr tile_chains
  }
}
set scan_level top
set scan_first_port [expr {16 * $tile_chains}]
set top_chains [expr {[llength [get_ports scan_in*]] - $scan_first_port}]
set scan_domains [list clk_dsp [expr {$top_chains - 1}] clk_ring 1]
set scan_chain_file $::env(STAGE_DIR)/scan_chains.txt
# The window buffer's flops hang on 128 clock gates. Stitched by location
# alone, a chain ran from a flop of one gate to one of the next gate at
# almost every hop, and each such hop parted from its neighbours at the
# register tree's upper levels: on the release 1.1 layout 2,668 of the top's
# 7,728 hold buffers sat on those hops. Each gate's flops now follow each
# other in one chain.
set scan_gate_groups 1
source $flow_dir/scan_stitch.tcl

# Port buffers, now that the chains reach the scan ports. Scan enable switches
# in the flow, as in placement, so it gets one too.
unset_case_analysis [get_ports scan_en]
buffer_all_ports scan

# Over the tiles only M6 and M7 are free, so long nets are priced as routed
# there.
set_wire_rc -signal -layers {M6 M7}
estimate_parasitics -placement
repair_design
join_pass_stage_cells
detailed_placement
check_placement

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_stage_timing scan
save_stage scan
