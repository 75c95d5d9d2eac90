# Verilog netlist of a saved layout, for the scan shift simulation

source [file join [file dirname [info script]] pda setup.tcl]
source [file join [file dirname [info script]] check_lib.tcl]
read_check_layout [flow_env FLOW_CHECK_DB]
write_verilog [flow_env FLOW_NETLIST_OUT]
