name,figure,value
mlse_tile,bench_cycles,2338
mlse_tile,cell_area_um2,3343.05
mlse_tile,core_area_um2,5727.49
mlse_tile,die_area_um2,6401.2
mlse_tile,excepted_endpoints,0
mlse_tile,exceptions,1
mlse_tile,hold_slack_ns,0.004271
mlse_tile,period_ns,1.176
mlse_tile,power_mw,7.62673
mlse_tile,setup_slack_ns,0.028065
mlse_tile,synth_cells,18082
mlse_tile,timed_endpoints,16918
mlse_tile,wire_length_um,97172.5
mlse_top,bench_cycles,992
mlse_top,bench_input_symbols_per_cycle,10
mlse_top,bench_output_symbols_per_cycle,10
mlse_top,cell_area_um2,6140.03
mlse_top,core_area_um2,142273
mlse_top,die_area_um2,143915
mlse_top,excepted_endpoints,120
mlse_top,exceptions,15
mlse_top,hold_slack_ns,0.008097
mlse_top,max_delays_ns,1.176
mlse_top,period_ns,1.176
mlse_top,power_mw,138.769
mlse_top,setup_slack_ns,0.064229
mlse_top,synth_cells,27674
mlse_top,timed_endpoints,29864
mlse_top,wire_length_um,937009
