# Metal-only changes on a released layout, shared by the tile and the top

# step times
proc start_eco_clock {} {
  set ::eco_step_start [clock milliseconds]
}

proc report_step_time {stage step} {
  set now [clock milliseconds]
  puts [format "%s time %s: %.1f s" $stage $step [expr {($now - $::eco_step_start) / 1000.0}]]
  set ::eco_step_start $now
}

# Change list
# Each line holds a pin as INSTANCE/PIN, the net that it leaves and the net
# that it joins, "-" standing for none. Names are written as the database
# spells them, escapes included. Every line is checked against the design
# before anything changes, so a list written for another layout stops here.
proc read_eco_changes {path} {
  set block [ord::get_db_block]
  set file [open $path]
  set changes {}
  set number 0
  foreach line [split [read $file] "\n"] {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {![regexp {^(\S+)/([^/\s]+)\s+(\S+)\s+(\S+)$} $line -> inst_name pin_name leaves joins]} {
      error "$path:$number: expected INSTANCE/PIN LEAVES JOINS, got '$line'"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "$path:$number: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
      error "$path:$number: $inst_name has no pin $pin_name"
    }
    set net [$iterm getNet]
    set present [expr {$net eq "NULL" ? "-" : [$net getName]}]
    if {$present ne $leaves} {
      error "$path:$number: $inst_name/$pin_name is on $present, not on $leaves"
    }
    if {$leaves eq "-" && $joins eq "-"} {
      error "$path:$number: $inst_name/$pin_name neither leaves nor joins a net"
    }
    lappend changes [list $inst $iterm $leaves $joins]
  }
  close $file
  if {[llength $changes] == 0} {
    error "$path: no changes"
  }
  return $changes
}

# Makes the changes and returns the nets that they touch. The instances and
# nets named lose dont_touch only while they are edited, since the database
# refuses to rewire them otherwise, and get back what they had.
proc apply_eco_changes {stage changes} {
  set block [ord::get_db_block]
  set held_insts {}
  set held_nets {}
  foreach change $changes {
    lassign $change inst iterm leaves joins
    if {[$inst isDoNotTouch]} {
      dict set held_insts [$inst getName] $inst
    }
    foreach name [list $leaves $joins] {
      set net [$block findNet $name]
      if {$name ne "-" && $net ne "NULL" && [$net isDoNotTouch]} {
        dict set held_nets $name $net
      }
    }
  }
  foreach inst [dict values $held_insts] {
    $inst setDoNotTouch 0
  }
  foreach net [dict values $held_nets] {
    $net setDoNotTouch 0
  }

  set touched {}
  set created 0
  foreach change $changes {
    lassign $change inst iterm leaves joins
    if {$leaves ne "-"} {
      $iterm disconnect
      dict set touched $leaves 1
    }
    if {$joins ne "-"} {
      set net [$block findNet $joins]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $joins]
        incr created
      }
      $iterm connect $net
      dict set touched $joins 1
    }
    puts "$stage change: [$inst getName]/[[$iterm getMTerm] getName] from $leaves to $joins"
  }

  foreach inst [dict values $held_insts] {
    $inst setDoNotTouch 1
  }
  foreach net [dict values $held_nets] {
    $net setDoNotTouch 1
  }
  puts "$stage changes: [llength $changes] pins on [dict size $touched] nets, $created nets created,\
    dont_touch lifted and set again on [dict size $held_insts] cells and [dict size $held_nets] nets"
  return [dict keys $touched]
}

# Placement held
# Every cell is LOCKED while the change is routed, so nothing can move it.
# The released statuses come back before the database is written, and the
# DEF then differs from the release only in connections and wires.
proc lock_cells {} {
  set statuses {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  return $statuses
}

proc restore_placement {statuses} {
  set block [ord::get_db_block]
  dict for {name status} $statuses {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus $status
    }
  }
}

# Cells by name: master, origin and orientation
proc cell_snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc report_cell_changes {stage before} {
  set after [cell_snapshot]
  set added 0
  set removed 0
  set moved 0
  set resized 0
  dict for {name cell} $after {
    if {![dict exists $before $name]} {
      incr added
      continue
    }
    lassign [dict get $before $name] master location orient
    if {[lindex $cell 0] ne $master} {
      incr resized
    }
    if {[lindex $cell 1] ne $location || [lindex $cell 2] ne $orient} {
      incr moved
    }
  }
  dict for {name cell} $before {
    if {![dict exists $after $name]} {
      incr removed
    }
  }
  puts "$stage cells: $added added, $removed removed, $moved moved, $resized resized"
  return [expr {$added + $removed + $moved + $resized}]
}

# Wires by net: length, size of the wire's record and its extent, enough to
# see which nets the router has redrawn
proc wire_snapshot {} {
  set wires {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      dict set wires [$net getName] none
    } else {
      set box [$wire getBBox]
      dict set wires [$net getName] [list [$wire getLength] [$wire length] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $wires
}

proc report_rerouted_nets {stage before touched} {
  set changed 0
  dict for {name wire} [wire_snapshot] {
    if {![dict exists $before $name] || [dict get $before $name] ne $wire} {
      incr changed
    }
  }
  set others [expr {$changed - [llength $touched]}]
  puts "$stage nets rerouted: $changed, of which [llength $touched] changed and [expr {max($others, 0)}] moved by the router"
}

proc destroy_net_wires {nets} {
  set block [ord::get_db_block]
  foreach name $nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# Slack through a pin at one corner, in ps; empty where no path passes
proc pin_slack {pin path_delay corner} {
  with_output_to_variable text {report_checks -through $pin -path_delay $path_delay -corner $corner -format end}
  if {[regexp {([-\d.]+) \((MET|VIOLATED)\)} $text -> slack]} {
    return $slack
  }
  return ""
}

# Worst setup at SS and hold at FF, over the design and through each pin of
# the change list that is on a timed path
proc report_eco_slack {stage when changes} {
  puts [format "%s slack %s: setup SS %.1f ps, hold FF %.1f ps" $stage $when \
    [sta::worst_slack -max -corner SS] [sta::worst_slack -min -corner FF]]
  foreach change $changes {
    set iterm [lindex $change 1]
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set setup [pin_slack $pin max SS]
    set hold [pin_slack $pin min FF]
    if {$setup ne "" || $hold ne ""} {
      puts "$stage slack $when through $name: setup SS $setup ps, hold FF $hold ps"
    }
  }
}
