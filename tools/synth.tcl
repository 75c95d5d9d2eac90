# Synthesis of pda, with its inputs from the Makefile's environment

set out $::env(SYNTH_OUT)
file mkdir $out

# libraries
# Scan flops come from scan replacement after the floorplan, clock gates only from the RTL, and latches,
# three-state drivers and delay cells have no place in this design.
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)
read_lef {*}$::env(SYNTH_LEFS)

# registers as written, for the sign-off checks that pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
set parameters {}
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend parameters -parameter $parameter
}
read_rtl -top $::env(SYNTH_TOP) {*}$parameters {*}$::env(SYNTH_RTL)
set_reset_inputs $::env(SYNTH_RESETS)
set_thread_count $::env(SYNTH_THREADS)

# constraints
set ::SIGNOFF_ROLE slow
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# Clock gates that the RTL holds always enabled would otherwise be dropped.
set gates [get_cells -hierarchical -quiet -filter "ref_name == sg13g2_slgcp_1" *]
if {[llength $gates]} {
  set_dont_touch $gates
}

synthesize -stages $out/stages

# results
write_netlist $out/$::env(SYNTH_TOP).v
write_register_record $out/registers.tsv
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/timing.rpt
