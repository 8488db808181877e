# Shift mode's scan enable in our own timing sessions

# The kit's clock gate passes no rising edge in OpenSTA while its SE or ENA is held at 1, because
# the condition of its falling-edge arc then turns off the default arc. The constraints hold the
# port scan_en at 1 in shift, which reaches the SE pin of every gate, so the registers behind the
# gates would be timed on the falling edge or not at all. The sign-off times such gates correctly
# and reads the constraints as they are. A session of ours calls this after reading them: the
# constant moves from the port to every pin that scan_en reaches but the clock gates' (the scan
# flops' SE and the scan_en pins of block views), and the gates' SE pins are left free. Returns
# the pins held at 1.
proc hold_scan_enable_at_loads {} {
  set port [get_ports scan_en]
  unset_case_analysis $port

  # A clock gate is told by its output, which carries a clock.
  set held {}
  set gates 0
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    set outputs [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
    if {1 in [lmap output $outputs {sta::is_clock $output}]} {
      incr gates
    } else {
      lappend held $pin
    }
  }
  if {![llength $held]} {
    error "scan_en reaches no scan flop"
  }
  set_case_analysis 1 $held
  puts "scan enable: held at 1 on [llength $held] pins, free on $gates clock gates"
  return $held
}
