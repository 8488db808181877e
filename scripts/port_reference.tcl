# The port budgets' reference, and the hold slack of out_dec and pt_in, in flat timing
#
# The constraints count each port budget from at_mean_arrival: the register nearest the mean
# clock arrival of every register loaded. In the flat session that is the whole partition's mean,
# the tiles' registers included; in the top's own sign-off and in the hand-off views it is the
# mean of the top's registers alone (printed by the hold reading).

source [file join [file dirname [info script]] flat_design.tcl]
source [file join [file dirname [info script]] port_slacks.tcl]
print_port_reference flat $corner
