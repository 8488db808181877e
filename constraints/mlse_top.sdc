# mlse_top constraints for the modes func and shift (ps, fF)

set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "mlse_top.sdc: no mode $mode"
}

# clk_dsp
# The shift clock runs at 10 ns on the same port.
set dsp_period [dict get {func 1176 shift 10000} $mode]
create_clock -name clk_dsp -period $dsp_period [get_ports clk_dsp]
set_clock_uncertainty -setup 35 [get_clocks clk_dsp]
set_clock_uncertainty -hold 8 [get_clocks clk_dsp]

# clk_ring
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 35 [get_clocks clk_ring]
set_clock_uncertainty -hold 8 [get_clocks clk_ring]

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
# Each delay is the time outside the block, counted from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set dsp_outside [at_mean_arrival clk_dsp]
set ring_outside [at_mean_arrival clk_ring]

proc port_budget {direction outside budget ports} {
    set_${direction}_delay {*}$outside -max $budget $ports
    set_${direction}_delay {*}$outside -min 0 $ports
}

# Input beat, from the carrier-phase estimator
port_budget input $dsp_outside 470 [get_ports {in_valid in_i* in_q* in_phase*}]
port_budget output $dsp_outside 470 [get_ports in_ready]

# Output beat, to the deinterleaver
port_budget output $dsp_outside 590 [get_ports {out_valid out_dec*}]
port_budget input $dsp_outside 590 [get_ports out_ready]

# Pass-through bus
port_budget input $dsp_outside 530 [get_ports pt_in*]
port_budget output $dsp_outside 530 [get_ports pt_out*]

# Configuration ring
port_budget input $ring_outside 4500 [get_ports {ring_in* ring_shift_in ring_update_in}]
port_budget output $ring_outside 4500 [get_ports {ring_out* ring_shift_out ring_update_out}]

# Scan
# Top chain 23 (port bit 279) holds every clk_ring flop and the other chains hold clk_dsp flops, so
# each port is timed on the clock of its chain. The tester gets half the period on each side.
set dsp_scan_in {}
set dsp_scan_out {}
for {set bit 0} {$bit < 279} {incr bit} {
    lappend dsp_scan_in "scan_in\[$bit\]"
    lappend dsp_scan_out "scan_out\[$bit\]"
}
port_budget input $dsp_outside [expr {$dsp_period / 2}] [get_ports $dsp_scan_in]
port_budget output $dsp_outside [expr {$dsp_period / 2}] [get_ports $dsp_scan_out]
port_budget input $ring_outside 5000 [get_ports {scan_in[279]}]
port_budget output $ring_outside 5000 [get_ports {scan_out[279]}]

# Crossings
# Every asynchronous input and every signal between the two clocks enters a two-flop synchronizer
# or is held while one is passing. Each such wire is bounded to one clk_dsp period, which keeps the
# synchronizers beside their sources, and has no hold check, since the clocks have no fixed phase.
proc bounded_crossing {from to reason} {
    set_max_delay 1176 -ignore_clock_latency -from $from -to $to -comment $reason
    set_false_path -hold -from $from -to $to -comment $reason
}

# Asynchronous resets
bounded_crossing [get_ports rst_dsp_n] [get_pins u_dsp_reset.u_reset_sync.stage1*/D] \
    "rst_dsp_n enters its reset synchronizer"
bounded_crossing [get_ports rst_ring_n] [get_pins u_config_ring.u_reset_sync.stage1*/D] \
    "rst_ring_n enters its reset synchronizer"
bounded_crossing [get_ports rst_ring_n] [get_pins u_ring_reset_dsp.stage1*/D] \
    "rst_ring_n enters its clk_dsp synchronizer, which holds off captures of the configuration"

# Configuration handshake
bounded_crossing [get_pins u_config_ring.request*/CLK] [get_pins u_config_dsp.u_request_sync.stage1*/D] \
    "request enters the clk_dsp synchronizer"
bounded_crossing [get_pins u_config_dsp.acknowledge*/CLK] [get_pins u_config_ring.u_acknowledge_sync.stage1*/D] \
    "acknowledge enters the clk_ring synchronizer"
bounded_crossing [get_pins u_config_dsp.fetch*/CLK] [get_pins u_config_ring.u_fetch_sync.stage1*/D] \
    "fetch enters the clk_ring synchronizer"

# The transfer register is held from the start of a request until its acknowledge, and clk_dsp
# captures it no earlier than two clk_dsp edges after the synchronizer's first stage has seen the
# request, so a bound of one clk_dsp period settles the data before the capture.
bounded_crossing [get_pins u_config_ring.transfer*/CLK] [get_pins u_config_dsp.configuration*/D] \
    "transfer register held during the handshake"
