# Change list of mlse_top: INSTANCE/PIN, the net it leaves, the net it joins ("-" for none); a joined net that the design lacks is created
# Rehearsal: spare inverters 0 and 1 of cluster 53 spliced into net _20328_ (_42331_/Y to half_q[4] of window buffer chunk 27, half 0), which keeps the function
spare_53_inv0/A spare_53_lo _20328_
spare_53_inv0/Y - eco_1_inverted
spare_53_inv1/A spare_53_lo eco_1_inverted
spare_53_inv1/Y - eco_1_restored
u_window_buffer.g_chunk\[27\].g_half\[0\].half_q\[4\]$_DFF_P_/D _20328_ eco_1_restored
