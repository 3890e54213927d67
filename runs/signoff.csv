name,figure,value
mra,bench_stall_cycles,0
mra,bench_swap_cycles,18
mra,cell_area_um2,793156
mra,core_area_um2,2.43238e+06
mra,die_area_um2,2.62469e+06
mra,excepted_endpoints,464
mra,exceptions,13
mra,hold_slack_ns,0.078025
mra,max_delays_ns,7.512
mra,period_ns,7.512
mra,power_mw,63.6828
mra,setup_slack_ns,0.159985
mra,synth_cells,42363
mra,timed_endpoints,30850
mra,wire_length_um,2.68306e+06
