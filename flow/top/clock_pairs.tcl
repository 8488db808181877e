# Matching of the top's registers to the tiles by their worst port pair
#
# The matching of the means (match_clock_step) moves the top's registers
# against the tiles one buffer at a time, about 15.7 ps at SS, and stops
# within its tolerance of 8 ps, on either side. The specification bounds each
# port-register pair, not the means, and the port registers spread about 27 ps
# at SS: with the wires priced by the extraction rules, the means ended 7.4 ps
# apart at SS with the top late, and one pair 35 ps apart in flat timing. So
# the top then takes one step at a time to either side while that lowers the
# worst pair over the views' corners, and keeps the best.

# The routed stage takes steps only where the worst pair passes this, in ps.
# The pairs here count each tile's registers at its view's mean tree delay;
# flat timing, which reads each register, found a pair 3.7 ps wider.
set clock_pair_trigger 24

# Largest |tile less top| arrival of a port-register pair over the corners
proc worst_port_pair {views} {
  set worst 0.0
  dict for {corner view} $views {
    foreach tile [dict keys [tile_port_registers]] {
      lassign [tile_pair_range $tile $corner $view] low high
      set worst [expr {max($worst, abs($low), abs($high))}]
    }
  }
  return $worst
}

# One step of the top's registers against the tiles: "earlier" takes a
# matching buffer out behind the register root, or adds one behind the gate
# root where the register root has none; "later" the other way round.
# Returns the step's description.
proc shift_top_registers {stage direction buffer_cell} {
  set block [ord::get_db_block]
  set from [expr {$direction eq "earlier" ? "register_clock" : "gate_clock"}]
  set onto [expr {$direction eq "earlier" ? "gate_clock" : "register_clock"}]
  unset_dont_touch [get_cells [matching_cells]]
  set changed ""
  foreach inst [$block getInsts] {
    if {[string match clock_match* [$inst getName]] &&
        [string match ${from}_root* [[[[[$inst findITerm A] getNet] getFirstOutput] getInst] getName]]} {
      set changed "[$inst getName] taken out"
      remove_clock_buffer $inst
      break
    }
  }
  if {$changed eq ""} {
    foreach inst [$block getInsts] {
      if {[string match ${onto}_root* [$inst getName]]} {
        set root $inst
      }
    }
    set net [[$root findITerm Y] getNet]
    set box [$root getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set buffer [insert_buffer -buffer_cell $buffer_cell -net [$net getName] \
      -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
      -buffer_name clock_match -net_name clock_match]
    set changed "[get_full_name $buffer] added behind [$root getName]"
  }
  set_dont_touch [get_cells [matching_cells]]
  puts "$stage clock pairs: $changed, top registers $direction"
  return $changed
}

# Steps to either side while the worst pair falls by more than a tenth of a
# ps. The command given as update brings the parasitics up to date after a
# step. Returns the worst pair that is kept.
proc match_port_pairs {stage views buffer_cell update} {
  set best [worst_port_pair $views]
  puts [format "%s clock pairs: worst pair %.1f ps" $stage $best]
  foreach direction {earlier later} {
    set back [expr {$direction eq "earlier" ? "later" : "earlier"}]
    while {1} {
      shift_top_registers $stage $direction $buffer_cell
      uplevel #0 $update
      set worst [worst_port_pair $views]
      puts [format "%s clock pairs: worst pair %.1f ps" $stage $worst]
      if {$worst < $best - 0.1} {
        set best $worst
        continue
      }
      shift_top_registers $stage $back $buffer_cell
      uplevel #0 $update
      break
    }
  }
  return $best
}

# Delays for single tiles
# With the spare cells placed, the top's registers on the east tiles' port
# paths came up to 30 ps after those tiles at SS and the ones on the west
# tiles' paths up to 28 ps before theirs, so no one offset of the top's
# registers brings every pair within the specification's 30 ps. A buffer
# on a tile gate's clock input moves that tile alone later. The offset of
# the top's registers and the count of buffers at each gate are chosen
# together, from the measured size of one step of each, then applied.

# Midpoint and half width of each tile's pair range at each corner
proc tile_pair_table {views} {
  set table {}
  dict for {corner view} $views {
    foreach tile [dict keys [tile_port_registers]] {
      lassign [tile_pair_range $tile $corner $view] low high
      dict set table $tile $corner [list [expr {($low + $high) / 2}] [expr {($high - $low) / 2}]]
    }
  }
  return $table
}

proc tile_gate {tile} {
  set net [[[ord::get_db_block] findInst $tile] findITerm clk_dsp]
  return [[[$net getNet] getFirstOutput] getInst]
}

proc add_tile_delay {tile buffer_cell} {
  set block [ord::get_db_block]
  set gate [tile_gate $tile]
  set dbu [$block getDbUnitsPerMicron]
  set box [$gate getBBox]
  set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins [$gate getName]/CLK] \
    -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
    -buffer_name tile_clock_delay -net_name tile_clock_delay]
  set_dont_touch [get_cells [get_full_name $buffer]]
}

proc remove_tile_delay {tile} {
  set driver [[[[tile_gate $tile] findITerm CLK] getNet] getFirstOutput]
  set inst [$driver getInst]
  if {![string match tile_clock_delay* [$inst getName]]} {
    error "clock pairs: no delay buffer ahead of [[tile_gate $tile] getName]"
  }
  unset_dont_touch [get_cells [$inst getName]]
  remove_clock_buffer $inst
}

# Delay buffers that stand ahead of a tile's gate already
proc tile_delay_count {tile} {
  set count 0
  set pin [[tile_gate $tile] findITerm CLK]
  while {1} {
    set driver [[$pin getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match tile_clock_delay* [[$driver getInst] getName]]} {
      return $count
    }
    incr count
    set pin [[$driver getInst] findITerm A]
  }
}

proc match_tile_delays {stage views offset_cell delay_cell update} {
  set before [worst_port_pair $views]
  set base [tile_pair_table $views]

  # One step of the top's registers later, and one buffer at every gate
  shift_top_registers $stage later $offset_cell
  uplevel #0 $update
  set later [tile_pair_table $views]
  shift_top_registers $stage earlier $offset_cell
  foreach tile [dict keys $base] {
    add_tile_delay $tile $delay_cell
  }
  uplevel #0 $update
  set delayed [tile_pair_table $views]
  foreach tile [dict keys $base] {
    remove_tile_delay $tile
  }

  # Best offset, and for it the best count at each tile. Each ps that the
  # top's registers come later costs the port paths 5% of it in the early
  # derate of their clocks (out_ready into the collector lost 30 ps when the
  # choice went by the pairs alone), and each buffer a tenth of a ps, so the
  # pairs are not bought with latency.
  set best ""
  foreach offset {0 1 -1 2 -2 3} {
    set worst 0.0
    set counts {}
    set cost 0.0
    dict for {tile corners} $base {
      set tile_best ""
      for {set count -[tile_delay_count $tile]} {$count <= 3} {incr count} {
        set tile_worst 0.0
        dict for {corner entry} $corners {
          lassign $entry middle half
          set step [expr {[lindex [dict get $later $tile $corner] 0] - $middle}]
          set delay [expr {[lindex [dict get $delayed $tile $corner] 0] - $middle}]
          set moved [expr {$middle + $offset * $step + $count * $delay}]
          set tile_worst [expr {max($tile_worst, abs($moved) + $half)}]
        }
        set tile_cost [expr {$tile_worst + 0.1 * abs($count)}]
        if {$tile_best eq "" || $tile_cost < [lindex $tile_best 2]} {
          set tile_best [list $count $tile_worst $tile_cost]
        }
      }
      dict set counts $tile [lindex $tile_best 0]
      set worst [expr {max($worst, [lindex $tile_best 1])}]
      set cost [expr {$cost + 0.1 * abs([lindex $tile_best 0])}]
    }
    set offset_step 0.0
    dict for {tile corners} $base {
      set offset_step [expr {max($offset_step, [lindex [dict get $later $tile SS] 0] - [lindex [dict get $corners SS] 0])}]
    }
    set cost [expr {$cost + $worst + 0.1 * abs($offset) + 0.05 * max(0, $offset) * abs($offset_step)}]
    if {$best eq "" || $cost < [lindex $best 3]} {
      set best [list $offset $worst $counts $cost]
    }
  }
  lassign $best offset expected counts
  puts [format "%s clock pairs: offset %d steps, %d tile delay buffers, worst pair %.1f ps expected" \
    $stage $offset [tcl::mathop::+ {*}[dict values $counts]] $expected]

  # Applied, then measured
  set direction [expr {$offset < 0 ? "earlier" : "later"}]
  for {set step 0} {$step < abs($offset)} {incr step} {
    shift_top_registers $stage $direction $offset_cell
  }
  dict for {tile count} $counts {
    for {set buffer 0} {$buffer < $count} {incr buffer} {
      add_tile_delay $tile $delay_cell
    }
    for {set buffer 0} {$buffer > $count} {incr buffer -1} {
      remove_tile_delay $tile
    }
  }
  uplevel #0 $update
  set after [worst_port_pair $views]
  puts [format "%s clock pairs: worst pair %.1f ps with tile delays, %.1f ps before" $stage $after $before]
  if {$after < $before - 0.1} {
    return $after
  }

  # Taken back where the pairs came out no better
  set back [expr {$offset < 0 ? "later" : "earlier"}]
  for {set step 0} {$step < abs($offset)} {incr step} {
    shift_top_registers $stage $back $offset_cell
  }
  dict for {tile count} $counts {
    for {set buffer 0} {$buffer < $count} {incr buffer} {
      remove_tile_delay $tile
    }
    for {set buffer 0} {$buffer > $count} {incr buffer -1} {
      add_tile_delay $tile $delay_cell
    }
  }
  uplevel #0 $update
  set after [worst_port_pair $views]
  puts [format "%s clock pairs: taken back, worst pair %.1f ps" $stage $after]
  return $after
}
