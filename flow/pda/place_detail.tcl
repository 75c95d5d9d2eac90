# Port buffers, electrical repair and detailed placement of pda

source [file join [file dirname [info script]] setup.tcl]
load_stage [flow_env FLOW_INPUT]

estimate_parasitics -placement
buffer_ports

# buffer_ports passes over the inputs under case analysis, and repair leaves their nets alone unless told.
# scan_en reaches every scan flop and test_mode every reset, so both get a port buffer and a tree.
foreach port {scan_en test_mode} {
  insert_buffer -net $port -buffer_cell sg13g2_buf_4 -buffer_name ${port}_port -net_name ${port}_buffered
}
repair_design -case_ports

detailed_placement
check_placement
check_macros
check_supplies

save_stage 6_place_detail
write_verilog [file join $results 6_place_detail.v]

source [file join [file dirname [info script]] report.tcl]
