# Tile floorplan

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/floorplan_settings.tcl
source $flow_dir/setup.tcl

read_kit_lefs
read_kit_liberty SS
read_verilog $::env(NETLIST)
link_design mlse_tile
read_sdc $::env(SDC)
set_kit_rules

# Cell area, with each flop counted at its scan twin's size and a buffer for
# each port but the clock
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  regsub {^DFFHQN(x[123]_)} [$master getName] {SDFH\1} name
  set sized [$db findMaster $name]
  set cell_area [expr {$cell_area + double([$sized getWidth]) * [$sized getHeight] / $dbu / $dbu}]
}
set port_buffer [$db findMaster $port_buffer_cell]
set buffered_ports [expr {[llength [get_ports *]] - [llength [get_ports clk_dsp]]}]
set cell_area [expr {$cell_area + $buffered_ports * double([$port_buffer getWidth]) * [$port_buffer getHeight] / $dbu / $dbu}]
set core_area [expr {$cell_area / $tile_utilization}]

# Outline and core
# The outline is fixed. The core takes the widest margin, on the grid, that
# still leaves it the cell area at the planned utilization.
set margin $tile_core_margin
set core_margin $margin
while {($tile_width - 2 * ($core_margin + $margin_step)) * ($tile_height - 2 * ($core_margin + $margin_step)) >= $core_area} {
  set core_margin [expr {$core_margin + $margin_step}]
}
set die_width [expr {$west_strip + $east_strip + 4 * $tile_width + 3 * $channel_x}]
set die_height [expr {2 * $top_margin_y + 4 * $tile_height + 3 * $channel_y}]
puts [format "tile outline: cells %.1f um2, tile %.3f x %.3f um, core margin %.2f um, top die %.2f x %.2f um (aspect %.3f)" \
  $cell_area $tile_width $tile_height $core_margin $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $tile_width $tile_height] \
  -core_area [list $core_margin $core_margin [expr {$tile_width - $core_margin}] [expr {$tile_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-$tile_top_layer -clock M2-$tile_top_layer

tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# Pins
# The row bus and the clock enter on the west edge with the clock at its middle,
# where the top's clock gate stands. The decision return leaves on the east edge.
# Bits run from the highest in the north, as the top's buses do.
proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary -decreasing $names]
}

set west_north [concat [port_names win_cfg*] [lrange [port_names win_data*] 0 23]]
set west_south [concat [lrange [port_names win_data*] 24 end] [port_names win_chunk*] \
  win_slot win_valid win_open ctl_busy rst_n scan_en [lreverse [port_names scan_in*]]]
set east_pins [concat [port_names dec_data*] dec_valid [port_names dec_avail*] dec_req dec_slot \
  [lreverse [port_names scan_out*]]]

set track 0.048
set track_offset 0.012
set middle [expr {$track_offset + round(($tile_height / 2 - $track_offset) / $track) * $track}]
set reach [expr {$tile_height / 2 - 2 * $margin}]
set half_count [expr {max([llength $west_north], [llength $west_south])}]
set pitch [expr {floor($reach / $half_count / $track) * $track}]

place_pin -pin_name clk_dsp -layer $tile_pin_layer -location [list 0 $middle] -force_to_die_boundary
set y $middle
foreach name [lreverse $west_north] {
  set y [expr {$y + $pitch}]
  place_pin -pin_name $name -layer $tile_pin_layer -location [list 0 $y] -force_to_die_boundary
}
set y $middle
foreach name $west_south {
  set y [expr {$y - $pitch}]
  place_pin -pin_name $name -layer $tile_pin_layer -location [list 0 $y] -force_to_die_boundary
}

set east_pitch [expr {floor(2 * $reach / [llength $east_pins] / $track) * $track}]
set y [expr {$middle + $east_pitch * ([llength $east_pins] - 1) / 2}]
set y [expr {$track_offset + round(($y - $track_offset) / $track) * $track}]
foreach name $east_pins {
  place_pin -pin_name $name -layer $tile_pin_layer -location [list $tile_width $y] -force_to_die_boundary
  set y [expr {$y - $east_pitch}]
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "tile pins without a place: $unplaced"
}

source $flow_dir/scan_swap.tcl

save_stage floorplan
