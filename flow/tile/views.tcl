# Tile abstract and timing view for one corner

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/setup.tcl

# The func views keep their names, and the shift views carry the mode in theirs.
set mode $::env(SIGNOFF_MODE)
set view [expr {$mode eq "func" ? "mlse_tile_$corner" : "mlse_tile_${mode}_$corner"}]

read_kit_liberty $corner
read_db $::env(STAGE_DIR)/final.odb

# The driving cells name the slow library, and the model would count one into
# every arc at every corner, so the view is timed from a copy without them.
set source [open $::env(SDC)]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set lines {}
foreach line [split $text "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    lappend lines $line
  }
}
set view_sdc $::env(STAGE_DIR)/[string map [list mlse_tile views] $view].sdc
set copy [open $view_sdc w]
puts $copy [join $lines "\n"]
close $copy

# The routed wires of this corner, and port budgets at the tree's mean arrival
read_spef $::env(STAGE_DIR)/final_$corner.spef
set ::clock_tree_built 1
read_sdc $view_sdc
set_kit_rules
if {$mode eq "shift"} {
  source $flow_dir/../constraints/scan_enable.tcl
  hold_scan_enable_at_loads
}

write_timing_model -library_name $view -cell_name mlse_tile $::env(STAGE_DIR)/$view.lib
report_clock_figures views $corner
if {$corner eq "SS" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $::env(STAGE_DIR)/mlse_tile.lef
}
