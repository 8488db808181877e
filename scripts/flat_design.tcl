# The top and its sixteen tiles as one flat design, at one corner and in one mode

proc required_file {path} {
  if {![file readable $path]} {
    puts "missing file: $path"
    exit 1
  }
  return $path
}

foreach name {FLAT_CORNER FLAT_LIBERTY FLAT_TOP_NETLIST FLAT_TILE_NETLIST FLAT_TOP_SPEF FLAT_TILE_SPEF \
  FLAT_SDC SIGNOFF_MODE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "missing setting: $name"
    exit 1
  }
}
set corner $::env(FLAT_CORNER)
set mode $::env(SIGNOFF_MODE)

# Netlists
foreach liberty $::env(FLAT_LIBERTY) {
  read_liberty [required_file $liberty]
}
read_verilog [required_file $::env(FLAT_TILE_NETLIST)]
read_verilog [required_file $::env(FLAT_TOP_NETLIST)]
if {![link_design -no_black_boxes mlse_top]} {
  puts "flat design: the netlists use a cell that no library of $corner holds"
  exit 1
}

set tiles {}
foreach row {0 1 2 3} {
  foreach column {0 1 2 3} {
    lappend tiles u_tile_r${row}_c${column}
  }
}
foreach tile $tiles {
  if {[get_cells -quiet $tile] eq ""} {
    puts "flat design: the top has no instance $tile"
    exit 1
  }
}

# Parasitics
# Every file must annotate drivers that had none, so a file read on the wrong
# path or for another netlist fails here.
proc unannotated_drivers {} {
  with_output_to_variable text {report_parasitic_annotation}
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
    error "no count in report_parasitic_annotation: $text"
  }
  return $count
}

proc read_parasitics {file args} {
  set before [unannotated_drivers]
  read_spef {*}$args [required_file $file]
  set after [unannotated_drivers]
  if {$after >= $before} {
    puts "flat design: $file $args annotated no driver"
    exit 1
  }
  return [expr {$before - $after}]
}

set annotated [read_parasitics $::env(FLAT_TOP_SPEF)]
puts "parasitics: $annotated drivers of mlse_top from $::env(FLAT_TOP_SPEF)"
foreach tile $tiles {
  set annotated [read_parasitics $::env(FLAT_TILE_SPEF) -path $tile]
  puts "parasitics: $annotated drivers of $tile from $::env(FLAT_TILE_SPEF)"
}

# Drivers left without parasitics may only be those without a load, such as
# the unused carry of an adder, and tie cells, whose nets carry no timing.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set loaded 0
foreach line [split $text "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins $name]
  if {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads] > 0} {
    if {$loaded < 20} {
      puts "flat design: $name drives [llength $loads] loads without parasitics"
    }
    incr loaded
  }
}
if {$loaded > 0} {
  puts "flat design: $loaded drivers with loads have no parasitics"
}
if {[regexp {Found (\d+) partially unannotated drivers} $text -> partial] && $partial > 0} {
  puts "flat design: $partial drivers have parasitics in part only"
  incr loaded
}
if {$loaded > 0} {
  exit 1
}

# Constraints
# The SDC counts its port budgets from the built tree.
set ::clock_tree_built 1
read_sdc [required_file $::env(FLAT_SDC)]
set_propagated_clock [all_clocks]

# Shift mode past the clock gates
# FLAT_SCAN_ENABLE=port keeps the constraints' case analysis on the port, which stops the rising
# edge at every gate in OpenSTA.
set scan_enable_loads {}
set scan_enable_at [expr {[info exists ::env(FLAT_SCAN_ENABLE)] ? $::env(FLAT_SCAN_ENABLE) : "loads"}]
if {$scan_enable_at ni {loads port}} {
  puts "flat design: FLAT_SCAN_ENABLE must be loads or port, not $scan_enable_at"
  exit 1
}
if {$mode eq "shift" && $scan_enable_at eq "loads"} {
  source [file join [file dirname [file normalize [info script]]] .. constraints scan_enable.tcl]
  set scan_enable_loads [hold_scan_enable_at_loads]
}

proc level_of {pin} {
  if {[regexp {^(u_tile_r\d_c\d)/} [get_full_name $pin] -> tile]} {
    return $tile
  }
  return top
}
