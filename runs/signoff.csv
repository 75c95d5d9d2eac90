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
pda_150,bench_bin_cycles,1316
pda_150,bench_bin_cycles_level0,1316
pda_150,bench_bin_cycles_level1,1189
pda_150,bench_bin_cycles_level2,1061
pda_150,bench_pass_cycles,1718
pda_150,bench_port_bin_cycles,1718
pda_150,cell_area_um2,645970
pda_150,core_area_um2,2.38001e+06
pda_150,die_area_um2,2.44878e+06
pda_150,excepted_endpoints,5886
pda_150,exceptions,14
pda_150,hold_slack_ns,0.085976
pda_150,max_delays_ns,6.6
pda_150,period_ns,6.666
pda_150,power_mw,36.1406
pda_150,setup_slack_ns,0.017797
pda_150,synth_cells,31729
pda_150,timed_endpoints,27120
pda_150,wire_length_um,1.81414e+06
pda_150_kit_liberty,bench_bin_cycles,1316
pda_150_kit_liberty,bench_bin_cycles_level0,1316
pda_150_kit_liberty,bench_bin_cycles_level1,1189
pda_150_kit_liberty,bench_bin_cycles_level2,1061
pda_150_kit_liberty,bench_pass_cycles,1718
pda_150_kit_liberty,bench_port_bin_cycles,1718
pda_150_kit_liberty,cell_area_um2,645970
pda_150_kit_liberty,core_area_um2,2.38001e+06
pda_150_kit_liberty,die_area_um2,2.44878e+06
pda_150_kit_liberty,excepted_endpoints,5886
pda_150_kit_liberty,exceptions,14
pda_150_kit_liberty,hold_slack_ns,0.076834
pda_150_kit_liberty,max_delays_ns,6.6
pda_150_kit_liberty,period_ns,6.666
pda_150_kit_liberty,power_mw,36.4736
pda_150_kit_liberty,setup_slack_ns,-0.006667
pda_150_kit_liberty,synth_cells,31729
pda_150_kit_liberty,timed_endpoints,27120
pda_150_kit_liberty,wire_length_um,1.81414e+06
pda_150_spare,bench_bin_cycles,1316
pda_150_spare,bench_bin_cycles_level0,1316
pda_150_spare,bench_bin_cycles_level1,1189
pda_150_spare,bench_bin_cycles_level2,1061
pda_150_spare,bench_pass_cycles,1718
pda_150_spare,bench_port_bin_cycles,1718
pda_150_spare,cell_area_um2,666547
pda_150_spare,core_area_um2,2.38001e+06
pda_150_spare,die_area_um2,2.44878e+06
pda_150_spare,excepted_endpoints,6098
pda_150_spare,exceptions,14
pda_150_spare,hold_slack_ns,0.072432
pda_150_spare,max_delays_ns,6.6
pda_150_spare,period_ns,6.666
pda_150_spare,power_mw,38.6433
pda_150_spare,setup_slack_ns,0.02081
pda_150_spare,synth_cells,31847
pda_150_spare,timed_endpoints,27544
pda_150_spare,wire_length_um,1.89268e+06
pda_eco1,bench_bin_cycles,1317
pda_eco1,bench_bin_cycles_level0,1317
pda_eco1,bench_bin_cycles_level1,1189
pda_eco1,bench_bin_cycles_level2,1062
pda_eco1,bench_pass_cycles,1717
pda_eco1,bench_port_bin_cycles,1718
pda_eco1,cell_area_um2,643863
pda_eco1,core_area_um2,2.38001e+06
pda_eco1,die_area_um2,2.44878e+06
pda_eco1,excepted_endpoints,5886
pda_eco1,exceptions,14
pda_eco1,hold_slack_ns,0.078134
pda_eco1,max_delays_ns,7.5
pda_eco1,period_ns,7.518
pda_eco1,power_mw,32.5195
pda_eco1,setup_slack_ns,0.709477
pda_eco1,synth_cells,31650
pda_eco1,timed_endpoints,27120
pda_eco1,wire_length_um,1.81538e+06
pda_eco2,bench_bin_cycles,1317
pda_eco2,bench_bin_cycles_level0,1317
pda_eco2,bench_bin_cycles_level1,1189
pda_eco2,bench_bin_cycles_level2,1062
pda_eco2,bench_pass_cycles,1717
pda_eco2,bench_port_bin_cycles,1718
pda_eco2,cell_area_um2,662782
pda_eco2,core_area_um2,2.38001e+06
pda_eco2,die_area_um2,2.44878e+06
pda_eco2,excepted_endpoints,6098
pda_eco2,exceptions,14
pda_eco2,hold_slack_ns,0.086199
pda_eco2,max_delays_ns,7.5
pda_eco2,period_ns,7.518
pda_eco2,power_mw,34.9191
pda_eco2,setup_slack_ns,0.649852
pda_eco2,synth_cells,31678
pda_eco2,timed_endpoints,27544
pda_eco2,wire_length_um,1.84204e+06
pda_spare,bench_bin_cycles,1317
pda_spare,bench_bin_cycles_level0,1317
pda_spare,bench_bin_cycles_level1,1189
pda_spare,bench_bin_cycles_level2,1062
pda_spare,bench_pass_cycles,1717
pda_spare,bench_port_bin_cycles,1718
pda_spare,cell_area_um2,659834
pda_spare,core_area_um2,2.38001e+06
pda_spare,die_area_um2,2.44878e+06
pda_spare,excepted_endpoints,6098
pda_spare,exceptions,14
pda_spare,hold_slack_ns,0.076814
pda_spare,max_delays_ns,7.5
pda_spare,period_ns,7.518
pda_spare,power_mw,34.3646
pda_spare,setup_slack_ns,0.639681
pda_spare,synth_cells,31650
pda_spare,timed_endpoints,27544
pda_spare,wire_length_um,1.84607e+06
