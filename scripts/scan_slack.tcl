# Worst slack at each scan port of mlse_top in shift, flat or with the tile's shift views

set check $::env(SCAN_CHECK)
set delay [dict get {setup max hold min} $check]
set levels $::env(SCAN_LEVELS)

if {$levels eq "flat"} {
  source [file join [file dirname [file normalize [info script]]] flat_design.tcl]
} elseif {$levels eq "views"} {
  foreach name {SCAN_LIBERTY SCAN_TILE_VIEW SCAN_TOP_NETLIST SCAN_TOP_SPEF SCAN_SDC SIGNOFF_MODE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      puts "missing setting: $name"
      exit 1
    }
  }
  foreach file [concat $::env(SCAN_LIBERTY) $::env(SCAN_TILE_VIEW) $::env(SCAN_TOP_NETLIST) $::env(SCAN_TOP_SPEF) \
    $::env(SCAN_SDC)] {
    if {![file readable $file]} {
      puts "missing file: $file"
      exit 1
    }
  }
  foreach liberty [concat $::env(SCAN_LIBERTY) $::env(SCAN_TILE_VIEW)] {
    read_liberty $liberty
  }
  read_verilog $::env(SCAN_TOP_NETLIST)
  link_design mlse_top
  read_spef $::env(SCAN_TOP_SPEF)
  read_sdc $::env(SCAN_SDC)
  set_propagated_clock [all_clocks]
  if {$::env(SIGNOFF_MODE) eq "shift"} {
    source [file join [file dirname [file normalize [info script]]] .. constraints scan_enable.tcl]
    hold_scan_enable_at_loads
  }
} else {
  puts "scan slack: SCAN_LEVELS must be flat or views, not $levels"
  exit 1
}

# One line for each port bit: the port, the check and its worst slack in ps
set lines {}
foreach port [concat [get_ports scan_in*] [get_ports scan_out*]] {
  set name [get_full_name $port]
  set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set paths [find_timing_paths $side $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    puts "scan slack: no $check path at $name"
    exit 1
  }
  lappend lines [format "%s %s %.2f" $name $check [get_property [lindex $paths 0] slack]]
}
set file [open $::env(SCAN_OUT) w]
puts $file [join $lines "\n"]
close $file
puts "scan slack $levels $check: [llength $lines] ports, worst [tcl::mathfunc::min {*}[lmap line $lines {lindex $line 2}]] ps"
