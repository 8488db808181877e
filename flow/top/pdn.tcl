# Top power grid

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/floorplan_settings.tcl
source $flow_dir/setup.tcl

read_kit_liberty SS
read_liberty $::env(TILE_VIEW_DIR)/mlse_tile_SS.lib
read_db $::env(STAGE_DIR)/floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strips and channels
# The rails rise to M5 straps as in the tile. The M6 and M7 straps run over the
# whole die, and the M7 straps are the supply pins on which the chip's M8 lands.
define_pdn_grid -name top -voltage_domains CORE -pins $top_top_layer
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -pitch 6.48 -offset 1.62 -snap_to_grid
add_pdn_stripe -grid top -layer M6 -width 0.288 -pitch 4.32 -offset 1.08 -snap_to_grid
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 8.64 -offset 2.16 -snap_to_grid
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The kit's spacing rule for V6 wants the cuts further apart than the default.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.08

# Tiles
# The top's M6 straps cross each tile and land on its M5 supply pins.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells mlse_tile -halo [lrepeat 4 $tile_halo]
add_pdn_connect -grid tiles -layers {M5 M6}
pdngen

# A supply with a loose piece stops the flow here.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage pdn
