name,figure,value
pda,bench_bin_cycles,1316
pda,bench_bin_cycles_level1,1188
pda,bench_bin_cycles_level2,1061
pda,bench_pass_cycles,3300
pda,cell_area_um2,662800
pda,core_area_um2,2.38234e+06
pda,die_area_um2,2.4511e+06
pda,excepted_endpoints,5890
pda,exceptions,14
pda,hold_slack_ns,0.095144
pda,max_delays_ns,7.5
pda,period_ns,7.518
pda,power_mw,32.2959
pda,setup_slack_ns,0.489027
pda,synth_cells,31586
pda,timed_endpoints,27132
pda,wire_length_um,1.75339e+06
