name,figure,value
mlse_tile,bench_cycles,2338
mlse_tile,cell_area_um2,3525.95
mlse_tile,core_area_um2,6059.68
mlse_tile,die_area_um2,6401.2
mlse_tile,excepted_endpoints,0
mlse_tile,exceptions,1
mlse_tile,hold_slack_ns,0.008655
mlse_tile,period_ns,1.176
mlse_tile,power_mw,10.6756
mlse_tile,setup_slack_ns,0.05775
mlse_tile,synth_cells,21710
mlse_tile,timed_endpoints,16566
mlse_tile,wire_length_um,112049
