# Top floorplan

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/floorplan_settings.tcl
source $flow_dir/setup.tcl

read_kit_lefs
read_lef $::env(TILE_LEF)
read_kit_liberty SS
read_liberty $::env(TILE_VIEW_DIR)/mlse_tile_SS.lib
read_verilog $::env(NETLIST)
link_design mlse_top
read_sdc $::env(SDC)
set_kit_rules

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc dbu {microns} {
  global dbu
  return [expr {round($microns * $dbu)}]
}

# Die from the tile
set tile_master [$db findMaster mlse_tile]
set tile_width [expr {double([$tile_master getWidth]) / $dbu}]
set tile_height [expr {double([$tile_master getHeight]) / $dbu}]
set array_width [expr {4 * $tile_width + 3 * $channel_x}]
set die_width [expr {$west_strip + $array_width + $east_strip}]
set die_height [expr {2 * $top_margin_y + 4 * $tile_height + 3 * $channel_y}]
set margin $tile_core_margin
puts [format "top outline: die %.3f x %.3f um (aspect %.3f), tiles %.3f x %.3f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $tile_width $tile_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-$top_top_layer -clock M2-$top_top_layer

# Tile array
# Row r counts from the north and column c from the west. Every copy keeps R0,
# so its west pins face the west strip and its rails follow the top's rows.
proc tile_x {column} {
  global west_strip tile_width channel_x
  return [expr {$west_strip + $column * ($tile_width + $channel_x)}]
}
proc tile_y {row} {
  global top_margin_y tile_height channel_y
  return [expr {$top_margin_y + (3 - $row) * ($tile_height + $channel_y)}]
}

set tiles {}
foreach inst [$block getInsts] {
  if {[regexp {^u_tile_r([0-3])_c([0-3])$} [$inst getName] -> row column]} {
    place_macro -macro_name [$inst getName] -location [list [tile_x $column] [tile_y $row]] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    lappend tiles $inst $row $column
  }
}
if {[llength $tiles] != 48} {
  error "top floorplan: found [expr {[llength $tiles] / 3}] of 16 tiles"
}

# Rows stop short of every tile by the halo.
set halo $tile_halo
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# Tile clock gates
# Each gate drives exactly one tile. It stands in the row at the middle of that
# tile's west edge, against the end cap where the row stops at the halo, so the
# tile's own tree starts at the gate.
proc row_segment_at {x y} {
  global block
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x > [$box xMin] && $x <= [$box xMax]} {
      return $row
    }
  }
  error "top floorplan: no row at [expr {$x / 1000.0}] [expr {$y / 1000.0}] um"
}

set end_cap_width [[$db findMaster TAPCELL_ASAP7_75t_L] getWidth]
foreach {tile row column} $tiles {
  set clock_net [[$tile findITerm clk_dsp] getNet]
  set gate [[$clock_net getFirstOutput] getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    error "top floorplan: [$tile getName] is clocked by [$gate getName], not by a clock gate"
  }
  set segment [row_segment_at [dbu [expr {[tile_x $column] - $halo}]] [dbu [expr {[tile_y $row] + $tile_height / 2}]]]
  set box [$segment getBBox]
  $gate setLocation [expr {[$box xMax] - $end_cap_width - [[$gate getMaster] getWidth]}] [$box yMin]
  $gate setOrient [$segment getOrient]
  $gate setPlacementStatus FIRM
}

source $flow_dir/scan_swap.tcl

# Pass-through stages
# Stage 1 stands in the channel between rows 0 and 1 and stage 2 in the one
# between rows 2 and 3, each across the whole array, so every bit drops
# straight down its column. The inverters that synthesis puts between a port
# and its flop join the flop's channel, or the placer strands them elsewhere.
proc single_input_cell {inst} {
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    }
  }
  return [expr {$inputs == 1 && ![[$inst getMaster] isSequential]}]
}

proc port_side_cells {port direction} {
  set cells {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$direction eq "in" && [$iterm isInputSignal] && [single_input_cell $inst]} {
        lappend cells $inst
        lappend nets [[$inst getFirstOutput] getNet]
      } elseif {$direction eq "out" && [$iterm isOutputSignal] && [single_input_cell $inst]} {
        lappend cells $inst
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            lappend nets [$input getNet]
          }
        }
      }
    }
  }
  return $cells
}

set pass_width [llength [get_ports pt_in*]]
foreach {stage pattern} $pass_stages {
  set north_row [dict get {1 0 2 2} $stage]
  set y_low [expr {[tile_y [expr {$north_row + 1}]] + $tile_height + $halo}]
  set y_high [expr {[tile_y $north_row] - $halo}]
  set region [odb::dbRegion_create $block pass_stage$stage]
  odb::dbBox_create $region [dbu [tile_x 0]] [dbu $y_low] [dbu [expr {[tile_x 3] + $tile_width}]] [dbu $y_high]

  set flops 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      $region addInst $inst
      incr flops
    }
  }
  if {$flops != $pass_width} {
    error "top floorplan: pass-through stage $stage has $flops flops for $pass_width bits"
  }

  set port [dict get {1 pt_in 2 pt_out} $stage]
  set direction [dict get {1 in 2 out} $stage]
  for {set bit 0} {$bit < $pass_width} {incr bit} {
    foreach inst [port_side_cells "$port\[$bit\]" $direction] {
      $region addInst $inst
    }
  }
}

puts "top floorplan: [join_pass_stage_cells] cells between the pass-through stages join the first"

# Pins
# The clock enters at the middle of the west edge with the input beat around
# it, so the input stage and the window buffer sit at the middle of the west
# strip. Scan ports of the tile chains face the row of their tiles, and the
# output beat leaves at the middle of the east edge. Each pass-through bit
# keeps one x from pt_in on the north edge to pt_out on the south edge, in the
# column of tiles that it crosses, lowest bits in the west.
proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

proc bus_bits {name first count} {
  set names {}
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

proc place_edge_pins {names x y step} {
  foreach name $names {
    place_pin -pin_name $name -layer M4 -location [list $x $y] -force_to_die_boundary
    set y [expr {$y + $step}]
  }
}

set track 0.048
set track_offset 0.012
set middle [expr {$track_offset + round(($die_height / 2 - $track_offset) / $track) * $track}]
set tile_chains 0
foreach mterm [$tile_master getMTerms] {
  if {[string match scan_in* [$mterm getName]]} {
    incr tile_chains
  }
}
set row_chains [expr {4 * $tile_chains}]
set tile_chain_bits [expr {16 * $tile_chains}]
set top_chains [expr {[llength [get_ports scan_in*]] - $tile_chain_bits}]

set input_beat [concat [port_names in_valid] [port_names in_ready] [port_names in_phase*] \
  [port_names in_i*] [port_names in_q*]]
set half [expr {[llength $input_beat] / 2}]
set west_north [concat [bus_bits scan_in 0 $row_chains] [port_names ring_*] clk_ring rst_ring_n rst_dsp_n \
  [bus_bits scan_in $row_chains $row_chains] [lrange $input_beat 0 [expr {$half - 1}]]]
set west_south [concat [lrange $input_beat $half end] scan_en \
  [bus_bits scan_in $tile_chain_bits $top_chains] [bus_bits scan_in [expr {2 * $row_chains}] [expr {2 * $row_chains}]]]
set edge_reach [expr {$die_height / 2 - $top_margin_y}]
set step [expr {floor($edge_reach / max([llength $west_north], [llength $west_south]) / $track) * $track}]

place_pin -pin_name clk_dsp -layer M4 -location [list 0 $middle] -force_to_die_boundary
place_edge_pins [lreverse $west_north] 0 [expr {$middle + $step}] $step
place_edge_pins $west_south 0 [expr {$middle - $step}] -$step

set output_beat [concat [port_names out_valid] [port_names out_ready] [port_names out_dec*]]
set east_pins [concat [bus_bits scan_out 0 [expr {2 * $row_chains}]] $output_beat \
  [bus_bits scan_out $tile_chain_bits $top_chains] [bus_bits scan_out [expr {2 * $row_chains}] [expr {2 * $row_chains}]]]
set step [expr {floor(2 * $edge_reach / [llength $east_pins] / $track) * $track}]
set y [expr {$middle + $step * ([llength $east_pins] - 1) / 2}]
set y [expr {$track_offset + round(($y - $track_offset) / $track) * $track}]
place_edge_pins $east_pins $die_width $y -$step

set bits_per_column [expr {$pass_width / 4}]
set track 0.064
set track_offset 0.016
for {set bit 0} {$bit < $pass_width} {incr bit} {
  set column [expr {$bit / $bits_per_column}]
  set x [expr {[tile_x $column] + ($bit % $bits_per_column + 0.5) * $tile_width / $bits_per_column}]
  set x [expr {$track_offset + round(($x - $track_offset) / $track) * $track}]
  place_pin -pin_name "pt_in\[$bit\]" -layer $top_top_layer -location [list $x $die_height] -force_to_die_boundary
  place_pin -pin_name "pt_out\[$bit\]" -layer $top_top_layer -location [list $x 0] -force_to_die_boundary
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "top pins without a place: $unplaced"
}

save_stage floorplan
