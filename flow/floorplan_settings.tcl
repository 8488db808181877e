# Floorplan settings shared by the tile, the top and the floorplan check

# outline
set tile_utilization 0.56
set die_aspect 1.2

# Tiles sit on a 0.432 x 2.16 um grid, the least that keeps the sites, the M3
# and M5 tracks and the M4 pin tracks of every copy on the top's own grid.
set tile_grid_x 0.432
set tile_grid_y 2.16

# Channels are the widest multiples of that grid within 12 um.
set channel_x 11.664
set channel_y 10.8

# The west strip holds the input stage, window buffer, scheduler and ring,
# about 4,000 um2 at 40% over the die height. The east strip holds the output
# registers and the last repeaters of the decision returns, and the margins
# north and south hold the repeaters of the pass-through ports.
set west_strip 30.24
set east_strip 15.12
set top_margin_y 4.32

# tile core margin and the halo around each tile at the top
set tile_core_margin 1.08
set tile_halo 1.08

# Pass-through registers by stage, as patterns of their flat cell names
set pass_stages {1 u_pass_stage1.* 2 u_pass_stage2.*}

# placement density
# The west strip holds its 4,000 um2 at 40% of the die height, but the default
# target of 0.7 packed its middle, where the input beat and the row buses
# meet, to 75%, and a target of 0.5 still left its ends empty; both overflowed
# at global routing. A target just above 40% spreads it over the whole height.
set tile_placement_density 0.62
set top_placement_density 0.5

# taps
set tap_distance 25

# layers
set tile_top_layer M5
set top_top_layer M7
set tile_pin_layer M4
