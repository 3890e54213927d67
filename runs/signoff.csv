name,figure,value
mra,bench_stall_cycles,0
mra,bench_swap_cycles,18
mra,cell_area_um2,783208
mra,core_area_um2,2.43688e+06
mra,die_area_um2,2.62936e+06
mra,excepted_endpoints,524
mra,exceptions,14
mra,hold_slack_ns,0.074774
mra,max_delays_ns,7.512
mra,period_ns,7.512
mra,power_mw,62.8611
mra,setup_slack_ns,0.228897
mra,synth_cells,42434
mra,timed_endpoints,25115
mra,wire_length_um,2.51946e+06
