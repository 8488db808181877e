# Reading of the top's hold cells at one corner, on a routed top and its parasitics
#
# READING_STEP cells: for every cell named in READING_CELLS, the worst hold path
# through its input at this corner, the delay that the listed cells add on that
# path, and how many end points the cell reaches.
# READING_STEP paths: for each line "CELL ENDPOINT" of READING_PATHS, that path
# clock-expanded (CELL "-": the end point's worst path), and the worst hold path from each group of start points
# (registers of one name, or ports of one name) into the end point.
# Both steps also print the budgets' reference pin and its arrival.

proc required_file {path} {
  if {![file readable $path]} {
    puts "missing file: $path"
    exit 1
  }
  return $path
}

foreach name {READING_STEP READING_CORNER READING_LIBERTY READING_TILE_LIBERTY READING_DB READING_SPEF \
  READING_SDC READING_CELLS READING_OUT SIGNOFF_MODE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "missing setting: $name"
    exit 1
  }
}
set step $::env(READING_STEP)
set corner $::env(READING_CORNER)

define_corners $corner
foreach liberty $::env(READING_LIBERTY) {
  read_liberty -corner $corner [required_file $liberty]
}
read_liberty -corner $corner [required_file $::env(READING_TILE_LIBERTY)]
read_db [required_file $::env(READING_DB)]
read_spef [required_file $::env(READING_SPEF)]
set ::clock_tree_built 1
read_sdc [required_file $::env(READING_SDC)]
with_output_to_variable text {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
  puts "no count in report_parasitic_annotation"
  exit 1
}
puts "reading: $unannotated drivers without parasitics"

# The reference of the port budgets: the top's own registers here, as in the top's sign-off
source [file join [file dirname [info script]] port_slacks.tcl]
print_port_reference top $corner
set reference [get_full_name [lindex [at_mean_arrival clk_dsp] 3]]

set cells {}
set file [open [required_file $::env(READING_CELLS)]]
foreach line [split [read $file] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} {
    dict set cells $line 1
  }
}
close $file

# Spares, which the hold cells never include
set spare_cells [get_cells -quiet spare_*]
set listed_spares [lsearch -all -inline -regexp [dict keys $cells] {^spare_\d+_}]
puts "reading: [llength $spare_cells] spare cells apart from the [dict size $cells] listed cells"
if {[llength $listed_spares] > 0} {
  puts "reading: spare cells listed as hold cells, such as [lindex $listed_spares 0]"
  exit 1
}

proc cell_of {pin} {
  return [get_full_name [get_cells -of_objects $pin]]
}

# Delay that the listed cells add on a path: for each output of a listed cell,
# its arrival less that of the output before it, so each cell counts with the
# wire into it.
proc listed_delay {path_end} {
  global cells
  set delay 0.0
  set last_output ""
  set points [get_property $path_end points]
  set previous_arrival ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set is_port [expr {[get_ports -quiet [get_full_name $pin]] ne ""}]
    if {[get_property $pin direction] eq "output" || $is_port} {
      if {!$is_port && [dict exists $cells [cell_of $pin]] && $previous_arrival ne ""} {
        set delay [expr {$delay + $arrival - $previous_arrival}]
      }
      set previous_arrival $arrival
    }
  }
  return $delay
}

set out [open $::env(READING_OUT) w]
puts $out "# hold reading, step $step, corner $corner, mode $::env(SIGNOFF_MODE), reference $reference"
if {$step eq "cells"} {
  set missing 0
  dict for {name _} $cells {
    set pins [get_pins -quiet $name/A]
    if {$pins eq ""} {
      puts "reading: no cell $name with an input A"
      incr missing
      continue
    }
    set path_end [find_timing_paths -through $pins -path_delay min -group_path_count 1]
    set ends [llength [get_fanout -from [get_pins $name/Y] -endpoints_only]]
    if {$path_end eq ""} {
      puts $out [join [list $name [get_property [get_cells $name] ref_name] - - - - $ends] "\t"]
      continue
    }
    puts $out [join [list $name [get_property [get_cells $name] ref_name] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]] \
      [format %.3f [get_property $path_end slack]] [format %.3f [listed_delay $path_end]] $ends] "\t"]
  }
  if {$missing > 0} {
    puts "reading: $missing listed cells missing"
    exit 1
  }
} elseif {$step eq "paths"} {
  set file [open [required_file $::env(READING_PATHS)]]
  set wanted [split [string trim [read $file]] "\n"]
  close $file
  foreach line $wanted {
    lassign $line cell end
    set end_pin [get_pins -quiet $end]
    if {$end_pin eq ""} {
      set end_pin [get_ports $end]
    }
    puts $out "=== path $cell $end"
    set through {}
    if {$cell ne "-"} {
      set through [list -through [get_pins $cell/A]]
    }
    with_output_to_variable text {report_checks -path_delay min {*}$through -to $end_pin \
      -format full_clock_expanded -digits 3}
    puts $out $text
    set path_end [find_timing_paths -path_delay min {*}$through -to $end_pin]
    puts $out [format "listed delay %.3f" [listed_delay $path_end]]
    # Start points by name, bit indices left out
    set groups {}
    foreach start [get_fanin -to $end_pin -startpoints_only] {
      set name [get_full_name $start]
      regsub -all {\[\d+\]} $name {} group
      regsub {\$_[A-Z0-9_]+_/.*$} $group {} group
      regsub {/CLK$} $group {} group
      dict lappend groups $group $start
    }
    dict for {group starts} $groups {
      set leg [find_timing_paths -path_delay min -from $starts -to $end_pin]
      if {$leg eq ""} {
        continue
      }
      puts $out "=== leg $group [llength $starts]"
      with_output_to_variable text {report_checks -path_delay min -from $starts -to $end_pin \
        -format full_clock_expanded -digits 3}
      puts $out $text
      puts $out [format "listed delay %.3f" [listed_delay $leg]]
    }
  }
} else {
  puts "reading: no step $step"
  exit 1
}
close $out
puts "reading $step $corner: done"
