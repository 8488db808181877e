# Read-back of one level's hand-off views in OpenSTA, at one corner and in one mode

set root $::env(READ_ROOT)
set level $::env(READ_LEVEL)
set corner $::env(READ_CORNER)
set mode $::env(READ_MODE)
set folder $root/$level
set run "$level $corner $mode"

# Each mode has its own timing views: the func views keep their names and the shift views carry
# the mode in theirs.
proc view_name {level corner mode} {
  return [expr {$mode eq "func" ? "${level}_$corner" : "${level}_${mode}_$corner"}]
}
set view [view_name $level $corner $mode]

proc fail {reason} {
  global run
  puts "read $run: FAIL ($reason)"
  exit 1
}

# Output of a command, run in the caller's scope
proc report_of {what command} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$status} {
    fail "$what: $message"
  }
  return $text
}

# Runs a read and fails on any warning or error it reports
proc read_cleanly {what command} {
  set text [uplevel 1 [list report_of $what $command]]
  foreach line [split $text "\n"] {
    if {[regexp {^(Warning|Error)} $line]} {
      fail "$what: $line"
    }
  }
  return $text
}

foreach file [list $level.v $view.lib ${level}_$corner.spef ${level}_$mode.sdc] {
  if {![file readable $folder/$file]} {
    fail "no $folder/$file"
  }
}

# Kit Liberty
# The kit's own files carry warnings of their own, so only the views made
# here are held to a clean read.
foreach liberty $::env(READ_LIBERTY) {
  read_liberty $liberty
}
if {$level eq "mlse_top"} {
  read_cleanly "tile Liberty" {read_liberty $root/mlse_tile/[view_name mlse_tile $corner $mode].lib}
}

# Netlist
# The top's netlist must hold the tile as a cell and no module of it.
set file [open $folder/$level.v]
set modules [regexp -all -inline -line {^\s*module\s+([^\s(]+)} [read $file]]
close $file
set modules [lmap {line name} $modules {set name}]
if {$modules ne [list $level]} {
  fail "$level.v holds the modules [join $modules {, }], not $level alone"
}
read_cleanly "netlist" {read_verilog $folder/$level.v}
read_cleanly "link" {link_design $level}
if {[llength [get_cells -quiet -hierarchical -filter is_hierarchical==1 *]]} {
  fail "hierarchical instances in $level.v"
}
set cells [llength [get_cells *]]
set tiles [llength [get_cells -quiet -filter ref_name==mlse_tile *]]
if {$level eq "mlse_top" && !$tiles} {
  fail "no mlse_tile cell in $level.v"
}

# Own timing view against the netlist's ports
read_cleanly "Liberty view" {read_liberty $folder/$view.lib}
set view_pins {}
foreach pin [get_lib_pins -quiet $view/$level/*] {
  if {![$pin is_bus]} {
    dict set view_pins [get_name $pin] [get_property $pin direction]
  }
}
set ports {}
foreach port [get_ports *] {
  dict set ports [get_full_name $port] [get_property $port direction]
}
set differences {}
dict for {name direction} $ports {
  if {![dict exists $view_pins $name] || [dict get $view_pins $name] ne $direction} {
    lappend differences $name
  }
}
dict for {name direction} $view_pins {
  if {![dict exists $ports $name]} {
    lappend differences $name
  }
}
if {[llength $differences]} {
  fail "$view.lib and $level.v differ at [llength $differences] pins, such as [lrange $differences 0 3]"
}
puts "read $run: netlist of $cells cells[expr {$tiles ? ", $tiles of them mlse_tile" : ""}],\
  [dict size $ports] ports, all in $view.lib"

# Scan arcs of the shift view
# Every scan_in bit needs a setup and a hold arc and every scan_out bit a clock arc, each from the
# clock of its chain, which READ_SCAN_CLOCKS gives as pairs of port bit and clock.
if {$mode eq "shift"} {
  if {![info exists ::env(READ_SCAN_CLOCKS)] || ![llength $::env(READ_SCAN_CLOCKS)]} {
    fail "no scan chain clocks given"
  }
  set arcs {}
  foreach arc_set [[get_lib_cells $view/$level] timing_arc_sets] {
    set from [$arc_set from]
    set to [$arc_set to]
    if {$from ne "NULL" && $to ne "NULL"} {
      dict lappend arcs [$to name] "[$from name] [$arc_set role]"
    }
  }
  set scan_clocks {}
  set missing {}
  foreach {bit clock} $::env(READ_SCAN_CLOCKS) {
    dict incr scan_clocks $clock
    foreach {port role label} {scan_in setup setup scan_in hold hold scan_out {Reg Clk to Q} clock} {
      set name "$port\[$bit\]"
      if {![dict exists $ports $name]} {
        fail "no port $name in $level.v"
      }
      if {![dict exists $arcs $name] || "$clock $role" ni [dict get $arcs $name]} {
        lappend missing "$name lacks a $label arc from $clock"
      }
    }
  }
  set bits [expr {[llength $::env(READ_SCAN_CLOCKS)] / 2}]
  foreach port {scan_in scan_out} {
    set found [llength [lsearch -all -glob [dict keys $ports] "$port\\\[*"]]
    if {$found != $bits} {
      fail "$level.v has $found $port bits and the chains $bits"
    }
  }
  if {[llength $missing]} {
    set more [expr {[llength $missing] > 4 ? " and [expr {[llength $missing] - 4}] more" : ""}]
    fail "$view.lib: [join [lrange $missing 0 3] {; }]$more"
  }
  set counts [join [lmap {clock count} $scan_clocks {format "%d on %s" $count $clock}] ", "]
  puts "read $run: $view.lib has setup, hold and clock arcs on all $bits scan bits ($counts)"
}

# Parasitics
# A driver of a net without loads has no wire, so nothing to annotate. An
# output left open, as on a spare cell, has the net NULL.
read_cleanly "SPEF" {read_spef $folder/${level}_$corner.spef}
set report [read_cleanly "annotation" {report_parasitic_annotation -report_unannotated}]
set section ""
set counts {}
set listed {}
set unloaded 0
foreach line [split $report "\n"] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
    dict set counts $section $count
    dict set listed $section 0
  } elseif {$section ne "" && [regexp {^\s+(\S+)$} $line -> driver]} {
    dict incr listed $section
    if {$section ne "unannotated"} {
      fail "driver $driver is only partly annotated"
    }
    set loads 1
    set pin [get_pins -quiet $driver]
    if {$pin ne ""} {
      set loads 0
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne "" && $net ne "NULL"} {
        set loads [expr {[llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
      }
    }
    if {$loads} {
      fail "driver $driver has loads and no parasitics"
    }
    incr unloaded
  } elseif {[string trim $line] ne ""} {
    fail "annotation report line not understood: $line"
  }
}
if {[dict keys $counts] ne {unannotated {partially unannotated}}} {
  fail "annotation report incomplete"
}
dict for {section count} $counts {
  if {$count != [dict get $listed $section]} {
    fail "annotation report counts $count $section drivers and lists [dict get $listed $section]"
  }
}
puts "read $run: ${level}_$corner.spef annotates every driver with loads ($unloaded drivers without loads)"

# Constraints
# The file must stand alone, so it may source nothing and read no variable.
set file [open $folder/${level}_$mode.sdc]
set text [join [lsearch -all -inline -not -regexp [split [read $file] "\n"] {^\s*#}] "\n"]
close $file
foreach pattern {{^\s*source\M} {::env\(} {SIGNOFF_MODE} {/opt/signoff}} {
  if {[regexp -line "^.*(?:$pattern).*\$" $text line]} {
    fail "${level}_$mode.sdc does not stand alone: $line"
  }
}
read_cleanly "constraints" {read_sdc $folder/${level}_$mode.sdc}

# In shift, scan_en moves from the port to the scan flops, so that the clock gates pass the
# rising edge.
set gate_enables {}
if {$mode eq "shift"} {
  source [file join [file dirname [file normalize [info script]]] .. constraints scan_enable.tcl]
  report_of "scan enable" {set held [hold_scan_enable_at_loads]}
  set held [lmap pin $held {get_full_name $pin}]
  foreach pin [get_fanout -from [get_ports scan_en] -endpoints_only -flat] {
    if {[get_full_name $pin] ni $held} {
      dict set gate_enables [get_full_name $pin] 1
    }
  }
}

# Gaps in the constraints
# An input without a delay, or an endpoint without a required time, passes
# only where a set_max_delay bounds its paths, as for the asynchronous resets.
# In shift, scan_en is left free at the clock gates, which then show as
# endpoints without a required time, and scan_en as an input without a delay.

# Spare flops
# A spare flop's clock is tied low by its own cluster, so check_setup lists it
# as unclocked. Such a pin passes only on spare_N_lo driven by spare_N_tielo
# alone, and every other unclocked register pin is a gap.
set spare_clocks 0
proc spare_tie_clock {name} {
  global spare_clocks
  if {![regexp {^spare_(\d+)_flop\d+/CLK$} $name -> index]} {
    return 0
  }
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {[llength $net] != 1 || [get_full_name $net] ne "spare_${index}_lo"} {
    return 0
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $drivers] != 1 || [get_full_name $drivers] ne "spare_${index}_tielo/L"} {
    return 0
  }
  incr spare_clocks
  return 1
}

set report [report_of "setup check" {check_setup -verbose}]
set kind ""
set gaps {}
set problems {}
set bounded_ports {}
set bounded_endpoints 0
set gate_endpoints 0
set free_inputs {}
foreach line [split $report "\n"] {
  if {[regexp {^Warning: There (?:is|are) (\d+) (.+)\.$} $line -> count kind]} {
    dict set gaps $kind $count
    continue
  }
  if {$kind eq "" || ![regexp {^\s+(\S+)$} $line -> name]} {
    if {[string trim $line] ne ""} {
      fail "setup check line not understood: $line"
    }
    continue
  }
  dict incr gaps $kind -1
  if {[regexp {^input ports? missing set_input_delay$} $kind] && $name eq "scan_en" && [dict size $gate_enables]} {
    lappend free_inputs $name
  } elseif {[regexp {^input ports? missing set_input_delay$} $kind]} {
    set paths [report_of "paths from $name" {report_checks -from [get_ports $name] -path_delay max -format end}]
    if {[regexp {\((MET|VIOLATED)\)} $paths]} {
      lappend bounded_ports $name
    } else {
      lappend problems "$kind: $name"
    }
  } elseif {[regexp {^unconstrained endpoints?$} $kind] && [dict exists $gate_enables $name]} {
    incr gate_endpoints
  } elseif {[regexp {^unconstrained endpoints?$} $kind]} {
    set endpoint [get_pins -quiet $name]
    if {$endpoint eq ""} {
      set endpoint [get_ports -quiet $name]
    }
    set paths [report_of "paths to $name" {report_checks -to $endpoint -path_delay max -format end}]
    if {[regexp {\((MET|VIOLATED)\)} $paths]} {
      incr bounded_endpoints
    } else {
      lappend problems "$kind: $name"
    }
  } elseif {![regexp {^unclocked register/latch pins?$} $kind] || ![spare_tie_clock $name]} {
    lappend problems "$kind: $name"
  }
}
dict for {kind count} $gaps {
  if {$count != 0} {
    fail "setup check lists a different number of $kind than it counts"
  }
}
if {[llength $problems]} {
  set more [expr {[llength $problems] > 4 ? " and [expr {[llength $problems] - 4}] more" : ""}]
  fail "gaps in the constraints, [join [lrange $problems 0 3] {; }]$more"
}
set exceptions {}
if {$bounded_endpoints || [llength $bounded_ports]} {
  lappend exceptions "$bounded_endpoints behind [join $bounded_ports { and }], bounded by set_max_delay"
}
if {$gate_endpoints} {
  lappend exceptions "the SE pins of $gate_endpoints clock gates, which scan_en alone reaches and the shift mode holds at 1"
}
if {$spare_clocks} {
  lappend exceptions "$spare_clocks spare flop clocks on their own cluster's low tie"
}
set summary "read $run: ${level}_$mode.sdc reads cleanly, every endpoint constrained"
if {[llength $exceptions]} {
  append summary " except [join $exceptions {, and }]"
}
puts $summary

# The -max delays hold at SS and the -min delays at FF, so only those slacks
# are shown.
if {$corner eq "SS"} {
  puts [format "read %s: worst setup slack %.1f ps" $run [sta::worst_slack -max]]
} elseif {$corner eq "FF"} {
  puts [format "read %s: worst hold slack %.1f ps" $run [sta::worst_slack -min]]
}

puts "read $run: pass"
