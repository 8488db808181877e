# Tile power grid

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/setup.tcl

read_kit_liberty SS
read_db $::env(STAGE_DIR)/floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The M5 straps are the tile's supply pins, and the top's M6 straps land on them.
define_pdn_grid -name tile -voltage_domains CORE -pins M5
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -pitch 6.48 -offset 1.62 -snap_to_grid
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
pdngen

# A supply with a loose piece stops the flow here.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage pdn
