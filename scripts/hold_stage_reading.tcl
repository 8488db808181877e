# Hold paths of listed top cells at FF on one stage database of the top
#
# For every cell named in STAGE_READING_CELLS that the stage's database holds, the worst hold path
# through its input at FF: start and end point, slack, the delay that the listed cells add on the
# path, the launch clock's arrival, the data arrival and the capture clock's arrival at the end
# point. The clock tree and global routing stages are timed on estimated wires as their repairs
# were (global routing is run again for the estimate), the routed stages on their extracted SPEF.
# With STAGE_READING_OUTPUT_BUFFER=1, the output registers' clock buffers take the master that they
# had during the repairs, before the routed layout sized them up.

proc required_file {path} {
  if {![file readable $path]} {
    puts "missing file: $path"
    exit 1
  }
  return $path
}

foreach name {STAGE_READING_STAGE STAGE_READING_DIR STAGE_READING_CELLS STAGE_READING_OUT TILE_VIEW_DIR SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "missing setting: $name"
    exit 1
  }
}

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/floorplan_settings.tcl
source $flow_dir/stage_settings.tcl
source $flow_dir/setup.tcl

set stage $::env(STAGE_READING_STAGE)
set stage_dir $::env(STAGE_READING_DIR)
read_timing_corners {FF} [list $::env(TILE_VIEW_DIR)/mlse_tile_CORNER.lib]
read_db [required_file $stage_dir/$stage.odb]
read_constraints_after_tree
set_kit_rules
run_hook extraction_rules
switch -- $stage {
  cts {
    estimate_parasitics -placement
  }
  grt {
    set_routing_layers -signal M2-$top_top_layer -clock M2-$top_top_layer
    set_global_routing_layer_adjustment M2-$top_top_layer $route_layer_adjustment
    global_route
    estimate_parasitics -global_routing
  }
  route - final {
    read_spef [required_file $stage_dir/${stage}_FF.spef]
  }
  default {
    puts "stage reading: no stage $stage"
    exit 1
  }
}

if {[info exists ::env(STAGE_READING_OUTPUT_BUFFER)] && $::env(STAGE_READING_OUTPUT_BUFFER) eq "1"} {
  set master [[ord::get_db] findMaster $output_clock_buffer]
  if {$master eq "NULL"} {
    puts "stage reading: no master $output_clock_buffer"
    exit 1
  }
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match output_clock_delay* [$inst getName]]} {
      $inst setDoNotTouch 0
      $inst swapMaster $master
      incr swapped
    }
  }
  if {$swapped == 0} {
    puts "stage reading: no output clock buffer"
    exit 1
  }
  puts "stage reading: $swapped output clock buffers as $output_clock_buffer"
}

set cells {}
set file [open [required_file $::env(STAGE_READING_CELLS)]]
foreach line [split [read $file] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} {
    dict set cells $line 1
  }
}
close $file

proc cell_of {pin} {
  return [get_full_name [get_cells -of_objects $pin]]
}

# The capture clock's arrival: the last arrival of the required half of the report, before
# pessimism, uncertainty and the library's hold time
proc capture_arrival {text} {
  set capture ""
  set required 0
  foreach line [split $text "\n"] {
    if {[string match "*data arrival time*" $line]} {
      set required 1
      continue
    }
    if {!$required} {
      continue
    }
    if {[regexp {clock reconvergence|clock uncertainty|library hold} $line]} {
      break
    }
    if {[regexp {^\s*[-\d.]+\s+([-\d.]+)\s+[\^v]\s+\S} $line -> time]} {
      set capture $time
    }
  }
  if {$capture eq ""} {
    puts "stage reading: no capture clock in a report"
    exit 1
  }
  return $capture
}

set out [open $::env(STAGE_READING_OUT) w]
puts $out "# stage reading, stage $stage, corner FF"
set present 0
dict for {name _} $cells {
  set pins [get_pins -quiet $name/A]
  if {$pins eq ""} {
    continue
  }
  incr present
  set path_end [find_timing_paths -through $pins -path_delay min -group_path_count 1]
  if {$path_end eq ""} {
    puts "stage reading: no hold path through $name"
    exit 1
  }
  set points [get_property $path_end points]
  set delay 0.0
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set is_port [expr {[get_ports -quiet [get_full_name $pin]] ne ""}]
    if {[get_property $pin direction] eq "output" || $is_port} {
      if {!$is_port && [dict exists $cells [cell_of $pin]] && $previous ne ""} {
        set delay [expr {$delay + $arrival - $previous}]
      }
      set previous $arrival
    }
  }
  with_output_to_variable text {report_checks -path_delay min -through $pins -format full_clock_expanded \
    -digits 3}
  puts $out [join [list $name [get_full_name [get_property $path_end startpoint]] \
    [get_full_name [get_property $path_end endpoint]] [format %.3f [get_property $path_end slack]] \
    [format %.3f $delay] [format %.3f [get_property [lindex $points 0] arrival]] \
    [format %.3f [get_property [lindex $points end] arrival]] [capture_arrival $text]] "\t"]
}
close $out
puts "stage reading $stage: $present of [dict size $cells] listed cells on this database"
