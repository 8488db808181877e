# Spare cell clusters, placed between global and detailed placement
# Expects spare_level (tile or top) and block; writes spare_sites.txt.

# One cluster of LVT cells, by instance suffix and master. Gates that a
# metal-only change most often needs take their inputs from TIEHI, the rest
# from TIELO, so each tie cell drives some spare inputs.
set spare_mix {
  inv0 INVx2 inv1 INVx2 inv2 INVx4
  buf0 BUFx2 buf1 BUFx2 buf2 BUFx4
  nand2 NAND2x1 nor2 NOR2x1 and2 AND2x2 or2 OR2x2
  aoi21 AOI21x1 oai21 OAI21x1 xor2 XOR2x1 xnor2 XNOR2x1 ao22 AO22x1
  flop0 DFFHQNx1 flop1 DFFHQNx1
  tielo TIELOx1 tiehi TIEHIx1
}
set spare_high_masters {NAND2x1 AND2x2 AOI21x1 OAI21x1 AO22x1}
set spare_rows 3

set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]

# Planned sites, in um
set sites {}
if {$spare_level eq "tile"} {
  # A 4 x 4 grid over the core puts every cell within about 19 um of a
  # cluster, against the 25 um reach.
  set core_width [expr {double([$core dx]) / $dbu}]
  set core_height [expr {double([$core dy]) / $dbu}]
  for {set row 0} {$row < 4} {incr row} {
    for {set column 0} {$column < 4} {incr column} {
      lappend sites [list [expr {[$core xMin] / double($dbu) + ($column + 0.5) * $core_width / 4}] \
        [expr {[$core yMin] / double($dbu) + ($row + 0.5) * $core_height / 4}] core]
    }
  }
} else {
  # Tile array edges by column and row, from the placed tiles
  set column_edges {}
  set row_edges {}
  foreach inst [$block getInsts] {
    if {[regexp {^u_tile_r([0-3])_c([0-3])$} [$inst getName] -> row column]} {
      set box [$inst getBBox]
      dict set column_edges $column [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
      dict set row_edges $row [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  set die [$block getDieArea]
  set die_width [expr {[$die xMax] / double($dbu)}]
  set die_height [expr {[$die yMax] / double($dbu)}]

  # Column middles and vertical channel middles, west to east
  set column_x {}
  set channel_x {}
  for {set column 0} {$column < 4} {incr column} {
    lassign [dict get $column_edges $column] west east
    lappend column_x [expr {($west + $east) / 2}]
    if {$column < 3} {
      lappend channel_x [expr {($east + [lindex [dict get $column_edges [expr {$column + 1}]] 0]) / 2}]
    }
  }
  # Row middles and horizontal channel middles, north to south
  set row_y {}
  set channel_y {}
  for {set row 0} {$row < 4} {incr row} {
    lassign [dict get $row_edges $row] south north
    lappend row_y [expr {($south + $north) / 2}]
    if {$row < 3} {
      lappend channel_y [expr {($south + [lindex [dict get $row_edges [expr {$row + 1}]] 1]) / 2}]
    }
  }

  # Vertical channels at mid-row, beside the tile clock gates, and at every
  # crossing; horizontal channels over the middle of each tile column
  foreach x $channel_x {
    foreach y $row_y {
      lappend sites [list $x $y channel]
    }
    foreach y $channel_y {
      lappend sites [list $x $y crossing]
    }
  }
  foreach y $channel_y {
    foreach x $column_x {
      lappend sites [list $x $y channel]
    }
  }

  # North and south margins, where the pass-through ports' repeaters stand:
  # over each column, each vertical channel and both ends of the array. The
  # port buffers at the array's west end stood 40.2 um from the strip's and
  # the first column's clusters.
  set west_edge [lindex [dict get $column_edges 0] 0]
  set east_edge [lindex [dict get $column_edges 3] 1]
  set north [expr {([lindex [dict get $row_edges 0] 1] + $die_height) / 2}]
  set south [expr {[lindex [dict get $row_edges 3] 0] / 2}]
  foreach y [list $north $south] {
    foreach x [lsort -real [concat $west_edge $column_x $channel_x $east_edge]] {
      lappend sites [list $x $y margin]
    }
  }

  # Strips: nine clusters down the middle of the west strip keep its corners
  # within 38 um, and five along the narrow east strip within 37 um.
  foreach {x count where} [list [expr {$west_edge / 2}] 9 west [expr {($east_edge + $die_width) / 2}] 5 east] {
    for {set step 0} {$step < $count} {incr step} {
      lappend sites [list $x [expr {($step + 0.5) * $die_height / $count}] $where]
    }
  }
}

# Clusters
# Each master is placed in one of three rows around the site, in the order of
# the mix, and detailed placement fits the cluster among the logic.
set spare_width 0
foreach {suffix master_name} $spare_mix {
  set master [$db findMaster ${master_name}_ASAP7_75t_L]
  if {$master eq "NULL"} {
    error "spare cells: no master ${master_name}_ASAP7_75t_L"
  }
  dict set spare_masters $suffix $master
  incr spare_width [$master getWidth]
}
set row_width [expr {$spare_width / $spare_rows}]

set file [open $::env(STAGE_DIR)/spare_sites.txt w]
puts $file "# Spare cell clusters of [$block getName], written by the placement stage of the layout flow"
puts $file "# cluster INDEX X Y PLACE (um): the planned site of spare_INDEX_*"
set index 0
set spare_cells 0
foreach site $sites {
  lassign $site x y where
  puts $file [format "cluster %d %.3f %.3f %s" $index $x $y $where]
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set region NULL
  foreach candidate [$block getRegions] {
    foreach box [$candidate getBoundaries] {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        set region $candidate
      }
    }
  }

  set low [odb::dbNet_create $block spare_${index}_lo]
  set high [odb::dbNet_create $block spare_${index}_hi]
  set left [expr {$x - $row_width / 2}]
  set row_x $left
  set row 0
  foreach {suffix master_name} $spare_mix {
    set master [dict get $spare_masters $suffix]
    set inst [odb::dbInst_create $block $master spare_${index}_$suffix]
    set tie [expr {$master_name in $spare_high_masters ? $high : $low}]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND} && [$iterm isInputSignal]} {
        $iterm connect $tie
      }
    }
    if {$master_name eq "TIELOx1"} {
      [$inst findITerm L] connect $low
    } elseif {$master_name eq "TIEHIx1"} {
      [$inst findITerm H] connect $high
    }

    if {$row_x - $left + [$master getWidth] > $row_width && $row < $spare_rows - 1} {
      incr row
      set row_x $left
    }
    $inst setLocation $row_x [expr {$y + ($row - 1) * $row_height}]
    $inst setPlacementStatus PLACED
    incr row_x [$master getWidth]
    if {$region ne "NULL"} {
      $region addInst $inst
    }

    # A dont_touch flop would stop the tree builder, and its tied clock
    # keeps it out of the tree anyway.
    if {![$master isSequential]} {
      $inst setDoNotTouch 1
    }
    incr spare_cells
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  incr index
}
close $file
global_connect
puts "spare cells: $spare_cells cells in $index clusters"
