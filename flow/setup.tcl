# Kit views, wire values and stage output shared by every stage

set platform_dir $::env(PLATFORM_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

proc read_kit_lefs {} {
  foreach lef $::env(KIT_LEFS) {
    read_lef $lef
  }
}

proc read_kit_liberty {corner} {
  foreach liberty $::env(LIBERTY_$corner) {
    read_liberty $liberty
  }
}

proc set_kit_rules {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* ICG*}
}

proc check_constraints {stage} {
  set report $::env(STAGE_DIR)/$stage.constraints.rpt
  check_setup -verbose > $report
  set text [string trim [read [set file [open $report]]]]
  close $file
  return $text
}

proc save_stage {stage} {
  write_db $::env(STAGE_DIR)/$stage.odb
  write_def $::env(STAGE_DIR)/$stage.def
}

proc report_stage_timing {stage} {
  set report $::env(STAGE_DIR)/$stage.timing.rpt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report
  report_checks -path_delay min -group_path_count 2 >> $report
  set worst [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  puts [format "%s timing: worst slack %.1f ps, WNS %.1f ps, TNS %.1f ps" $stage $worst [expr {min($worst, 0.0)}] $tns]
  report_design_area
}

# Stages from the clock tree on time the slow and the fast corner in one session.
proc read_timing_corners {corners {extra_views {}}} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach liberty [concat $::env(LIBERTY_$corner) [string map [list CORNER $corner] $extra_views]] {
      read_liberty -corner $corner $liberty
    }
  }
}

# Port buffers
# Each port but the clocks gets one beside its pin, which the later repairs
# keep. The scan ports have theirs only once the chains reach them, so this
# runs after stitching, with scan_en switching.
proc buffer_all_ports {stage} {
  global port_buffer_cell
  set block [ord::get_db_block]
  set before [llength [$block getInsts]]
  buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
  puts "$stage port buffers: [expr {[llength [$block getInsts]] - $before}] on [llength [get_ports *]] ports"
}

# Port budgets follow the built tree, so the constraints are read again behind it.
proc read_constraints_after_tree {} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
}

proc set_clock_wire_rc {layer} {
  run_hook extraction_rules
  set_wire_rc -clock -layer $layer
}

proc cell_area {{pattern *}} {
  set area 0.0
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && [string match $pattern [$inst getName]]} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  return $area
}

# Setup and hold at each corner, with the clock trees
proc report_corner_timing {stage corners} {
  set report $::env(STAGE_DIR)/$stage.timing.rpt
  set file [open $report w]
  close $file
  foreach corner $corners {
    report_checks -corner $corner -path_delay max -group_path_count 5 -format full_clock_expanded >> $report
    report_checks -corner $corner -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
    report_clock_skew -setup -corner $corner >> $report
    report_clock_skew -hold -corner $corner >> $report
    report_clock_latency -corner $corner >> $report
    set setup [sta::worst_slack -max -corner $corner]
    set hold [sta::worst_slack -min -corner $corner]
    puts [format "%s timing %s: setup slack %.1f ps (WNS %.1f, TNS %.1f), hold slack %.1f ps (WNS %.1f, TNS %.1f)" \
      $stage $corner $setup [expr {min($setup, 0.0)}] [sta::total_negative_slack -max -corner $corner] \
      $hold [expr {min($hold, 0.0)}] [sta::total_negative_slack -min -corner $corner]]
  }
  report_design_area
}

# Global route with its overflow, from the congestion report, which counts
# against the capacity less the layer adjustment. The router writes no report
# where there is none, so an old one is removed first. Returns the number of
# edges whose usage passes the full capacity, where no free track is left.
proc global_route_overflow {stage adjustment} {
  set report $::env(STAGE_DIR)/${stage}_congestion.rpt
  file delete $report
  global_route -congestion_report_file $report -verbose
  set overflow 0
  set edges 0
  set full 0
  if {[file exists $report]} {
    set file [open $report]
    foreach line [split [read $file] "\n"] {
      if {[regexp {capacity:(\d+) usage:(\d+) congestion:(\d+)} $line -> capacity usage tracks]} {
        incr overflow $tracks
        incr edges
        if {$usage > floor($capacity / (1.0 - $adjustment))} {
          incr full
        }
      }
    }
    close $file
  }
  puts "$stage overflow: $overflow tracks on $edges gcell edges over the adjusted capacity, $full edges over the full capacity"
  return $full
}

# The kit has no antenna rules, so a violation here means a changed LEF.
proc check_routed_antennas {stage} {
  set violations [check_antennas -report_file $::env(STAGE_DIR)/${stage}_antennas.rpt]
  puts "$stage antenna violations: $violations"
  if {$violations > 0} {
    error "antenna violations after routing, see $::env(STAGE_DIR)/${stage}_antennas.rpt"
  }
}

# Router check, database, DEF and netlists of a filled layout. The database
# and the DEF are written ahead of extraction, which drops the router's patches.
proc finish_layout {stage physical_cells} {
  set report $::env(STAGE_DIR)/${stage}_drc.rpt
  drt::check_drc -output_file $report
  set markers 0
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $file
  puts "$stage router check: $markers violations"
  save_stage $stage
  write_verilog $::env(STAGE_DIR)/${stage}_physical.v
  write_verilog -remove_cells $physical_cells $::env(STAGE_DIR)/$stage.v
}

# One extraction serves every corner, since the kit has one set of RC rules.
proc extract_corner_parasitics {stage spef_corners timing_corners} {
  global platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  foreach corner $spef_corners {
    write_spef $::env(STAGE_DIR)/${stage}_$corner.spef
  }
  foreach corner $timing_corners {
    read_spef -corner $corner $::env(STAGE_DIR)/${stage}_$corner.spef
  }
}

# Area, utilization, hold buffers and the clock tree
proc report_layout_figures {stage tap_cell filler_cells} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  set tap_area 0.0
  set hold_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $size}]
    } elseif {$name eq $tap_cell} {
      set tap_area [expr {$tap_area + $size}]
    } elseif {$name ni $filler_cells} {
      incr cells
      set area [expr {$area + $size}]
      if {[string match hold* [$inst getName]]} {
        set hold_area [expr {$hold_area + $size}]
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  puts [format "%s cells: %d, cell area %.1f um2, taps %.1f um2, macros %.1f um2" $stage $cells $area $tap_area $macro_area]
  puts [format "%s utilization: %.1f%% of the core, cells, taps and macros (%.1f um2)" $stage \
    [expr {100.0 * ($area + $tap_area + $macro_area) / $core_area}] $core_area]
  puts [format "%s hold buffers: %.1f um2, %.2f%% of the cell area" $stage $hold_area [expr {100.0 * $hold_area / $area}]]
  foreach corner [lmap scene [sta::scenes] {$scene name}] {
    report_clock_figures $stage $corner $corner
  }
}

# Insertion delay and its spread at the registers of each clock, early and
# late derates included, from the rising edges
proc report_clock_figures {stage corner {scene ""}} {
  if {$scene eq ""} {
    with_output_to_variable text {report_clock_latency}
  } else {
    with_output_to_variable text {report_clock_latency -corner $scene}
  }
  set clock ""
  foreach line [split $text "\n"] {
    if {[regexp {^Clock (\S+)} $line -> clock]} {
      set done 0
    } elseif {$clock ne "" && !$done && [regexp {^\s*([-\d.]+)\s+([-\d.]+) latency$} $line -> early late]} {
      set spread [expr {$late - $early}]
      puts [format "%s clock %s %s: insertion %.1f to %.1f ps, spread %.1f ps" $stage $clock $corner $early $late $spread]
      set done 1
    }
  }
}

# Mean of the early and the late rising arrival of a clock at a pin, in ps
proc clock_pin_arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no rising arrival of $clock at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

# Mean of a block's least and most clock tree delays, at a given input slew,
# from its timing view
proc block_tree_delay {liberty slew} {
  global block_tree_delays
  if {[info exists block_tree_delays] && [dict exists $block_tree_delays $liberty $slew]} {
    return [dict get $block_tree_delays $liberty $slew]
  }
  set file [open $liberty]
  set text [read $file]
  close $file
  if {![regexp {variable_1 : input_net_transition;\s*index_1\("([^"]*)"\)} $text -> index]} {
    error "no slew index in $liberty"
  }
  set slews [split $index ,]
  set delays {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern [format {timing_type : %s;\s*cell_rise\(\w+\) \{\s*values\("([^"]*)"\)} $kind]
    if {![regexp $pattern $text -> values]} {
      error "no $kind in $liberty"
    }
    set values [split $values ,]
    set delay [lindex $values end]
    for {set i 1} {$i < [llength $slews]} {incr i} {
      set low [lindex $slews [expr {$i - 1}]]
      set high [lindex $slews $i]
      if {$slew <= $high} {
        set share [expr {max(0.0, ($slew - $low) / ($high - $low))}]
        set delay [expr {[lindex $values [expr {$i - 1}]] + $share * ([lindex $values $i] - [lindex $values [expr {$i - 1}]])}]
        break
      }
    }
    lappend delays $delay
  }
  dict set block_tree_delays $liberty $slew [expr {([lindex $delays 0] + [lindex $delays 1]) / 2}]
  return [dict get $block_tree_delays $liberty $slew]
}

# Top registers on the paths to and from each tile's pins, as a dict of tile
# to their clock pins. These are the registers that the tiles are matched to.
proc tile_port_registers {} {
  global tile_port_registers
  if {[info exists tile_port_registers]} {
    return $tile_port_registers
  }
  set tile_port_registers {}
  set register_pins {}
  foreach pin [all_registers -clock_pins -rise_clock clk_dsp] {
    dict set register_pins [get_full_name $pin] 1
  }
  foreach tile [get_cells u_tile_r*_c*] {
    set tile_name [get_full_name $tile]
    set clock_pins {}
    foreach pin [get_pins $tile_name/*] {
      if {[get_full_name $pin] eq "$tile_name/clk_dsp"} {
        continue
      }
      if {[get_property $pin direction] eq "input"} {
        set ends [get_fanin -to $pin -startpoints_only]
      } else {
        set ends [get_fanout -from $pin -endpoints_only]
      }
      # Fan-in start points are clock pins, fan-out end points data pins, so
      # each end is taken by its register's clock pin. The tiles' own clock
      # gates, whose enables the outputs feed, are no port registers.
      foreach end $ends {
        set cell [get_cells -of_objects $end]
        if {[string match ICG* [get_property $cell ref_name]]} {
          continue
        }
        foreach register_pin [get_pins -of_objects $cell] {
          set name [get_full_name $register_pin]
          if {[dict exists $register_pins $name] && ![string match u_tile_r*_c*/* $name]} {
            lappend clock_pins $name
          }
        }
      }
    }
    dict set tile_port_registers $tile_name [lsort -unique $clock_pins]
  }
  return $tile_port_registers
}

# Arrival at a tile's registers: at its clock pin, plus its own tree
proc tile_register_arrival {tile corner liberty} {
  return [expr {[clock_pin_arrival [get_pins $tile/clk_dsp] clk_dsp $corner] + [block_tree_delay $liberty 20.0]}]
}

# Least and most of a tile's register arrival less that of the top registers
# on its port paths. A pair's skew is this difference, with the sign of the
# path's direction.
proc tile_pair_range {tile corner liberty} {
  set tile_arrival [tile_register_arrival $tile $corner $liberty]
  set differences {}
  foreach pin [dict get [tile_port_registers] $tile] {
    lappend differences [expr {$tile_arrival - [clock_pin_arrival [get_pins $pin] clk_dsp $corner]}]
  }
  return [list [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences]]
}

# Largest port-pair skew of all tiles at one corner
proc report_port_pairs {stage corner liberty} {
  set worst 0.0
  set worst_tile ""
  foreach tile [dict keys [tile_port_registers]] {
    lassign [tile_pair_range $tile $corner $liberty] low high
    if {max(abs($low), abs($high)) > $worst} {
      set worst [expr {max(abs($low), abs($high))}]
      set worst_tile $tile
    }
  }
  puts [format "clock pairs %s %s: worst port pair %.1f ps apart, at %s" $stage $corner $worst $worst_tile]
}

# Mean arrival at the top registers on the tiles' port paths against that at
# the tiles' registers, which is the arrival at each tile's clock pin plus its
# own tree
proc report_clock_balance {stage corner liberty} {
  set registers {}
  foreach pin [lsort -unique [concat {*}[dict values [tile_port_registers]]]] {
    lappend registers [clock_pin_arrival [get_pins $pin] clk_dsp $corner]
  }
  set top [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  set top_low [tcl::mathfunc::min {*}$registers]
  set top_high [tcl::mathfunc::max {*}$registers]
  set tiles {}
  foreach tile [dict keys [tile_port_registers]] {
    lappend tiles [tile_register_arrival $tile $corner $liberty]
  }
  set low [tcl::mathfunc::min {*}$tiles]
  set high [tcl::mathfunc::max {*}$tiles]
  set mean [expr {[tcl::mathop::+ {*}$tiles] / [llength $tiles]}]
  puts [format "clock balance %s %s: port registers %.1f ps (%.1f to %.1f), tile registers %.1f ps (%.1f to %.1f), tiles later by %.1f ps" \
    $stage $corner $top $top_low $top_high $mean $low $high [expr {$mean - $top}]]
  return [expr {$mean - $top}]
}

# Tool hooks
# The file named by PNR_HOOKS may define hook_NAME for a step that needs a
# command of the tool's own, or that returns options of the tool's own for a
# command here.
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}
proc run_hook {name args} {
  if {[info commands hook_$name] ne ""} {
    puts "hook $name"
    hook_$name {*}$args
  }
}
proc hook_options {name} {
  if {[info commands hook_$name] ne ""} {
    return [hook_$name]
  }
  return {}
}

# One step of the matching between the top's registers and the tiles: a
# buffer behind a root on the earlier side, or one taken out of the later
# side. The gap is read at each corner of the views and judged at the first,
# less the shift that routing is expected to add. Returns the instance added
# or removed, or nothing where that lies within the tolerance.
proc match_clock_step {stage views tolerance buffer_cell route_shift} {
  set block [ord::get_db_block]
  set gaps {}
  dict for {corner view} $views {
    lappend gaps [report_clock_balance $stage $corner $view]
  }
  set gap [expr {[lindex $gaps 0] - $route_shift}]
  if {abs($gap) <= $tolerance} {
    return ""
  }
  set later [expr {$gap > 0 ? "gate_clock" : "register_clock"}]
  set earlier [expr {$gap > 0 ? "register_clock" : "gate_clock"}]
  set held [matching_cells]
  unset_dont_touch [get_cells $held]
  set changed ""
  foreach inst [$block getInsts] {
    if {[string match clock_match* [$inst getName]] &&
        [string match ${later}_root* [[[[[$inst findITerm A] getNet] getFirstOutput] getInst] getName]]} {
      set changed [$inst getName]
      remove_clock_buffer $inst
      puts "$stage clock matching: $changed taken out"
      break
    }
  }
  if {$changed eq ""} {
    foreach inst [$block getInsts] {
      if {[string match ${earlier}_root* [$inst getName]]} {
        set root $inst
      }
    }
    set net [[$root findITerm Y] getNet]
    set box [$root getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set buffer [insert_buffer -buffer_cell $buffer_cell -net [$net getName] \
      -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
      -buffer_name clock_match -net_name clock_match]
    set changed [get_full_name $buffer]
    puts "$stage clock matching: $changed added behind [$root getName]"
  }
  set_dont_touch [get_cells [matching_cells]]
  return $changed
}

# The repair's own removal refuses buffers of a clock tree, so the loads move
# to the buffer's input net by hand.
proc remove_clock_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  if {[$input getWire] ne "NULL"} {
    odb::dbWire_destroy [$input getWire]
  }
}

# The single-input cells on the nets that leave a pin (out) or reach it (in),
# up to the next register or port.
proc single_input_chain {iterm direction} {
  set cells {}
  set nets [list [$iterm getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      set wanted [expr {$direction eq "out" ? [$other isInputSignal] : [$other isOutputSignal]}]
      if {!$wanted || [[$cell getMaster] isSequential] || [$cell isBlock]} {
        continue
      }
      set inputs {}
      foreach pin [$cell getITerms] {
        if {[$pin isInputSignal]} {
          lappend inputs $pin
        }
      }
      if {[llength $inputs] != 1} {
        continue
      }
      lappend cells $cell
      if {$direction eq "out"} {
        lappend nets [[$cell getFirstOutput] getNet]
      } else {
        lappend nets [[lindex $inputs 0] getNet]
      }
    }
  }
  return $cells
}

# Pass-through cells between the stages
# Synthesis puts an inverter between the two pass-through stages, since the
# scan flops have only QN, and the repairs add buffers on the long wire. Left
# out of the stage regions, the legalizer moved them into the vertical channels
# and the west strip's edge, and the bits of tile column 0 crowded that edge.
# Each such cell joins the first stage's region, so it stays in its bit's
# column and the wire runs straight down to the second stage.
proc join_pass_stage_cells {} {
  set region [[ord::get_db_block] findRegion pass_stage1]
  set joined 0
  foreach flop [$region getRegionInsts] {
    if {![[$flop getMaster] isSequential]} {
      continue
    }
    foreach cell [single_input_chain [$flop findITerm QN] out] {
      if {[$cell getRegion] eq "NULL"} {
        $region addInst $cell
        incr joined
      }
    }
  }
  return $joined
}

# Gate trunk buffers in the middle of their loads
# The tree builder put each last buffer of the gate trunk where the channels
# cross, beside two of its four gates, so those two tiles came 16 ps before
# the other two. Each buffer below the root moves to the middle of what it
# drives, from the leaves up. Where that middle lies in a channel of
# pass-through flops, the buffer joins their region, or the legalizer would
# move it out again.
proc center_clock_tree {driver} {
  foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match clkbuf_* [$inst getName]]} {
      continue
    }
    center_clock_tree $inst
    move_to_loads $inst
  }
}

proc move_to_loads {inst} {
  set block [ord::get_db_block]
  set xs {}
  set ys {}
  foreach load [[[$inst findITerm Y] getNet] getITerms] {
    if {[$load isInputSignal]} {
      set box [[$load getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  set master [$inst getMaster]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        $region addInst $inst
      }
    }
  }
}

# Roots and matching buffers of the top's clock trees
proc matching_cells {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(clock_match|register_clock_root|gate_clock_root|tile_clock_delay)} [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return $names
}
