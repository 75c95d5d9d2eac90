name,figure,value
pda,bench_bin_cycles,1316
pda,bench_bin_cycles_level1,1188
pda,bench_bin_cycles_level2,1061
pda,bench_pass_cycles,3300
pda,cell_area_um2,663018
pda,core_area_um2,2.38234e+06
pda,die_area_um2,2.4511e+06
pda,excepted_endpoints,5890
pda,exceptions,14
pda,hold_slack_ns,0.083231
pda,max_delays_ns,7.5
pda,period_ns,7.518
pda,power_mw,32.3164
pda,setup_slack_ns,0.768088
pda,synth_cells,31586
pda,timed_endpoints,27132
pda,wire_length_um,1.75937e+06
