# Setup or hold of the whole partition, flat, by where paths start and end

source [file join [file dirname [info script]] flat_design.tcl]

set check $::env(FLAT_CHECK)
set delay [dict get {setup max hold min} $check]
set report $::env(FLAT_REPORT)
file mkdir [file dirname $report]
set file [open $report w]
puts $file "Flat timing of mlse_top with sixteen tiles, $check at $corner in $mode"
close $file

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

# Worst path of each end point, from one kind of start point to one kind of
# end point. Paths between a port and a tile, such as the scan chains, and
# from one tile to another are kept apart.
proc class_of {end} {
  set from [side_of [get_property $end startpoint]]
  set to [side_of [get_property $end endpoint]]
  if {$from ne "tile" && $to ne "tile"} {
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

set classes {"inside tiles" "tile to tile" "top to tile" "tile to top" "port to tile" "tile to port" "inside top"}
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
  set paths [lsort -real -index 0 [lmap end [dict get $worst $class] {list [get_property $end slack] $end}]]
  set paths [lrange $paths 0 9]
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
