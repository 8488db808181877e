# mlse_tile constraints for the modes func and shift (ps, fF)

set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "mlse_tile.sdc: no mode $mode"
}

# clk_dsp
# The shift clock runs at 10 ns on the same port.
set period [dict get {func 1176 shift 10000} $mode]
create_clock -name clk_dsp -period $period [get_ports clk_dsp]
set_clock_uncertainty -setup 35 [get_clocks clk_dsp]
set_clock_uncertainty -hold 8 [get_clocks clk_dsp]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan enable
# Held by case analysis: 0 in func, where the scan muxes pass functional data, and 1 in shift.
set_case_analysis [dict get {func 0 shift 1} $mode] [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets
# Every tile port is registered beside its pin. A top-level path to or from a tile is one flop at
# the top, the wire across up to four tiles and the tile's port register, so the top keeps 70% of
# the period (823 ps in func) and the tile 318 ps after uncertainty for the port buffer and the
# register beside the pin. Shift keeps the same share of its 10 ns.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_dsp]
set budget [expr {round(0.7 * $period)}]

proc port_budget {direction ports} {
    upvar outside outside budget budget
    set_${direction}_delay {*}$outside -max $budget $ports
    set_${direction}_delay {*}$outside -min 0 $ports
}

# Window load
port_budget input [get_ports {win_valid win_slot win_chunk* win_data* win_cfg*}]
port_budget output [get_ports win_open]

# Decision return
port_budget input [get_ports {dec_req dec_slot}]
port_budget output [get_ports {dec_avail* dec_valid dec_data*}]

# Reset and status
port_budget input [get_ports rst_n]
port_budget output [get_ports ctl_busy]

# Scan
port_budget input [get_ports scan_in*]
port_budget output [get_ports scan_out*]
