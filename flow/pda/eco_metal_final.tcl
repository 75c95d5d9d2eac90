# Final database and netlist of the metal fix, read from its spliced DEF

source [file join [file dirname [info script]] setup.tcl]
foreach lef [flow_env FLOW_LEFS] {
  read_lef $lef
}
read_def [flow_env FLOW_INPUT_DEF]

set final [file join $results final]
write_db [file join $final pda.odb]
write_verilog [file join $final pda.v]
