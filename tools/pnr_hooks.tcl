# Commands and options of the place-and-route tool's own, called by name from the layout scripts
# (flow/setup.tcl runs hook_NAME where a stage asks for NAME).

# Levels with hardened blocks
# laypnr's repair buffers every net into or over a block against crosstalk
# from its neighbours, which no limit asks for. At the top that took 21,000
# buffers on the global routes and overflowed the channel mouths, so these
# cures are turned off. The setting is kept in the database.
proc hook_blocks_placed {} {
  set_signoff_parts -noise_cures 0
}

# Estimates
# The extraction rules make laypnr's estimates foretell its extraction.
proc hook_extraction_rules {} {
  global platform_dir
  set_extraction_rules_file $platform_dir/rcx_patterns.rules
}

# Clock trees
# laypnr's tree builder takes limits of its own for skew and slew. Left to
# itself it also spends skew on the timing of paths: at the top that left
# 67 ps between the top's registers and port pairs across the tile pins over
# 30 ps apart, so the top's trees are built without timing (39 ps).
proc hook_tile_clock_tree {} {
  global clock_max_skew clock_max_slew
  return [list -max_skew $clock_max_skew -max_slew $clock_max_slew]
}

proc hook_top_clock_tree {} {
  global clock_max_skew clock_max_slew clock_max_sink_slew
  return [list -max_skew $clock_max_skew -max_slew $clock_max_slew -max_sink_slew $clock_max_sink_slew -no_timing]
}

# Repair on extracted wires
# laypnr repairs, routes and extracts again in rounds, and takes back a round
# that loses.
proc hook_routed_repair {hold_margin setup_margin} {
  global platform_dir
  repair_routed_timing -hold_margin $hold_margin -setup_margin $setup_margin \
    -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
}
