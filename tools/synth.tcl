# Synthesis of one level at the slow corner (gatesyn)

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set sources $argv
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# Libraries: LVT first, so that its units, flops and clock gates lead; SLVT adds combinational cells only.
read_liberty {*}$::env(SYNTH_LIBS)

# Cells the flow must not see
# Every flop must have a scan twin for the swap after the floorplan: DFFHQx4, DFFLQx4 and the
# set/reset flop have none, and latches are not wanted at all. Scan flops and clock gates come
# later or from the RTL only.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF* ICG*}

# Register policy
# Registers keep their names and polarity, so that sign-off and equivalence pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
set blackboxes [expr {[info exists ::env(SYNTH_BLACKBOX)] ? $::env(SYNTH_BLACKBOX) : ""}]
set read_options [list -top $top]
foreach box $blackboxes {
    lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}$sources

# Constraints of the functional mode
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Layout margin
# A late derate 5% beyond sign-off's leaves room for what placement and the clock tree lose.
set_layout_estimate -figures [list derate $::env(SYNTH_EXTRA_DERATE)]

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# Netlist and reports
write_netlist $out/synth.v
write_register_record $out/registers.tsv
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 20 > $out/paths.rpt
report_check_types -violators > $out/electrical.rpt

# Threshold voltage mix
set total 0
set slvt 0
set flops 0
set gates 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    incr total
    if {[string match *_SL $master]} {
        incr slvt
    }
    if {[string match DFF* $master] || [string match SDF* $master]} {
        incr flops
    }
    if {[string match ICG* $master]} {
        incr gates
    }
}
set share [expr {$total ? 100.0 * $slvt / $total : 0.0}]
set summary [open $out/summary.txt w]
puts $summary [format "cells %d" $total]
puts $summary [format "flops %d" $flops]
puts $summary [format "clock_gates %d" $gates]
puts $summary [format "slvt_cells %d" $slvt]
puts $summary [format "slvt_percent %.1f" $share]
puts $summary [format "setup_wns_ps %.1f" [worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [total_negative_slack -max]]
close $summary

# The specification caps SLVT at 35% of the cells of each level.
if {$share >= $::env(SYNTH_SLVT_MAX_PERCENT)} {
    puts stderr [format "SLVT share %.1f%% is over %s%%" $share $::env(SYNTH_SLVT_MAX_PERCENT)]
    exit 1
}
