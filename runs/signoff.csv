name,figure,value
mra,bench_stall_cycles,0
mra,bench_swap_cycles,18
mra,cell_area_um2,785053
mra,core_area_um2,2.43688e+06
mra,die_area_um2,2.62936e+06
mra,excepted_endpoints,482
mra,exceptions,13
mra,hold_slack_ns,0.068102
mra,max_delays_ns,7.512
mra,period_ns,7.512
mra,power_mw,63.0687
mra,setup_slack_ns,0.150344
mra,synth_cells,42434
mra,timed_endpoints,30931
mra,wire_length_um,2.53091e+06
