# Timing of a saved stage in one mode at one corner

source [file join [file dirname [info script]] .. lib.tcl]

set results [flow_env FLOW_RESULTS]
set reports [flow_env FLOW_REPORTS]
set stage [flow_env FLOW_INPUT]
set corner [flow_env FLOW_CORNER]
set parasitics [flow_env FLOW_PARASITICS]
set mode [file rootname [file tail [flow_env FLOW_SDC]]]

set libs [flow_env [dict get {slow FLOW_LIBS typ FLOW_TYP_LIBS fast FLOW_FAST_LIBS} $corner]]
foreach lib $libs {
  read_liberty $lib
}
read_db [file join $results $stage.odb]

# wires
# A routed stage is timed on the corner's own extraction, with the port budgets counted as sign-off
# counts them on that extraction.
if {$parasitics eq "extracted"} {
  set spef [file join $results spef $stage.$corner.spef]
  read_spef $spef
  read_clocked_constraints [signoff_constraints [file join $results $stage.def] $spef $libs [flow_env FLOW_SDC] \
    [file join $reports ${stage}_signoff_${mode}_${corner}]]
} else {
  read_clocked_constraints
  estimate_parasitics -$parasitics
}

proc figure {command} {
  with_output_to_variable text $command
  lindex $text end
}

set setup_wns [figure {report_worst_slack -max -digits 3}]
set setup_tns [figure {report_tns -max -digits 3}]
set hold_wns [figure {report_worst_slack -min -digits 3}]
set hold_tns [figure {report_tns -min -digits 3}]
set summary [format "%-16s %-6s %-5s setup WNS %7.3f TNS %9.3f  hold WNS %7.3f TNS %9.3f ns" \
  $stage $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]

set file [file join $reports ${stage}_timing_${mode}_${corner}.rpt]
set out [open $file w]
puts $out "pda, $stage, mode $mode, $corner corner, clocks propagated, wires $parasitics\n"
puts $out $summary
close $out
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 >> $file
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 3 >> $file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file

# Sign-off judges the slews of nets that case analysis holds constant too.
unset_case_analysis [get_ports {scan_en test_mode}]
set out [open $file a]
puts $out "\nslews with the case analysis of scan_en and test_mode lifted"
close $out
report_check_types -max_slew -violators >> $file
if {$corner eq "slow" && $mode eq "func"} {
  report_clock_tree [file join $reports ${stage}_clock.txt]
}

puts $summary
