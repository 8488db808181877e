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

# The window buffer's read multiplexers and the collector's selects are wide
# AND-OR cells with up to nine inputs, and where they bunch at the mouths of
# the channels their pins left the global routes a track short. Each gets a
# free site on either side.
set wide_cells [lmap cell [get_lib_cells {*AO33* *OA33* *AO32*}] {get_property $cell name}]
set_placement_padding -masters [lsort -unique $wide_cells] -left 1 -right 1

# The placer's own repair buffered every long net of the array (22,000 cells,
# half the top's area again) where repair_design alone meets the clock with a
# third of them, so placement here only weights nets by timing.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $top_placement_density

# Pass-through bits
# The placer spread each stage's flops along its channel with no regard to
# their pins and left most bits tens of um, some 300 um, from their columns,
# so the bus ran along the channels and the north and south margins. Each
# bit's flop, with the cells on its port side and, in the first stage, those
# towards the second, moves to its pins' x. Four rows take turns, since a flop
# is wider than the pin pitch.
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set moved 0
foreach {stage port} {1 pt_in 2 pt_out} {
  set region [$block findRegion pass_stage$stage]
  set box [lindex [$region getBoundaries] 0]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach flop [$region getRegionInsts] {
    if {![[$flop getMaster] isSequential] || ![regexp {data_out\\?\[(\d+)\\?\]} [$flop getName] -> bit]} {
      continue
    }
    set pin [[$block findBTerm "$port\[$bit\]"] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {$middle + ($bit % 4 - 2) * 2 * $row_height}]
    set cells [concat [list $flop] [single_input_chain [$flop findITerm QN] out]]
    if {$stage == 1} {
      lappend cells {*}[single_input_chain [$flop findITerm D] in]
    }
    foreach cell $cells {
      $cell setLocation [expr {$x - [[$cell getMaster] getWidth] / 2}] $y
      incr moved
    }
  }
}
puts "placed pass-through: $moved cells moved to their bits' columns"

estimate_parasitics -placement
repair_design
join_pass_stage_cells

# A spare in a pass-through channel joins that channel's region, so the
# legalizer keeps it there.
set spare_level top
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
