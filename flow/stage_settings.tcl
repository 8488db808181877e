# Settings of the stages after placement, shared by the tile and the top

# scan
set scan_chain_limit 400

# The first stage of every synchronizer, by flat instance name. A chain may pass
# through one but never end on it.
set synchronizer_first_stage {\.u_\w*sync\.stage1\M}

# clock tree
# LVT buffers only, as for the flops. Clock wires are priced on M5, which the
# trunks take, since the platform's default for clocks is far above it.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
  BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_skew 30
set clock_max_slew 50

# The top's pass-through flops hang on leaves that span their channels, and
# one reached 58 ps at TT against the limit of 60. The limit at the register
# pins is given at the slow corner, about 15% slower than TT.
set clock_max_sink_slew 60

# Matching of the top registers on the tiles' port paths to the tiles' registers
set clock_delay_buffer BUFx12f_ASAP7_75t_L

# A tile whose pairs stand apart from the others' takes delay at its gate in
# smaller steps.
set tile_delay_buffer BUFx2_ASAP7_75t_L

# The top's output registers take one such cell on their clock, for hold in
# flat timing. It drives twenty registers at 80 ps of slew at TT, over the
# 54 ps target, so the routed stage sizes it up once the pairs are settled.
set output_clock_buffer BUFx2_ASAP7_75t_L
set output_clock_routed_buffer BUFx8_ASAP7_75t_L
set clock_match_tolerance 8

# The matching reads placement parasitics. Routing then made the top's
# registers 9.0 and 9.1 ps later against the tiles at SS in the two layouts
# built so far, and one pair ended 30.9 ps apart, so the matching aims that far
# ahead of the tiles.
set clock_match_route_shift 9
set clock_match_buffers 16

# repair
# Hold is met with a few ps in hand, since extraction and flat timing across
# the levels read hold a little worse than the estimates here.
set hold_margin 5
set setup_margin 0

# The spare cells cost the tile's survivor loop about 10 ps at global
# routing (setup +19.9 ps in the flow against +31.2 without them). Repairing
# the tile 20 ps past zero won that back, but drew 0.15 mW more a tile, 2.4 mW
# over the block, whose bound is 139.0 mW, so the tile repairs to zero.
set tile_setup_margin 0

# Sign-off read the top's hold at FF 4 ps below the flow's, on the paths from
# pt_in to the first pass-through stage, so the top keeps more in hand.
set top_hold_margin 8

# routing
set route_layer_adjustment 0.25

# fill
# Each threshold flavour fills beside its own cells.
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set tap_cell TAPCELL_ASAP7_75t_L

# corners timed from the clock tree on
set timing_corners {SS FF}
set view_corners {SS TT FF}
