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
