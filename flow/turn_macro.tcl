# A bad input for the floorplan check, the placed design with one SRAM turned and moved by 20 um

source [file join [file dirname [info script]] lib.tcl]

read_db [flow_env FLOW_CHECK_DB]
set inst [[ord::get_db_block] findInst u_acc.u_mem]
$inst setPlacementStatus PLACED
$inst setOrient MY
lassign [$inst getLocation] x y
$inst setLocation [expr {$x - 20000}] $y
write_db [flow_env FLOW_FAULT_DB]
