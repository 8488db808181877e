# Estimates against extraction on a routed top, at one corner
#
# On the same routed database, each register's late clock arrival and each end point's hold slack
# are read from the extracted parasitics (ESTIMATE spef), or estimated from placement or from the
# global routes, with wires priced either by the extraction rules alone (PRICING rules) or, as the
# top's stages did up to release 1.1, clocks on M5 and every net on M6 and M7 (PRICING layers).

foreach name {ESTIMATE_CORNER ESTIMATE ESTIMATE_PRICING ESTIMATE_DB ESTIMATE_SPEF ESTIMATE_TILE_LIBERTY \
  ESTIMATE_OUT SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "missing setting: $name"
    exit 1
  }
}
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/stage_settings.tcl
source $flow_dir/setup.tcl
set corner $::env(ESTIMATE_CORNER)
define_corners $corner
foreach liberty $::env(LIBERTY_$corner) {
  read_liberty -corner $corner $liberty
}
read_liberty -corner $corner $::env(ESTIMATE_TILE_LIBERTY)
read_db $::env(ESTIMATE_DB)
read_constraints_after_tree
set_kit_rules
switch $::env(ESTIMATE_PRICING) {
  rules {
    run_hook extraction_rules
  }
  layers {
    run_hook extraction_rules
    set_wire_rc -clock -layer M5
    set_wire_rc -signal -layers {M6 M7}
  }
  default {
    puts "estimate check: no pricing $::env(ESTIMATE_PRICING)"
    exit 1
  }
}
switch $::env(ESTIMATE) {
  placement { estimate_parasitics -placement }
  grt { estimate_parasitics -global_routing }
  spef { read_spef $::env(ESTIMATE_SPEF) }
  default {
    puts "estimate check: no estimate $::env(ESTIMATE)"
    exit 1
  }
}
set out [open $::env(ESTIMATE_OUT) w]
puts $out "# $::env(ESTIMATE) $::env(ESTIMATE_PRICING) $corner"
set clocks 0
foreach pin [all_registers -clock_pins -rise_clock clk_dsp] {
  set name [get_full_name $pin]
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(clk_dsp \^\) r (\S+):(\S+)} $text -> early late]} {
    puts "estimate check: no rising arrival at $name"
    exit 1
  }
  puts $out "clock\t$name\t$late"
  incr clocks
}
set ends 0
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_min]
  if {abs($slack) < 1e6} {
    puts $out "hold\t[get_full_name $pin]\t$slack"
    incr ends
  }
}
close $out
puts "estimate check: $clocks clock pins, $ends end points"
