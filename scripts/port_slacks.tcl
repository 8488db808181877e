# Reference of the port budgets and the worst hold slack of the output and input beats, for a
# session with its design, parasitics and constraints read

proc print_port_reference {view corner} {
  set words [at_mean_arrival clk_dsp]
  set pin [lindex $words 3]
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp {\(clk_dsp \^\) r (\S+):(\S+)} $text -> early late]} {
    puts "port reference: no rising arrival of clk_dsp at [get_full_name $pin]"
    exit 1
  }
  puts [format "port reference %s %s: mean arrival %.2f ps, reference pin %s at %.2f to %.2f ps" \
    $view $corner [mean_clock_arrival clk_dsp] [get_full_name $pin] $early $late]
  foreach {label direction ports} {out_dec to out_dec* pt_in from pt_in* pt_out to pt_out* in_i from in_i*} {
    set path_end [find_timing_paths -path_delay min -$direction [get_ports $ports] -group_path_count 1]
    if {$path_end eq ""} {
      puts "port reference: no hold path $direction $ports"
      exit 1
    }
    puts [format "port hold %s %s %s: worst slack %.2f ps, %s to %s" $view $corner $label \
      [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]] \
      [get_full_name [get_property $path_end endpoint]]]
  }
}
