# Top clock trees, balanced against the tiles' own trees, and timing repair at
# the slow and the fast corner

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/stage_settings.tcl
source $flow_dir/setup.tcl

read_timing_corners $timing_corners [list $::env(TILE_VIEW_DIR)/mlse_tile_CORNER.lib]
read_db $::env(STAGE_DIR)/scan.odb
read_sdc $::env(SDC)
set_kit_rules
set_clock_wire_rc $clock_wire_layer
set_wire_rc -signal -layers {M6 M7}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Own root for the top's registers
# The builder balanced the top's registers together with the tiles, whose
# trees it counts behind their gates, and left 83 ps of skew among them and
# 73 ps among the tiles. With a root of their own the registers get a tree of
# their own, and the sixteen gates a trunk of their own.
set top_sinks {}
foreach iterm [[[$block findBTerm clk_dsp] getNet] getITerms] {
  if {![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend top_sinks [get_pins -of_objects [get_nets clk_dsp] -filter "full_name == [$iterm getName /]"]
  }
}
