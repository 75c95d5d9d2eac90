# Copy of a routed layout with wires where the layer checks forbid them, for their own tests:
# a clock trunk takes a detour on Metal3, a signal net a wire on TopMetal1, and VDD a stripe on TopMetal2

source [file join [file dirname [info script]] pda setup.tcl]
source [file join [file dirname [info script]] check_lib.tcl]
read_check_layout [flow_env FLOW_CHECK_DB]
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# A short path added to a net's wire, starting at the lower left corner of the wire's box.
proc add_path {net layer length} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    flow_fail "[$net getName] has no wire"
  }
  set box [$wire getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set encoder [odb::dbWireEncoder]
  $encoder append $wire
  $encoder newPath [[ord::get_db_tech] findLayer $layer] ROUTED
  $encoder addPoint $x $y
  $encoder addPoint [expr {$x + [dbu $length]}] $y
  $encoder end
  puts "added [format %.0f $length] um on $layer to [$net getName]"
}

# The detour goes on a trunk net with a non-default rule where there is one, as such a net is the likeliest
# to pass before.
set clocks [clock_nets {clk_core clk_fe}]
set trunk ""
dict for {net info} $clocks {
  if {[lindex $info 1] ne "trunk" || [$net getWire] eq "NULL"} {
    continue
  }
  if {$trunk eq "" || ([$net getNonDefaultRule] ne "NULL" && [$trunk getNonDefaultRule] eq "NULL")} {
    set trunk $net
  }
}
if {$trunk eq ""} {
  flow_fail "no routed clock trunk net"
}
add_path $trunk Metal3 50.0

set signal ""
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" && ![dict exists $clocks $net]} {
    set signal $net
    break
  }
}
if {$signal eq ""} {
  flow_fail "no routed signal net"
}
add_path $signal TopMetal1 50.0

set stripe [odb::dbSWire_create [$block findNet VDD] ROUTED]
set core [$block getCoreArea]
odb::dbSBox_create $stripe [$tech findLayer TopMetal2] [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + [dbu 10.0]}] STRIPE
puts "added a TopMetal2 stripe to VDD"

write_db [flow_env FLOW_FAULT_DB]
