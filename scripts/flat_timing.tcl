# Setup or hold of the whole partition, flat, by where paths start and end

source [file join [file dirname [info script]] flat_design.tcl]

set check $::env(FLAT_CHECK)
set delay [dict get {setup max hold min} $check]
set report $::env(FLAT_REPORT)
file mkdir [file dirname $report]
set file [open $report w]
puts $file "Flat timing of mlse_top with sixteen tiles, $check at $corner in $mode"

# Clocked register pins
# A pin counts where the rising edge of a clock reaches it, since every register here is
# rising-edge triggered. The modes share their clocks and differ in the case analysis on scan_en
# alone, so shift must clock exactly the pins that func does: the func count is taken in this
# session with scan_en held at 0, as func holds it.
proc clocked_register_pins {} {
  set count 0
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e9} {
      incr count
    }
  }
  return $count
}

set register_pins [llength [all_registers -clock_pins]]
if {$mode eq "shift"} {
  set shift_clocked [clocked_register_pins]
  if {[llength $scan_enable_loads]} {
    unset_case_analysis $scan_enable_loads
  }
  set_case_analysis 0 [get_ports scan_en]
  set func_clocked [clocked_register_pins]
  unset_case_analysis [get_ports scan_en]
  if {[llength $scan_enable_loads]} {
    set_case_analysis 1 $scan_enable_loads
  } else {
    set_case_analysis 1 [get_ports scan_en]
  }
  set counts [format "clocked register pins %s %s: func %d, shift %d of %d" $corner $mode \
    $func_clocked $shift_clocked $register_pins]
} else {
  set func_clocked [clocked_register_pins]
  set counts [format "clocked register pins %s %s: func %d of %d" $corner $mode $func_clocked $register_pins]
}
puts $counts
puts $file $counts
close $file
if {$mode eq "shift" && $shift_clocked != $func_clocked} {
  puts [format "flat timing %s %s %s: FAIL, shift clocks %d register pins and func %d" $check $corner $mode \
    $shift_clocked $func_clocked]
  exit 1
}

# Start and end points by level, ports apart
set ports {}
foreach port [concat [all_inputs] [all_outputs]] {
  dict set ports [get_full_name $port] 1
}

proc side_of {pin} {
  global ports
  if {[dict exists $ports [get_full_name $pin]]} {
    return port
  }
  return [expr {[level_of $pin] eq "top" ? "top" : "tile"}]
}

set starts [dict create tile {} top {} port [all_inputs -no_clocks]]
foreach pin [all_registers -clock_pins] {
  dict lappend starts [side_of $pin] $pin
}
set ends [dict create tile {} top {} port {}]
foreach pin [sta::endpoints] {
  dict lappend ends [side_of $pin] $pin
}
foreach side {top tile port} {
  puts "$side: [llength [dict get $starts $side]] start points, [llength [dict get $ends $side]] end points"
}

# Registers behind the top's clock gates
# Each gate's registers are found down its clock tree, through the cells whose output carries
# the clock. The tiles' registers stay on the tile side.
proc registers_behind {gate} {
  set found {}
  set drivers [get_pins -of_objects $gate -filter "direction == output"]
  while {[llength $drivers]} {
    set drivers [lassign $drivers driver]
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[get_property $cell is_hierarchical]} {
        continue
      }
      if {[get_property $load is_register_clock]} {
        lappend found $cell
        continue
      }
      foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $output]} {
          lappend drivers $output
        }
      }
    }
  }
  return $found
}

set gate_of {}
set top_gates {}
foreach cell [get_cells *] {
  set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
  if {[get_property $cell is_hierarchical] || [llength $outputs] != 1 || ![sta::is_clock [lindex $outputs 0]] ||
      ![llength [get_pins -quiet -of_objects $cell -filter "direction == input && lib_pin_name == SE"]]} {
    continue
  }
  set registers {}
  foreach register [registers_behind $cell] {
    if {[level_of $register] eq "top"} {
      dict set gate_of [get_full_name $register] [get_full_name $cell]
      lappend registers $register
    }
  }
  if {[llength $registers]} {
    dict set top_gates [get_full_name $cell] $registers
  }
}
puts "top clock gates: [dict size $top_gates] with [dict size $gate_of] registers"
if {![dict size $top_gates]} {
  puts "flat design: no register of the top found behind a clock gate"
  exit 1
}

proc gate_of_pin {pin} {
  global gate_of
  set name [get_full_name [get_cells -of_objects $pin]]
  return [expr {[dict exists $gate_of $name] ? [dict get $gate_of $name] : ""}]
}

# Worst path of each end point, from one kind of start point to one kind of
# end point. Paths between a port and a tile, such as the scan chains, and
# from one tile to another are kept apart.
proc class_of {end} {
  set from [side_of [get_property $end startpoint]]
  set to [side_of [get_property $end endpoint]]
  if {$from ne "tile" && $to ne "tile"} {
    if {$from eq "top" && $to eq "top" &&
        [gate_of_pin [get_property $end startpoint]] ne [gate_of_pin [get_property $end endpoint]]} {
      return "across gates"
    }
    return "inside top"
  }
  if {$from ne "tile"} {
    return "$from to tile"
  }
  if {$to ne "tile"} {
    return "tile to $to"
  }
  return [expr {[level_of [get_property $end startpoint]] eq [level_of [get_property $end endpoint]] ? \
    "inside tiles" : "tile to tile"}]
}

set classes {"inside tiles" "tile to tile" "top to tile" "tile to top" "port to tile" "tile to port" "across gates"
  "inside top"}
foreach class $classes {
  dict set worst $class {}
  dict set failing $class {}
}
foreach {from to} {tile tile top tile port tile tile top tile port top top top port port top port port} {
  set from_pins [dict get $starts $from]
  set to_pins [dict get $ends $to]
  if {$from_pins eq "" || $to_pins eq ""} {
    continue
  }
  foreach end [find_timing_paths -from $from_pins -to $to_pins -path_delay $delay \
    -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
    dict lappend worst [class_of $end] $end
  }
  foreach end [find_timing_paths -from $from_pins -to $to_pins -path_delay $delay \
    -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    dict lappend failing [class_of $end] $end
  }
}

# Hops between the top's clock gates
# The worst end points of one group need not cross a gate, so each gate's registers and the
# ungated ones are searched on their own, to the other registers of the top.
set gated_ends {}
set ungated_ends {}
foreach pin [dict get $ends top] {
  set gate [gate_of_pin $pin]
  if {$gate eq ""} {
    lappend ungated_ends $pin
  } else {
    dict lappend gated_ends $gate $pin
  }
}
set gated_starts {}
set ungated_starts {}
foreach pin [dict get $starts top] {
  set gate [gate_of_pin $pin]
  if {$gate eq ""} {
    lappend ungated_starts $pin
  } else {
    dict lappend gated_starts $gate $pin
  }
}
set searches [list $ungated_starts [concat {*}[dict values $gated_ends]]]
dict for {gate pins} $gated_starts {
  set others $ungated_ends
  dict for {other other_ends} $gated_ends {
    if {$other ne $gate} {
      lappend others {*}$other_ends
    }
  }
  lappend searches $pins $others
}
foreach {from_pins to_pins} $searches {
  if {$from_pins eq "" || $to_pins eq ""} {
    continue
  }
  set found [find_timing_paths -from $from_pins -to $to_pins -path_delay $delay -group_path_count 10 \
    -endpoint_path_count 1 -sort_by_slack]
  foreach end $found {
    dict lappend worst "across gates" $end
  }
  if {[llength $found] && [get_property [lindex $found 0] slack] < 0} {
    foreach end [find_timing_paths -from $from_pins -to $to_pins -path_delay $delay -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 0] {
      dict lappend failing "across gates" $end
    }
  }
}

# Scan hops
# The timer also checks the D pins of the scan flops in shift, where they capture SI, so the worst
# path of each class into an SI pin or a scan output is shown apart.
set scan_worst {}
if {$mode eq "shift"} {
  proc scan_pins {pins} {
    set found {}
    foreach pin $pins {
      if {[get_property $pin is_port]} {
        set scan [string match scan_out* [get_full_name $pin]]
      } else {
        set scan [expr {[get_property $pin lib_pin_name] eq "SI"}]
      }
      if {$scan} {
        lappend found $pin
      }
    }
    return $found
  }

  set scan_searches {}
  foreach {from to} {tile tile top tile port tile tile top tile port top top top port port top port port} {
    lappend scan_searches [dict get $starts $from] [scan_pins [dict get $ends $to]]
  }
  foreach {from_pins to_pins} $searches {
    lappend scan_searches $from_pins [scan_pins $to_pins]
  }
  foreach {from_pins to_pins} $scan_searches {
    if {$from_pins eq "" || $to_pins eq ""} {
      continue
    }
    foreach end [find_timing_paths -from $from_pins -to $to_pins -path_delay $delay -group_path_count 10 \
      -endpoint_path_count 1 -sort_by_slack] {
      set class [class_of $end]
      if {![dict exists $scan_worst $class] || [get_property $end slack] < [get_property [dict get $scan_worst $class] slack]} {
        dict set scan_worst $class $end
      }
    }
  }
}

# Table
proc path_row {end} {
  return [format "%10.1f  %s -> %s" [get_property $end slack] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

puts ""
puts "flat timing $check $corner $mode"
puts [format "%-14s %14s %14s %10s" paths "worst (ps)" "TNS (ps)" failing]
set ranked {}
foreach class $classes {
  set seen {}
  set paths {}
  foreach end [dict get $worst $class] {
    set key "[get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]"
    if {![dict exists $seen $key]} {
      dict set seen $key 1
      lappend paths [list [get_property $end slack] $end]
    }
  }
  set paths [lrange [lsort -real -index 0 $paths] 0 9]
  dict set ranked $class $paths

  # One end point may fail in several path groups: its worst counts once.
  set by_end {}
  foreach end [dict get $failing $class] {
    set name [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {![dict exists $by_end $name] || $slack < [dict get $by_end $name]} {
      dict set by_end $name $slack
    }
  }
  set tns [tcl::mathop::+ 0.0 {*}[dict values $by_end]]
  if {$paths eq ""} {
    puts [format "%-14s %14s %14s %10s" $class "no paths" - -]
  } else {
    puts [format "%-14s %14.1f %14.1f %10d" $class [lindex $paths 0 0] $tns [dict size $by_end]]
  }
}
set worst_slack [worst_slack -$delay]
set total [total_negative_slack -$delay]
puts [format "%-14s %14.1f %14.1f" all $worst_slack $total]

if {$mode eq "shift"} {
  puts ""
  puts "scan hops $check $corner $mode, into SI pins and scan outputs"
  puts [format "%-14s %14s  %s" paths "worst (ps)" "path"]
  foreach class $classes {
    if {[dict exists $scan_worst $class]} {
      set end [dict get $scan_worst $class]
      puts [format "%-14s %14.1f  %s -> %s" $class [get_property $end slack] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    } else {
      puts [format "%-14s %14s" $class "no paths"]
    }
  }
}

foreach class $classes {
  set paths [dict get $ranked $class]
  if {$paths eq ""} {
    continue
  }
  puts ""
  puts "$class, [llength $paths] worst end points (slack in ps)"
  foreach entry $paths {
    set end [lindex $entry 1]
    puts [path_row $end]
    report_checks -from [get_property $end startpoint] -to [get_property $end endpoint] -path_delay $delay \
      -format full_clock_expanded >> $report
  }
}

puts ""
if {$worst_slack < 0} {
  puts [format "flat timing %s %s %s: FAIL, worst slack %.1f ps, TNS %.1f ps" $check $corner $mode $worst_slack $total]
  exit 1
}
puts [format "flat timing %s %s %s: pass, worst slack %.1f ps" $check $corner $mode $worst_slack]
