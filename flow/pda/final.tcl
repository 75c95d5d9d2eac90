# Final views of pda: database, DEF and netlist

source [file join [file dirname [info script]] setup.tcl]
read_db [file join $results [flow_env FLOW_INPUT].odb]

set final [file join $results final]
file mkdir $final
write_db [file join $final pda.odb]
write_def [file join $final pda.def]
write_verilog [file join $final pda.v]
