# Commands of the place-and-route tool's own, called by name from the layout scripts
# (flow/setup.tcl runs hook_NAME where a stage asks for NAME).

# Levels with hardened blocks
# laypnr's repair buffers every net into or over a block against crosstalk
# from its neighbours, which no limit asks for. At the top that took 21,000
# buffers on the global routes and overflowed the channel mouths, so these
# cures are turned off. The setting is kept in the database.
proc hook_blocks_placed {} {
  set_signoff_parts -noise_cures 0
}
