# Insertion delay of clk_dsp at both levels, and skew between the registers at
# the two ends of every path across a tile's pins

source [file join [file dirname [info script]] flat_design.tcl]

set clock clk_dsp
set period [get_property [get_clocks $clock] period]

# The port-register bar is 5% of the period or 30 ps, whichever is tighter.
set bar [expr {min(0.05 * $period, 30.0)}]

# Mean of the early and the late arrival of the rising edge, in ps
proc latency {pin} {
  global clock
  with_output_to_variable text {report_arrival -digits 3 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no rising arrival of $clock at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

proc spread {values} {
  set sum [tcl::mathop::+ 0.0 {*}$values]
  return [list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

# Registers
# The register files and the window buffer sit behind clock gates of their
# own; their registers are told apart by name.
set gated_patterns [list {*.g_entry\[*\].entry_q*} {u_window_buffer.g_chunk\[*\].g_half\[*\].half_q*}]
set register_latency {}
set level_latencies {}
set group_latencies {}
foreach pin [all_registers -clock_pins -rise_clock $clock] {
  set value [latency $pin]
  set name [get_full_name [get_cells -of_objects $pin]]
  set level [level_of $pin]
  set local [string map {\\ ""} [expr {$level eq "top" ? $name : [string range $name [string length $level/] end]}]]
  set group ungated
  foreach pattern $gated_patterns {
    if {[string match $pattern $local]} {
      set group gated
    }
  }
  dict set register_latency $name $value
  dict lappend level_latencies $level $value
  dict lappend group_latencies "$level $group" $value
}
if {![dict exists $level_latencies top]} {
  puts "clock levels: no top register on $clock"
  exit 1
}
foreach level [concat top $tiles] {
  if {![dict exists $group_latencies "$level gated"] || ![dict exists $group_latencies "$level ungated"]} {
    puts "clock levels: $level lacks gated or ungated registers on $clock"
    exit 1
  }
}

proc group_line {label level} {
  global group_latencies
  foreach group {ungated gated} {
    set values [dict get $group_latencies "$level $group"]
    puts [format "%-24s %9d %9.1f %9.1f %9.1f" "$label $group" [llength $values] {*}[spread $values]]
  }
}

puts "insertion delay of $clock at $corner (ps)"
puts [format "%-24s %9s %9s %9s %9s" "" registers least mean most]
puts [format "%-24s %9d %9.1f %9.1f %9.1f" "top registers" [llength [dict get $level_latencies top]] \
  {*}[spread [dict get $level_latencies top]]]
group_line "  top" top
foreach tile $tiles {
  set gates {}
  foreach cell [get_fanin -to [get_pins $tile/$clock] -only_cells] {
    if {[string match ICG* [get_property $cell ref_name]]} {
      lappend gates $cell
    }
  }
  if {[llength $gates] != 1} {
    puts "clock levels: $tile/$clock is behind [llength $gates] clock gates"
    exit 1
  }
  set gate [lindex $gates 0]
  puts [format "%-24s %9s %9s %9.1f" "$tile gate" "" "" [latency [get_pins [get_full_name $gate]/GCLK]]]
  if {![dict exists $level_latencies $tile]} {
    puts "clock levels: no register of $tile on $clock"
    exit 1
  }
  puts [format "%-24s %9d %9.1f %9.1f %9.1f" "$tile registers" [llength [dict get $level_latencies $tile]] \
    {*}[spread [dict get $level_latencies $tile]]]
  group_line "  [string range $tile 7 end]" $tile
}

# Port registers
# Each pin of a tile joins the registers in the top on one side to the port
# registers in the tile on the other. Skew is the capturing register's
# latency less that of the launching one.
proc register_names {pins} {
  global register_latency
  set names {}
  foreach pin $pins {
    if {[get_cells -quiet -of_objects $pin] eq ""} {
      continue
    }
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $register_latency $name]} {
      lappend names $name
    }
  }
  return [lsort -unique $names]
}

set over {}
puts ""
puts "skew of $clock between top and tile registers on port paths at $corner (ps, capture less launch, bar $bar)"
puts [format "%-14s %-12s %7s %8s %8s  %s" tile direction pairs least most "worst pair"]
foreach tile $tiles {
  set pairs [dict create "top to tile" {} "tile to top" {}]
  foreach pin [get_pins $tile/*] {
    if {[get_full_name $pin] eq "$tile/$clock"} {
      continue
    }
    set direction [expr {[get_property $pin direction] eq "input" ? "top to tile" : "tile to top"}]
    set launch [register_names [get_fanin -to $pin -startpoints_only]]
    set capture [register_names [get_fanout -from $pin -endpoints_only]]
    foreach from $launch {
      foreach to $capture {
        set skew [expr {[dict get $register_latency $to] - [dict get $register_latency $from]}]
        dict lappend pairs $direction [list $skew $from $to]
      }
    }
  }
  dict for {direction entries} $pairs {
    if {$entries eq ""} {
      puts [format "%-14s %-12s %7d" $tile $direction 0]
      continue
    }
    set sorted [lsort -real -index 0 $entries]
    set least [lindex $sorted 0]
    set most [lindex $sorted end]
    set worst [expr {abs([lindex $least 0]) > abs([lindex $most 0]) ? $least : $most}]
    puts [format "%-14s %-12s %7d %8.1f %8.1f  %s -> %s" $tile $direction [llength $entries] \
      [lindex $least 0] [lindex $most 0] [lindex $worst 1] [lindex $worst 2]]
    foreach entry $entries {
      if {abs([lindex $entry 0]) > $bar} {
        lappend over [list $direction {*}$entry]
      }
    }
  }
}

puts ""
if {[llength $over] > 0} {
  puts "port-register pairs over $bar ps (ps, capture less launch)"
  set ranked [lsort -real -decreasing -index 0 [lmap entry $over {list [expr {abs([lindex $entry 1])}] {*}$entry}]]
  foreach entry [lrange $ranked 0 19] {
    lassign $entry size direction skew from to
    puts [format "%8.1f  %-12s %s -> %s" $skew $direction $from $to]
  }
  puts ""
  puts [format "clock levels %s: FAIL, %d port-register pairs differ by more than %.1f ps" $corner [llength $over] $bar]
  exit 1
}
puts [format "clock levels %s: pass, every port-register pair within %.1f ps" $corner $bar]
