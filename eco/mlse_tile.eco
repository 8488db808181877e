# Change list of mlse_tile: INSTANCE/PIN, the net it leaves, the net it joins ("-" for none); a joined net that the design lacks is created
# Rehearsal: spare inverters 0 and 1 of cluster 7 spliced into net _06016_ (_20799_/Y to fetch_symbol[4] of traceback 1), which keeps the function
spare_7_inv0/A spare_7_lo _06016_
spare_7_inv0/Y - eco_1_inverted
spare_7_inv1/A spare_7_lo eco_1_inverted
spare_7_inv1/Y - eco_1_restored
g_traceback\[1\].u_traceback.fetch_symbol\[4\]$_DFFE_PP_/D _06016_ eco_1_restored
