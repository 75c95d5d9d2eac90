# Copy of a placed layout with unconnected cells worth 3% of the core, for the utilization check's own test

source [file join [file dirname [info script]] pda setup.tcl]
source [file join [file dirname [info script]] check_lib.tcl]
read_check_layout [flow_env FLOW_CHECK_DB]
set block [ord::get_db_block]
set core [$block getCoreArea]
set master [[ord::get_db] findMaster sg13g2_nand2_1]

# The cells stand in the centre of the core, clear of the SRAMs' halos.
set wanted [expr {0.03 * [microns [$core dx]] * [microns [$core dy]]}]
set cell_area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
set count [expr {int(ceil($wanted / $cell_area))}]
set x [expr {([$core xMin] + [$core xMax]) / 2}]
set y [expr {([$core yMin] + [$core yMax]) / 2}]
for {set index 0} {$index < $count} {incr index} {
  set inst [odb::dbInst_create $block $master "crowd_$index"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
global_connect
puts "added $count cells of [$master getName], [format %.0f [expr {$count * $cell_area}]] um2"
write_db [flow_env FLOW_FAULT_DB]
