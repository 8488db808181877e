# Scan chains stitched by location
# The stage sets scan_level, scan_first_port and scan_domains, a list of clock
# ports with the number of chains each gets, in the order of the chain ports.
# A stage that sets scan_gate_groups to 1 keeps the flops of each clock gate
# next to each other in one chain, so that a shift hop leaves a gate's own
# tree only once per gate.
if {![info exists scan_gate_groups]} {
  set scan_gate_groups 0
}

set block [ord::get_db_block]

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Input port behind a pin, through buffers, inverters and clock gates
proc source_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[input_iterm $inst] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc pin_center {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits {name x y} items into count groups of even size, each cut across the
# longer side of the group's bounding box.
proc split_flops {flops count} {
  if {$count <= 1} {
    return [list $flops]
  }
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $flops]
  set low [expr {$count / 2}]
  set cut [expr {round(double([llength $flops]) * $low / $count)}]
  return [concat [split_flops [lrange $sorted 0 [expr {$cut - 1}]] $low] \
    [split_flops [lrange $sorted $cut end] [expr {$count - $low}]]]
}

# Nearest neighbour order from the flop closest to the chain's input pin
proc order_flops {flops start} {
  lassign $start x y
  set left $flops
  set order {}
  while {[llength $left] > 0} {
    set best -1
    set best_distance 0
    set index 0
    foreach flop $left {
      set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend order $flop
    lassign [lrange $flop 1 2] x y
  }
  return $order
}

# Clock gate in front of a flop, before the clock tree is built, or "" for a
# flop on an ungated clock
proc flop_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    return [[$driver getInst] getName]
  }
  return ""
}

# Items {flops x y} of a domain: the flops of one clock gate at their centre,
# or one ungated flop, each flop as {name x y}
proc gate_items {flops} {
  set groups {}
  set items {}
  foreach flop $flops {
    set gate [flop_gate [[ord::get_db_block] findInst [lindex $flop 0]]]
    if {$gate eq ""} {
      lappend items [list [list $flop] {*}[lrange $flop 1 2]]
    } else {
      dict lappend groups $gate $flop
    }
  }
  dict for {gate members} $groups {
    set xs [lmap flop $members {lindex $flop 1}]
    set ys [lmap flop $members {lindex $flop 2}]
    lappend items [list $members [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }
  return $items
}

# As split_flops, for items that hold several flops: each cut falls where the
# flops, not the items, divide evenly.
proc split_items {items count} {
  if {$count <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $items]
  set total 0
  foreach item $sorted {
    incr total [llength [lindex $item 0]]
  }
  set low [expr {$count / 2}]
  set target [expr {double($total) * $low / $count}]
  set cut 0
  set sum 0
  foreach item $sorted {
    set size [llength [lindex $item 0]]
    if {$sum + $size / 2.0 > $target} {
      break
    }
    incr sum $size
    incr cut
  }
  return [concat [split_items [lrange $sorted 0 [expr {$cut - 1}]] $low] \
    [split_items [lrange $sorted $cut end] [expr {$count - $low}]]]
}

# Nearest neighbour order of the items from the chain's input pin, and of the
# flops inside each item from where the chain enters it
proc order_items {items start} {
  set order {}
  set at $start
  foreach item [order_flops $items $start] {
    set flops [order_flops [lindex $item 0] $at]
    lappend order {*}$flops
    set at [lrange [lindex $flops end] 1 2]
  }
  return $order
}

# Output of the tie cell that a scan output port hangs on in the netlist is
# replaced by the chain's last net, at the input of the port's own buffer.
proc connect_scan_out {port net} {
  global block
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set driver [$port_net getFirstOutput]
  if {$driver eq "NULL"} {
    $bterm disconnect
    $bterm connect $net
    return
  }
  set inst [$driver getInst]
  if {[string match TIE* [[$inst getMaster] getName]]} {
    $bterm disconnect
    $bterm connect $net
    return
  }
  if {![is_buffer $inst]} {
    error "scan stitch: $port is driven by [$inst getName], no buffer or tie cell"
  }
  set input [input_iterm $inst]
  $input disconnect
  $input connect $net
}

# Tie cells and buffers left without a load
# Spare cells have no load by design and are dont_touch, so they stay.
proc remove_dangling_cells {} {
  global block
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![string match TIE* $master] && ![is_buffer $inst]} {
        continue
      }
      if {[$inst isDoNotTouch] || [string match spare_* [$inst getName]]} {
        continue
      }
      set output [$inst getFirstOutput]
      if {$output eq "NULL"} {
        continue
      }
      set net [$output getNet]
      if {$net ne "NULL" && ([llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1)} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set again 1
    }
  }
  return $removed
}

# Flops by clock domain
set domain_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} {
    continue
  }
  set clock [source_port [$inst findITerm CLK]]
  if {$clock eq "" || ![dict exists $scan_domains $clock]} {
    error "scan stitch: [$inst getName] is clocked from '$clock', which has no chains"
  }
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  dict lappend domain_flops $clock [list [$inst getName] \
    [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
}

# Chains
set chains {}
set port $scan_first_port
dict for {clock count} $scan_domains {
  if {![dict exists $domain_flops $clock]} {
    error "scan stitch: no flops on $clock"
  }
  set flops [dict get $domain_flops $clock]
  if {$scan_gate_groups} {
    set groups [split_items [gate_items $flops] $count]
  } else {
    set groups [split_flops $flops $count]
  }

  # Groups and ports are paired from north to south.
  set ports {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set input [pin_center [$block findBTerm "scan_in\[[expr {$port + $chain}]\]"]]
    lappend ports [list [expr {$port + $chain}] {*}$input]
  }
  set ports [lsort -integer -decreasing -index 2 $ports]
  set centers {}
  foreach group $groups {
    if {$scan_gate_groups} {
      set ys {}
      foreach item $group {
        lappend ys {*}[lmap flop [lindex $item 0] {lindex $flop 2}]
      }
    } else {
      set ys [lmap flop $group {lindex $flop 2}]
    }
    lappend centers [list $group [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }
  set centers [lsort -real -decreasing -index 1 $centers]

  foreach port_entry $ports center $centers {
    lassign $port_entry chain_port x y
    if {$scan_gate_groups} {
      set order [order_items [lindex $center 0] [list $x $y]]
    } else {
      set order [order_flops [lindex $center 0] [list $x $y]]
    }
    if {[llength $order] > $scan_chain_limit} {
      error "scan stitch: [llength $order] flops on scan_in\[$chain_port\], over $scan_chain_limit"
    }

    # A chain must not end on the first stage of a synchronizer.
    set last [expr {[llength $order] - 1}]
    while {$last >= 0 && [regexp $synchronizer_first_stage [lindex $order $last 0]]} {
      incr last -1
    }
    if {$last < 0} {
      error "scan stitch: scan_in\[$chain_port\] holds synchronizer stages only"
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    dict set chains $chain_port [list $clock [lmap flop $order {lindex $flop 0}]]
  }
  incr port $count
}

# Stitching
set stitched 0
dict for {chain_port chain} $chains {
  lassign $chain clock names
  set net [[$block findBTerm "scan_in\[$chain_port\]"] getNet]
  foreach name $names {
    set flop [$block findInst $name]
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$flop findITerm QN] getNet]
    incr stitched
  }
  connect_scan_out "scan_out\[$chain_port\]" $net
}

# Tile chains at the top
set tile_chains {}
if {$scan_level eq "top"} {
  set tile_chain_count [expr {$scan_first_port / 16}]
  foreach inst [$block getInsts] {
    if {![regexp {^u_tile_r([0-3])_c([0-3])$} [$inst getName] -> row column]} {
      continue
    }
    set tile [expr {4 * $row + $column}]
    for {set chain 0} {$chain < $tile_chain_count} {incr chain} {
      set scan_output [$inst findITerm "scan_out\[$chain\]"]
      set top_port [expr {$tile * $tile_chain_count + $chain}]
      set net [$scan_output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_out_$chain"]
        $scan_output connect $net
      }
      connect_scan_out "scan_out\[$top_port\]" $net
      set scan_input [$inst findITerm "scan_in\[$chain\]"]
      if {[source_port $scan_input] ne "scan_in\[$top_port\]"} {
        error "scan stitch: [$inst getName]/scan_in\[$chain\] is not on scan_in\[$top_port\]"
      }
      lappend tile_chains [list $top_port [$inst getName] $chain]
    }
  }
  if {[llength $tile_chains] != $scan_first_port} {
    error "scan stitch: [llength $tile_chains] tile chains for $scan_first_port ports"
  }
}

set removed [remove_dangling_cells]
puts "scan stitch: $stitched flops in [dict size $chains] chains, [llength $tile_chains] tile chains, $removed tie cells and buffers removed"

# Chain list for the shift simulation
set file [open $scan_chain_file w]
puts $file "# Scan chains of [$block getName], written by the scan stage of the layout flow"
puts $file "# Each flop captures SI in shift and drives the next SI from QN, so every flop inverts."
puts $file "# chain PORT CLOCK LENGTH, then the flops from scan_in\[PORT\] to scan_out\[PORT\]"
puts $file "# tile PORT INSTANCE CHAIN: scan_in\[PORT\] and scan_out\[PORT\] carry that chain of the tile"
dict for {chain_port chain} $chains {
  lassign $chain clock names
  puts $file "chain $chain_port $clock [llength $names]"
  foreach name $names {
    puts $file [string map {\\ ""} $name]
  }
}
foreach entry $tile_chains {
  lassign $entry top_port tile chain
  puts $file "tile $top_port $tile $chain"
}
close $file
