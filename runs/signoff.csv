name,figure,value
mra,bench_stall_cycles,0
mra,bench_swap_cycles,18
mra,cell_area_um2,797469
mra,core_area_um2,2.43538e+06
mra,die_area_um2,2.6278e+06
mra,excepted_endpoints,464
mra,exceptions,13
mra,hold_slack_ns,0.021898
mra,max_delays_ns,7.512
mra,period_ns,7.512
mra,power_mw,64.5795
mra,setup_slack_ns,0.362125
mra,synth_cells,42629
mra,timed_endpoints,31074
mra,wire_length_um,2.53493e+06
