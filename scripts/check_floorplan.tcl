# Floorplan and scan check of a placed level, run in OpenROAD on its DEF
# Exits 1 on any miss and 2 when the check cannot run.

set targets {
  tile_utilization 56.0
  utilization_tolerance 3.0
  tap_distance 30.0
  channel 12.0
  die_aspect 1.2
  aspect_tolerance 0.05
  chain_length 400
  gate_distance 5.0
}
set top_layers {tile M5 top M7}

set failures {}
proc miss {message} {
  global failures
  lappend failures $message
  puts "MISS $message"
}
proc good {message} {
  puts "ok   $message"
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc layer_level {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

# Nets reached from a net through buffers and inverters, which repair adds
proc fanout_pins {net pin_name} {
  set pins {}
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        lappend nets [[$inst getFirstOutput] getNet]
      } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq $pin_name} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# Layers of a routed wire, the top layer of each via included
set decoder [odb::dbWireDecoder]
proc wire_layers {wire} {
  global decoder
  set layers {}
  $decoder begin $wire
  while {[set step [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$step in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
      lappend layers [$decoder getLayer]
    } elseif {$step == $::odb::dbWireDecoder_TECH_VIA} {
      lappend layers [[$decoder getTechVia] getTopLayer]
    } elseif {$step == $::odb::dbWireDecoder_VIA} {
      lappend layers [[$decoder getVia] getTopLayer]
    }
  }
  return [lsort -unique $layers]
}

# Whether a net reaches a port, through buffers and inverters
proc reaches_port {net port} {
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} {
        lappend nets [[[$iterm getInst] getFirstOutput] getNet]
      }
    }
  }
  return 0
}

# Clock port of a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net "NULL"
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          set net [$input getNet]
        }
      }
    } else {
      return ""
    }
  }
  return ""
}

# The cell that drives a pin, through buffers and inverters
proc source_cell {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net "NULL"
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
  }
  return ""
}

# Why a flop without a scan input is no accepted spare, or "" for a spare
# whose data and clock both hang on its own cluster's low tie
proc spare_flop_fault {inst} {
  if {![regexp {^spare_(\d+)_flop\d+$} [$inst getName] -> index]} {
    return "no spare"
  }
  foreach pin {D CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
      return "$pin is open"
    }
    set driver [$net getFirstOutput]
    set source none
    if {$driver ne "NULL"} {
      set source [[$driver getInst] getName]/[[$driver getMTerm] getName]
    }
    if {[$net getName] ne "spare_${index}_lo" || $source ne "spare_${index}_tielo/L"} {
      return "$pin is on [$net getName] from $source, not on spare_${index}_lo from spare_${index}_tielo/L"
    }
  }
  return ""
}

proc side_of {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box xMin] == [$die xMin]} {
    return west
  } elseif {[$box xMax] == [$die xMax]} {
    return east
  } elseif {[$box yMin] == [$die yMin]} {
    return south
  } elseif {[$box yMax] == [$die yMax]} {
    return north
  }
  return inside
}

proc pin_layer {bterm} {
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

# Faults for the self test
proc move_pin {bterm x y layer_name} {
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  odb::dbBPin_destroy $bpin
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x $y [expr {$x + $width}] [expr {$y + $height}]
  $bpin setPlacementStatus PLACED
}

# First flop of the level's first chain of its own, in a stitched layout
proc first_chain_flop {} {
  global block level parameters
  set port [expr {$level eq "tile" ? 0 : 16 * $parameters(TILE_SCAN_CHAINS)}]
  set first [fanout_pins [[$block findBTerm "scan_in\[$port\]"] getNet] SI]
  if {[llength $first] != 1} {
    error "the fault needs a stitched chain on scan_in\[$port\]"
  }
  return [[lindex $first 0] getInst]
}

proc apply_fault {fault} {
  global block core die level parameters
  switch $fault {
    pin_side {
      set bterm [$block findBTerm clk_dsp]
      set box [$bterm getBBox]
      move_pin $bterm [expr {[$die xMax] - ([$box xMax] - [$box xMin])}] [$box yMin] [lindex [pin_layer $bterm] 0]
    }
    pin_layer {
      set bterm [$block findBTerm clk_dsp]
      set box [$bterm getBBox]
      move_pin $bterm [$box xMin] [$box yMin] M6
    }
    taps {
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
          odb::dbInst_destroy $inst
        }
      }
    }
    scan_enable {
      foreach inst [$block getInsts] {
        set se [$inst findITerm SE]
        if {$se ne "NULL"} {
          $se disconnect
          break
        }
      }
    }
    pt_column {
      set bterm [$block findBTerm {pt_out[0]}]
      set box [$bterm getBBox]
      move_pin $bterm [expr {[$box xMin] + ([$die xMax] - [$die xMin]) / 2}] [$box yMin] [lindex [pin_layer $bterm] 0]
    }
    orientation {
      set inst [$block findInst u_tile_r0_c1]
      $inst setPlacementStatus PLACED
      $inst setOrient MY
    }
    channel {
      set inst [$block findInst u_tile_r0_c1]
      $inst setPlacementStatus PLACED
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + 1080}] $y
    }
    plain_flop {
      set master [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L]
      set inst [odb::dbInst_create $block $master fault_plain_flop]
      $inst setLocation [$core xMin] [$core yMin]
      $inst setPlacementStatus PLACED
    }
    spare_clock {
      set flop [$block findInst spare_1_flop0]
      set other [$block findNet spare_2_lo]
      if {$flop eq "NULL" || $other eq "NULL"} {
        error "the fault needs spare clusters 1 and 2"
      }
      [$flop findITerm CLK] disconnect
      [$flop findITerm CLK] connect $other
    }
    chain_clock {
      set flop [first_chain_flop]
      set clock [[$block findBTerm clk_ring] getNet]
      [$flop findITerm CLK] disconnect
      [$flop findITerm CLK] connect $clock
    }
    chain_end {
      set flop [first_chain_flop]
      while {[llength [set next [fanout_pins [[$flop findITerm QN] getNet] SI]]] > 0} {
        set flop [[lindex $next 0] getInst]
      }
      $flop rename "u_fault.u_reset_sync.stage1"
    }
    default {
      error "no fault $fault"
    }
  }
  puts "fault $fault made in the design as read"
}

if {[catch {
  set level $::env(CHECK_LEVEL)
  if {$level ni {tile top}} {
    error "CHECK_LEVEL must be tile or top"
  }
  set root [file normalize [file join [file dirname [info script]] ..]]
  source $root/flow/floorplan_settings.tcl
  source $root/flow/stage_settings.tcl
  set package [open $root/rtl/common/mlse_pkg.sv]
  set package_text [read $package]
  close $package
  foreach name {TILE_SCAN_CHAINS TOP_SCAN_CHAINS} {
    if {![regexp "localparam int $name = (\\d+);" $package_text -> value]} {
      error "no $name in mlse_pkg"
    }
    set parameters($name) $value
  }

  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  if {[info exists ::env(CHECK_FAULT)] && $::env(CHECK_FAULT) ne ""} {
    apply_fault $::env(CHECK_FAULT)
  }
  puts "check_floorplan: $level, [file tail $::env(CHECK_DEF)]"

  # Flow settings
  if {abs($tile_utilization * 100 - [dict get $targets tile_utilization]) > 1e-6} {
    miss "settings: tile utilization $tile_utilization, the target is [dict get $targets tile_utilization]%"
  } else {
    good "settings: tile utilization $tile_utilization"
  }
  foreach {name value} [list channel_x $channel_x channel_y $channel_y] {
    if {$value > [dict get $targets channel] || $value <= 0} {
      miss "settings: $name $value um, not within 0 to [dict get $targets channel] um"
    } else {
      good "settings: $name $value um"
    }
  }
  if {$tap_distance > [dict get $targets tap_distance]} {
    miss "settings: tap distance $tap_distance um over [dict get $targets tap_distance] um"
  } else {
    good "settings: tap distance $tap_distance um"
  }
  foreach {name value target} [list tile_top_layer $tile_top_layer [dict get $top_layers tile] \
                                    top_top_layer $top_top_layer [dict get $top_layers top] \
                                    tile_pin_layer $tile_pin_layer [dict get $top_layers tile]] {
    if {[layer_level $value] > [layer_level $target]} {
      miss "settings: $name $value above $target"
    } else {
      good "settings: $name $value"
    }
  }

  # Cells
  set cell_area 0.0
  set spare_area 0.0
  set spare_cells 0
  set spare_clusters {}
  set cells {}
  set taps {}
  set blocks {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type eq "BLOCK"} {
      lappend blocks $inst
      continue
    }
    if {$type ni {CORE CORE_TIEHIGH CORE_TIELOW CORE_WELLTAP}} {
      continue
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^spare_(\d+)_[a-z]+\d*$} [$inst getName] -> index]} {
      set spare_area [expr {$spare_area + $area}]
      incr spare_cells
      dict set spare_clusters $index 1
    }
    if {$type eq "CORE_WELLTAP"} {
      lappend taps $inst
    } else {
      lappend cells $inst
    }
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
      miss "placement: [$inst getName] is not placed"
    }
  }

  # Utilization of the tile
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set utilization [expr {100.0 * $cell_area / $core_area}]
  if {$level eq "tile"} {
    set low [expr {[dict get $targets tile_utilization] - [dict get $targets utilization_tolerance]}]
    set high [expr {[dict get $targets tile_utilization] + [dict get $targets utilization_tolerance]}]
    if {$utilization < $low || $utilization > $high} {
      miss [format "utilization: %.1f%%, not within %.0f to %.0f%%" $utilization $low $high]
    } else {
      good [format "utilization: %.1f%% of the core, cells and taps (%.0f of %.0f um2)" $utilization $cell_area $core_area]
    }
    set spare_base $core_area
  } else {
    set free_area $core_area
    foreach inst $blocks {
      set box [$inst getBBox]
      set free_area [expr {$free_area - [microns [$box getDX]] * [microns [$box getDY]]}]
    }
    good [format "utilization: %.1f%% of the core outside the tiles, the top's own cells and taps" \
      [expr {100.0 * $cell_area / $free_area}]]
    set spare_base $free_area
  }
  good [format "spares: %d cells in %d clusters (%.1f um2), utilization %.2f%% with them and %.2f%% without%s" \
    $spare_cells [dict size $spare_clusters] $spare_area [expr {100.0 * $cell_area / $spare_base}] \
    [expr {100.0 * ($cell_area - $spare_area) / $spare_base}] \
    [expr {$level eq "tile" ? [format " (the specification's %.0f%%)" [dict get $targets tile_utilization]] : ""}]]

  # Taps
  # Each cell must lie within the distance of a tap in both of its wells. A
  # well is shared with the row above or below, whose taps serve it too.
  set tap_rows {}
  foreach tap $taps {
    set box [$tap getBBox]
    dict lappend tap_rows [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2.0}]
  }
  dict for {y xs} $tap_rows {
    dict set tap_rows $y [lsort -real $xs]
  }
  proc nearest {xs x} {
    if {[llength $xs] == 0} {
      return 1e12
    }
    set index [lsearch -bisect -real $xs $x]
    set best 1e12
    foreach i [list $index [expr {$index + 1}]] {
      if {$i >= 0 && $i < [llength $xs]} {
        set best [expr {min($best, abs([lindex $xs $i] - $x))}]
      }
    }
    return $best
  }
  set limit [expr {[dict get $targets tap_distance] * $dbu}]
  set far 0
  set worst 0.0
  foreach inst $cells {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [$box yMin]
    set height [$box getDY]
    set own [expr {[dict exists $tap_rows $y] ? [nearest [dict get $tap_rows $y] $x] : 1e12}]
    foreach neighbour [list [expr {$y + $height}] [expr {$y - $height}]] {
      set other [expr {[dict exists $tap_rows $neighbour] ? [nearest [dict get $tap_rows $neighbour] $x] : 1e12}]
      set distance [expr {min($own, $other)}]
      set worst [expr {max($worst, $distance)}]
      if {$distance > $limit} {
        incr far
        if {$far <= 5 && $distance >= 1e12} {
          miss "taps: [$inst getName] has no tap in one of its wells"
        } elseif {$far <= 5} {
          miss [format "taps: %s is %.1f um from a tap of one of its wells" [$inst getName] [microns $distance]]
        }
        break
      }
    }
  }
  if {$far > 0} {
    miss "taps: $far cells beyond [dict get $targets tap_distance] um"
  } else {
    good [format "taps: %d cells, %d taps, farthest well %.1f um from a tap" [llength $cells] [llength $taps] [microns $worst]]
  }

  # Pins
  if {$level eq "tile"} {
    set sides {
      west {clk_dsp rst_n ctl_busy win_* scan_en scan_in*}
      east {dec_* scan_out*}
    }
  } else {
    set sides {
      west {clk_* rst_* in_* ring_* scan_en scan_in*}
      east {out_* scan_out*}
      north {pt_in*}
      south {pt_out*}
    }
  }
  set top_level [layer_level [dict get $top_layers $level]]
  set wrong 0
  set signal_pins 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set layers [pin_layer $bterm]
    if {[llength $layers] == 0} {
      miss "pins: $name has no shape"
      incr wrong
      continue
    }
    foreach layer $layers {
      if {[layer_level $layer] > $top_level} {
        miss "pins: $name on $layer, above [dict get $top_layers $level]"
        incr wrong
      }
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
      if {$layers ne [dict get $top_layers $level]} {
        miss "pins: supply $name on $layers, not on [dict get $top_layers $level]"
        incr wrong
      }
      continue
    }
    incr signal_pins
    set expected ""
    dict for {side patterns} $sides {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set expected $side
          break
        }
      }
      if {$expected ne ""} {
        break
      }
    }
    set actual [side_of $bterm]
    if {$expected eq ""} {
      miss "pins: $name has no side in the plan"
      incr wrong
    } elseif {$actual ne $expected} {
      miss "pins: $name on the $actual edge, planned $expected"
      incr wrong
    } elseif {$level eq "tile" && $layers ne $tile_pin_layer} {
      miss "pins: $name on $layers, planned $tile_pin_layer"
      incr wrong
    }
  }
  if {$wrong == 0} {
    good "pins: $signal_pins signal pins on their planned edges and layers, supplies on [dict get $top_layers $level]"
  }

  # Wires
  set high_wires 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        set layer [$wire getTechLayer]
        if {[$wire isVia]} {
          set layer [[$wire getBlockVia] getTopLayer]
        }
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
          incr high_wires
        }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      foreach layer [wire_layers $wire] {
        if {[$layer getRoutingLevel] > $top_level} {
          incr high_wires
        }
      }
    }
  }
  if {$high_wires > 0} {
    miss "wires: $high_wires wires or vias above [dict get $top_layers $level]"
  } else {
    good "wires: none above [dict get $top_layers $level]"
  }

  # Tile array
  if {$level eq "top"} {
    set tiles {}
    set orientations {}
    foreach inst $blocks {
      if {[regexp {^u_tile_r([0-3])_c([0-3])$} [$inst getName] -> row column]} {
        dict set tiles $row $column $inst
        lappend orientations [$inst getOrient]
      }
    }
    if {[llength $orientations] != 16} {
      miss "tiles: [llength $orientations] of 16 placed"
    }
    set orientations [lsort -unique $orientations]
    if {[llength $orientations] != 1 || [lindex $orientations 0] ni {R0 MX}} {
      miss "tiles: orientations $orientations, planned one of R0 or MX for all"
    } else {
      good "tiles: all in $orientations"
    }
    set widest 0.0
    set bad_channels 0
    for {set row 0} {$row < 4} {incr row} {
      for {set column 0} {$column < 4} {incr column} {
        if {![dict exists $tiles $row $column]} {
          continue
        }
        set box [[dict get $tiles $row $column] getBBox]
        if {$column < 3 && [dict exists $tiles $row [expr {$column + 1}]]} {
          set east [[dict get $tiles $row [expr {$column + 1}]] getBBox]
          set gap [microns [expr {[$east xMin] - [$box xMax]}]]
          set widest [expr {max($widest, $gap)}]
          if {$gap <= 0 || $gap > [dict get $targets channel]} {
            miss [format "channels: %.3f um east of u_tile_r%d_c%d" $gap $row $column]
            incr bad_channels
          }
        }
        if {$row < 3 && [dict exists $tiles [expr {$row + 1}] $column]} {
          set south [[dict get $tiles [expr {$row + 1}] $column] getBBox]
          set gap [microns [expr {[$box yMin] - [$south yMax]}]]
          set widest [expr {max($widest, $gap)}]
          if {$gap <= 0 || $gap > [dict get $targets channel]} {
            miss [format "channels: %.3f um south of u_tile_r%d_c%d" $gap $row $column]
            incr bad_channels
          }
        }
      }
    }
    if {$bad_channels == 0} {
      good [format "channels: widest %.3f um, rows from north and columns from west" $widest]
    }

    set aspect [expr {double([$die dx]) / [$die dy]}]
    if {abs($aspect - [dict get $targets die_aspect]) > [dict get $targets aspect_tolerance]} {
      miss [format "die: %.2f x %.2f um, aspect %.3f" [microns [$die dx]] [microns [$die dy]] $aspect]
    } else {
      good [format "die: %.2f x %.2f um, aspect %.3f" [microns [$die dx]] [microns [$die dy]] $aspect]
    }

    # Keep-outs and clock gates
    set halo_cells 0
    set far_gates 0
    dict for {row columns} $tiles {
      dict for {column inst} $columns {
        set box [$inst getBBox]
        set margin [expr {round($tile_halo * $dbu) - 1}]
        foreach cell $cells {
          set cell_box [$cell getBBox]
          if {[$cell_box xMax] > [$box xMin] - $margin && [$cell_box xMin] < [$box xMax] + $margin &&
              [$cell_box yMax] > [$box yMin] - $margin && [$cell_box yMin] < [$box yMax] + $margin} {
            incr halo_cells
          }
        }
        set driver [[[$inst findITerm clk_dsp] getNet] getFirstOutput]
        set gate_box [[$driver getInst] getBBox]
        set pin_box [[$inst findITerm clk_dsp] getBBox]
        set distance [expr {abs(([$gate_box xMin] + [$gate_box xMax]) / 2.0 - [$pin_box xMin]) +
                            abs(([$gate_box yMin] + [$gate_box yMax]) / 2.0 - ([$pin_box yMin] + [$pin_box yMax]) / 2.0)}]
        if {![string match ICG* [[[$driver getInst] getMaster] getName]] || $distance > [dict get $targets gate_distance] * $dbu} {
          miss [format "clock gates: u_tile_r%d_c%d is clocked by %s, %.1f um from its clock pin" $row $column \
            [[$driver getInst] getName] [microns $distance]]
          incr far_gates
        }
      }
    }
    if {$halo_cells > 0} {
      miss "keep-outs: $halo_cells cells within $tile_halo um of a tile"
    } else {
      good "keep-outs: no cell within $tile_halo um of a tile"
    }
    if {$far_gates == 0} {
      good "clock gates: each tile clocked by its own gate within [dict get $targets gate_distance] um of its clock pin"
    }

    # Pass-through
    set pass_width [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {pt_in*}]]
    set bits_per_column [expr {$pass_width / 4}]
    set bad_bits 0
    for {set bit 0} {$bit < $pass_width} {incr bit} {
      set column [expr {$bit / $bits_per_column}]
      set tile_box [[dict get $tiles 0 $column] getBBox]
      set in_box [[$block findBTerm "pt_in\[$bit\]"] getBBox]
      set out_box [[$block findBTerm "pt_out\[$bit\]"] getBBox]
      if {[$in_box xMin] < [$tile_box xMin] || [$in_box xMax] > [$tile_box xMax] || [$in_box xMin] != [$out_box xMin]} {
        incr bad_bits
        if {$bad_bits <= 5} {
          miss "pass-through: pt_in\[$bit\] and pt_out\[$bit\] are not both over column $column"
        }
      }
    }
    set stage_rows {1 0 2 2}
    foreach {stage pattern} $pass_stages {
      set north [[dict get $tiles [dict get $stage_rows $stage] 0] getBBox]
      set south [[dict get $tiles [expr {[dict get $stage_rows $stage] + 1}] 0] getBBox]
      set flops 0
      foreach inst $cells {
        if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
          incr flops
          set box [$inst getBBox]
          if {[$box yMin] < [$south yMax] || [$box yMax] > [$north yMin]} {
            incr bad_bits
            if {$bad_bits <= 5} {
              miss "pass-through: [$inst getName] is outside its channel"
            }
          }
        }
      }
      if {$flops != $pass_width} {
        miss "pass-through: stage $stage has $flops flops for $pass_width bits"
        incr bad_bits
      }
    }
    if {$bad_bits == 0} {
      good "pass-through: $pass_width bits over their columns, both stages in their channels"
    }
  }

  # Scan
  set chains [expr {$level eq "tile" ? $parameters(TILE_SCAN_CHAINS) : $parameters(TOP_SCAN_CHAINS)}]
  set first_port [expr {$level eq "tile" ? 0 : 16 * $parameters(TILE_SCAN_CHAINS)}]
  set scan_flops {}
  set plain_flops 0
  set spare_flops 0
  set bad_spares 0
  foreach inst $cells {
    set master [$inst getMaster]
    if {[$inst findITerm SI] ne "NULL"} {
      lappend scan_flops $inst
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
      set fault [spare_flop_fault $inst]
      if {$fault eq ""} {
        incr spare_flops
        continue
      } elseif {$fault ne "no spare"} {
        incr bad_spares
        miss "spares: [$inst getName] is a flop without scan whose $fault"
        continue
      }
      incr plain_flops
      if {$plain_flops <= 5} {
        miss "scan: [$inst getName] ([$master getName]) is no scan flop"
      }
    }
  }
  if {$plain_flops > 0} {
    miss "scan: $plain_flops flops without scan"
  }
  if {$bad_spares == 0} {
    good "spares: $spare_flops spare flops without scan, each with its data and clock on its own cluster's low tie"
  }
  set enabled {}
  foreach iterm [fanout_pins [[$block findBTerm scan_en] getNet] SE] {
    dict set enabled [[$iterm getInst] getName] 1
  }
  set unenabled 0
  set self 0
  foreach inst $scan_flops {
    if {![dict exists $enabled [$inst getName]]} {
      incr unenabled
    }
    if {[source_cell [$inst findITerm SI]] eq $inst} {
      incr self
    }
  }
  if {$unenabled > 0} {
    miss "scan: $unenabled scan flops whose SE does not come from scan_en"
  } else {
    good "scan: [llength $scan_flops] scan flops, every SE on scan_en"
  }
  set limit [dict get $targets chain_length]
  if {$self == [llength $scan_flops]} {
    # Unstitched: each scan input still hangs on its own flop, so the chains
    # are the planned ones, the flops shared out evenly.
    set longest [expr {($self + $chains - 1) / $chains}]
    set shortest [expr {$self / $chains}]
    if {$longest > $limit} {
      miss "scan: $self flops in $chains planned chains give $longest a chain, over $limit"
    } else {
      good "scan: not stitched, $self flops in $chains planned chains of $shortest to $longest flops"
    }
  } elseif {$self > 0} {
    miss "scan: $self of [llength $scan_flops] scan flops still unstitched"
  } else {
    set chained 0
    for {set chain 0} {$chain < $chains} {incr chain} {
      set port [expr {$first_port + $chain}]
      set net [[$block findBTerm "scan_in\[$port\]"] getNet]
      set length 0
      set clocks {}
      set last ""
      while {1} {
        set next [fanout_pins $net SI]
        if {[llength $next] == 0} {
          break
        }
        if {[llength $next] > 1} {
          miss "scan: chain $chain branches after $length flops"
          break
        }
        incr length
        set last [[lindex $next 0] getInst]
        dict set clocks [clock_port [$last findITerm CLK]] 1
        set net [[$last findITerm QN] getNet]
        if {$length > [llength $scan_flops]} {
          miss "scan: chain $chain loops"
          break
        }
      }
      if {![reaches_port $net "scan_out\[$port\]"]} {
        miss "scan: chain $chain from scan_in\[$port\] does not reach scan_out\[$port\]"
      }
      if {[dict size $clocks] > 1} {
        miss "scan: chain $chain holds flops of [join [dict keys $clocks] {, }]"
      }
      if {$last ne "" && [regexp $synchronizer_first_stage [$last getName]]} {
        miss "scan: chain $chain ends on the synchronizer stage [$last getName]"
      }
      if {$length > $limit} {
        miss "scan: chain $chain has $length flops, over $limit"
      }
      incr chained $length
    }
    if {$chained != [llength $scan_flops]} {
      miss "scan: $chained of [llength $scan_flops] scan flops in chains"
    } else {
      good "scan: $chains chains hold all [llength $scan_flops] scan flops"
    }
  }
} message]} {
  puts "check_floorplan: cannot run: $message"
  exit 2
}

if {[llength $failures] > 0} {
  puts "check_floorplan: $level FAILED, [llength $failures] misses"
  exit 1
}
puts "check_floorplan: $level passed"
exit 0
