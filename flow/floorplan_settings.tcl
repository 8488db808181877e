# Floorplan settings shared by the tile, the top and the floorplan check

# outline
set tile_utilization 0.56
set die_aspect 1.2

# The tile's outline was fixed at RTL freeze, from the cell area at that
# utilization, and the die and every pin follow from it. A later netlist keeps
# the outline, and only the tile's core is sized again, by the margin between
# the core and the tile's edge, in steps of the tile grid's height.
set tile_width 84.672
set tile_height 75.600

# Every port but the clocks gets a buffer beside its pin, and the tile's core
# is sized with them.
set port_buffer_cell BUFx2_ASAP7_75t_L

# Tiles sit on a 0.432 x 2.16 um grid, the least that keeps the sites, the M3
# and M5 tracks and the M4 pin tracks of every copy on the top's own grid.
set tile_grid_x 0.432
set tile_grid_y 2.16

# Channels are the widest multiples of that grid within 12 um.
set channel_x 11.664
set channel_y 10.8

# The west strip holds the input stage, window buffer, scheduler and ring,
# about 3,800 um2 over 290 um of the die height. The window buffer's write
# data and read trees run the strip's height, and at 30 um its middle ran out
# of vertical tracks on M3, M5 and M7. The east strip held only the port
# buffers, so 8.64 um of it went to the west strip, which keeps the tiles'
# outline. The margins north and south hold the repeaters of the pass-through
# ports.
set west_strip 38.88
set east_strip 6.48
set top_margin_y 4.32

# tile core margin and the halo around each tile at the top
set tile_core_margin 1.08
set margin_step 1.08
set tile_halo 1.08

# Pass-through registers by stage, as patterns of their flat cell names
set pass_stages {1 u_pass_stage1.* 2 u_pass_stage2.*}

# placement density
# The default target of 0.7 packed the middle of the west strip, where the
# input beat and the row buses meet, to 75%, and it overflowed at global
# routing. A target of 0.5 spreads the strip over the whole height.
set tile_placement_density 0.62
set top_placement_density 0.5

# taps
set tap_distance 25

# layers
set tile_top_layer M5
set top_top_layer M7
set tile_pin_layer M4
