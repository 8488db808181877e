# Top clock trees, balanced against the tiles' own trees, and timing repair at
# the slow and the fast corner

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/floorplan_settings.tcl
source $flow_dir/stage_settings.tcl
source $flow_dir/setup.tcl

read_timing_corners $timing_corners [list $::env(TILE_VIEW_DIR)/mlse_tile_CORNER.lib]
read_db $::env(STAGE_DIR)/scan.odb
read_sdc $::env(SDC)
set_kit_rules
# Wires are priced by the extraction rules alone. On the release 1.1 layout,
# wires priced on M5 for clocks and on M6 and M7 for signals (any such
# setting replaces the rules for every net) put the tree 35 to 58 ps late,
# with up to 30 ps of skew between registers that extraction did not show,
# and an end point's hold slack was off by 9 to 13 ps (one sigma), against
# 4 to 7 ps with the rules (make estimate-check). Hold repair here and at
# global routing then buffered misses that the routed layout did not have.
run_hook extraction_rules
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Roots
# The builder balanced the top's registers together with the tiles, whose
# trees it counts behind their gates, and left 83 ps of skew among the
# registers and 73 ps among the tiles; a tree on the port net with roots of
# their own as sinks made every root as late as the farthest gate. So the port
# drives two roots beside it, one for the top's registers and one for the
# sixteen gates, each gets a tree of its own, and the two are matched by hand.
set port_box [[$block findBTerm clk_dsp] getBBox]
set root_location [list 1.5 [expr {double([$port_box yMin] + [$port_box yMax]) / 2 / $dbu}]]

# The tiles' gates are picked by instance. The window buffer's own gates
# stay with the top's registers, or its 3,072 flops would take the tile
# trunk's latency and move the mean arrival that the port budgets count from.
set register_pins {}
set gate_pins {}
set register_gates {}
foreach pin [get_pins -of_objects [get_nets clk_dsp]] {
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  if {[string match u_tile_gate_* [get_full_name $cell]]} {
    lappend gate_pins $pin
  } else {
    lappend register_pins $pin
    if {[string match ICG* [get_property $cell ref_name]]} {
      lappend register_gates [sta::sta_to_db_inst $cell]
    }
  }
}
if {[llength $gate_pins] != 16} {
  error "cts: [llength $gate_pins] tile clock gates on clk_dsp, not 16"
}
proc clock_root {pins location name} {
  global block clock_root_buffer
  set root [insert_buffer -buffer_cell $clock_root_buffer -load_pins $pins -location $location \
    -buffer_name ${name}_root -net_name $name]
  set root [$block findInst [get_full_name $root]]
  set_dont_touch [get_cells [$root getName]]
  return $root
}
set register_root [clock_root $register_pins $root_location register_clock]
set gate_root [clock_root $gate_pins $root_location gate_clock]
set register_net [[$register_root findITerm Y] getNet]
set gate_net [[$gate_root findITerm Y] getNet]

# Gated branches
# Built on their own first: the register tree then stands each gate early by
# the time behind it. Built in one run with the rest, the window buffer's
# flops came 84 ps after the other registers at SS, and the mean arrival that
# the port budgets count from moved 42 ps.
set gated_nets {}
foreach gate $register_gates {
  lappend gated_nets [[[$gate findITerm GCLK] getNet] getName]
}
puts "cts top register gates: [llength $register_gates]"
clock_tree_synthesis -clk_nets $gated_nets -buf_list $clock_buffers {*}[hook_options top_clock_tree]

clock_tree_synthesis -clk_nets [list [$register_net getName] [$gate_net getName] clk_ring] \
  -buf_list $clock_buffers -root_buf $clock_root_buffer {*}[hook_options top_clock_tree]
report_cts -out_file $::env(STAGE_DIR)/cts.rpt

# Gate trunk, each buffer in the middle of its loads
center_clock_tree $gate_root

# Pass-through leaves
# The leaf buffers of the pass-through flops were legalized out of the
# channel regions to the strips' edges and drove their rows from one end, and
# the farthest flop saw 56 ps at TT. Each moves to the middle of its flops and
# joins their region.
set moved 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set loads 0
  set pass_loads 0
  foreach load [[[$inst findITerm Y] getNet] getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    incr loads
    set region [[$load getInst] getRegion]
    if {$region ne "NULL" && [string match pass_stage* [$region getName]]} {
      incr pass_loads
    }
  }
  if {$loads > 0 && 2 * $pass_loads > $loads} {
    move_to_loads $inst
    incr moved
  }
}
puts "cts pass-through leaves: $moved buffers moved to the middle of their flops"
detailed_placement

# Matching
# The tiles' registers take the gate trunk, the gate and the tile's own tree,
# as its views give it. The earlier of the tiles and the top registers on
# their port paths gets buffers behind its root, one at a time, until the two
# means lie within the tolerance at SS, where the top's registers spread
# widest. The top's tree is mostly wire and the tiles' mostly cells, so the
# gap at FF follows about 15 ps above the one at SS.
read_constraints_after_tree
estimate_parasitics -placement
set views {}
foreach corner $timing_corners {
  dict set views $corner $::env(TILE_VIEW_DIR)/mlse_tile_$corner.lib
}
# The shift that routing adds came from wires priced apart from the rules;
# with the rules the estimate is taken as it stands, and the routed stage
# matches again on extracted wires.
set clock_match_route_shift 0
set matched 0
while {$matched < $clock_match_buffers} {
  set step [match_clock_step matching $views $clock_match_tolerance $clock_delay_buffer $clock_match_route_shift]
  if {$step eq ""} {
    break
  }
  estimate_parasitics -placement
  incr matched
}
if {$matched == $clock_match_buffers} {
  error "clock matching: still apart after $matched buffers"
}
source $flow_dir/top/clock_pairs.tcl
match_port_pairs matching $views $clock_delay_buffer {estimate_parasitics -placement}
match_tile_delays matching $views $clock_delay_buffer $tile_delay_buffer {estimate_parasitics -placement}

# Output registers
# Flat timing counts the output budgets from the whole partition's mean
# arrival, which the tiles' registers set, and at FF that lies about 13 ps
# after the top's own registers once the pairs are matched, so out_dec kept
# only +1.8 ps of hold there. The registers behind out_valid and out_dec take
# one buffer of delay on their clock, leaf by leaf.
set output_leaves {}
foreach pin [get_fanin -to [get_ports {out_valid out_dec*}] -startpoints_only] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [[$iterm getInst] getMaster] eq "NULL" || ![[[$iterm getInst] getMaster] isSequential]} {
    continue
  }
  dict lappend output_leaves [[$iterm getNet] getName] [get_full_name $pin]
}
set output_delays 0
dict for {net pins} $output_leaves {
  set box [[[[$block findNet $net] getFirstOutput] getInst] getBBox]
  set buffer [insert_buffer -buffer_cell $output_clock_buffer -load_pins [get_pins $pins] \
    -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
    -buffer_name output_clock_delay -net_name output_clock_delay]
  set_dont_touch [get_cells [get_full_name $buffer]]
  incr output_delays
}
puts "cts output registers: [llength [concat {*}[dict values $output_leaves]]] on $output_delays leaves, each behind a delay buffer"
detailed_placement
estimate_parasitics -placement

# Repair with scan_en switching, as in the tile
unset_case_analysis [get_ports scan_en]
repair_design
repair_timing -setup -setup_margin $setup_margin
set area_before_hold [cell_area]
repair_timing -hold -hold_margin $top_hold_margin
puts [format "cts hold repair: %.2f um2 added to %.2f um2" [expr {[cell_area] - $area_before_hold}] $area_before_hold]
detailed_placement
check_placement

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
foreach corner $timing_corners {
  report_clock_balance cts $corner $::env(TILE_VIEW_DIR)/mlse_tile_$corner.lib
}
report_corner_timing cts $timing_corners
save_stage cts
