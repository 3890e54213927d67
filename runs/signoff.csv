name,figure,value
mra,bench_stall_cycles,0
mra,bench_swap_cycles,18
mra,cell_area_um2,784790
mra,core_area_um2,2.43688e+06
mra,die_area_um2,2.62936e+06
mra,excepted_endpoints,470
mra,exceptions,14
mra,hold_slack_ns,0.073668
mra,max_delays_ns,7.512
mra,period_ns,7.512
mra,power_mw,63.0674
mra,setup_slack_ns,0.271887
mra,synth_cells,42434
mra,timed_endpoints,25088
mra,wire_length_um,2.53009e+06
