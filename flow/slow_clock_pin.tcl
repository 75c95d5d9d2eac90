# Copy of a layout with delay cells ahead of one flop's clock pin, for the clock check's own test

source [file join [file dirname [info script]] pda setup.tcl]
source [file join [file dirname [info script]] check_lib.tcl]
read_check_layout [flow_env FLOW_CHECK_DB]
set block [ord::get_db_block]
set delay_cell [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]

# Eight delay cells add about 5 ns at the slow corner, well past the insertion and skew limits.
set flop ""
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst] && [string match u_product.* [$inst getName]]} {
    set flop $inst
    break
  }
}
if {$flop eq ""} {
  flow_fail "no flop of u_product found"
}
set clock_pin [$flop findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
lassign [center $flop] x y
for {set stage 0} {$stage < 8} {incr stage} {
  set cell [odb::dbInst_create $block $delay_cell "clock_delay_$stage"]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block "clock_delay_net_$stage"]
  [$cell findITerm X] connect $net
}
$clock_pin connect $net
global_connect
puts "eight delay cells ahead of [$flop getName]/CLK"
write_db [flow_env FLOW_FAULT_DB]
