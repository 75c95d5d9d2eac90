name,figure,value
pda,bench_bin_cycles,1317
pda,bench_bin_cycles_level0,1317
pda,bench_bin_cycles_level1,1189
pda,bench_bin_cycles_level2,1062
pda,bench_pass_cycles,1717
pda,bench_port_bin_cycles,1718
pda,cell_area_um2,643782
pda,core_area_um2,2.38001e+06
pda,die_area_um2,2.44878e+06
pda,excepted_endpoints,5886
pda,exceptions,14
pda,hold_slack_ns,0.078135
pda,max_delays_ns,7.5
pda,period_ns,7.518
pda,power_mw,32.518
pda,setup_slack_ns,0.709504
pda,synth_cells,31569
pda,timed_endpoints,27120
pda,wire_length_um,1.81433e+06
