# The last netlist of the flow without its scan outputs, which the reference lacks too

source [file join [file dirname [info script]] setup.tcl]
read_db [file join $results [flow_env FLOW_INPUT].odb]

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out\[*\]} [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog [flow_env FLOW_NETLIST_OUT]
