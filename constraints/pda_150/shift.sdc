# pda at 150 MHz, scan shift (scan_en = 1, test_mode = 1)

# clocks
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_fe -period 40.0 [get_ports clk_fe]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# mode
# Shift holds every clock gate open and lets the reset ports drive the flops directly.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# derates
# Late cell delays take the 5% on-chip variation times the grade's 6% end of life at every corner, so
# that setup is timed aged wherever it is timed. Early delays stay unaged, because ageing only slows the
# cells and new silicon is the worse case for hold.
set_timing_derate -late -cell_delay 1.113
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95

# transitions
set_max_transition 1.0 [current_design]
set_max_transition 0.5 -clock_path [all_clocks]

# scan chains: 0 to 6 on clk_core, 7 on clk_fe
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set fe_clock [at_mean_arrival clk_fe]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 16.0 $core_scan_in
set_input_delay {*}$core_clock -min 0.0 $core_scan_in
set_output_delay {*}$core_clock -max 16.0 $core_scan_out
set_output_delay {*}$core_clock -min 0.0 $core_scan_out
set_input_delay {*}$fe_clock -max 16.0 [get_ports {scan_in[7]}]
set_input_delay {*}$fe_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$fe_clock -max 16.0 [get_ports {scan_out[7]}]
set_output_delay {*}$fe_clock -min 0.0 [get_ports {scan_out[7]}]

# front-end stream, clk_fe
set fe_inputs [get_ports {s_axis_tdata[*] s_axis_tuser s_axis_tlast s_axis_tvalid}]
set fe_outputs [get_ports s_axis_tready]
set_input_delay {*}$fe_clock -max 4.5 $fe_inputs
set_input_delay {*}$fe_clock -min 0.0 $fe_inputs
set_output_delay {*}$fe_clock -max 5.0 $fe_outputs
set_output_delay {*}$fe_clock -min 0.0 $fe_outputs

# result stream, clk_core
set core_inputs [get_ports m_axis_tready]
set core_outputs [get_ports {m_axis_tdata[*] m_axis_tlast m_axis_tvalid}]
set_input_delay {*}$core_clock -max 3.0 $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max 3.0 $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# clock crossings
# No chain mixes the clocks, but the functional crossings are still there and the clocks stay asynchronous.
set_max_delay 6.6 -ignore_clock_latency -from [get_clocks clk_fe] -to [get_clocks clk_core]
# The same crossings have no hold relation between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_fe] -to [get_clocks clk_core]
# Bank acknowledge and the synchronized core reset cross into the front end through two-flop synchronizers.
set_max_delay 6.6 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fe]
# The same crossings have no hold relation between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fe]

# asynchronous resets
# These delays only give the reset ports a clock, so that no input is left without one. The bound below
# replaces the checks that they start.
set_input_delay {*}$core_clock -max 0.0 [get_ports rst_core_n]
set_input_delay {*}$core_clock -min 0.0 [get_ports rst_core_n]
set_input_delay {*}$fe_clock -max 0.0 [get_ports rst_fe_n]
set_input_delay {*}$fe_clock -min 0.0 [get_ports rst_fe_n]
# In test mode the reset ports reach every flop directly and are asynchronous to both clocks, so only their delay is bound.
set_max_delay 6.6 -ignore_clock_latency -from [get_ports {rst_core_n rst_fe_n}]
# Reset assertion is asynchronous to both clocks, so there is no hold relation to check.
set_false_path -hold -from [get_ports {rst_core_n rst_fe_n}]
