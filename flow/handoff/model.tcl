# Liberty model of the routed block at one corner

source [file join [file dirname [info script]] session.tcl]

set corner [flow_env HANDOFF_CORNER]
write_timing_model -library_name pda_$corner -cell_name pda [flow_env HANDOFF_OUT]

with_output_to_variable setup {report_worst_slack -max -digits 3}
with_output_to_variable hold {report_worst_slack -min -digits 3}
puts "pda_$corner: setup WNS [lindex $setup end] ns, hold WNS [lindex $hold end] ns"
