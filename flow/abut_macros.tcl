# A bad input for the floorplan check: the placed design with each lower middle SRAM moved up against the one
# above it, so that the two abut

source [file join [file dirname [info script]] lib.tcl]

read_db [flow_env FLOW_CHECK_DB]
set block [ord::get_db_block]
foreach {upper lower} {u_hist_0_1 u_hist_1_0 u_fft_1 u_acc} {
  set above [$block findInst $upper.u_mem]
  set inst [$block findInst $lower.u_mem]
  $inst setPlacementStatus PLACED
  lassign [$inst getLocation] x y
  set y [expr {$y + [[$above getBBox] yMin] - [[$inst getBBox] yMax]}]
  $inst setLocation $x $y
  puts "moved $lower.u_mem to y [microns $y], against $upper.u_mem"
}
write_db [flow_env FLOW_FAULT_DB]
