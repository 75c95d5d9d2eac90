# Copy of a routed layout in which one net into a clock gate is routed at minimum width on Metal2 and Metal3,
# for the clock-layer check's own test: such a net lies above the last buffer level, so the check must
# measure it and fail

source [file join [file dirname [info script]] pda setup.tcl]
source [file join [file dirname [info script]] check_lib.tcl]
read_check_layout [flow_env FLOW_CHECK_DB]
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# the first routed clock net with a clock gate's clock input among its loads
set victim ""
dict for {net info} [clock_nets {clk_core clk_fe}] {
  if {[$net getWire] eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_clock_gate [$iterm getInst]] && [[$iterm getMTerm] getName] eq "CLK"} {
      set victim $net
      break
    }
  }
  if {$victim ne ""} {
    break
  }
}
if {$victim eq ""} {
  flow_fail "no routed clock net into a clock gate"
}

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list $x $y
}

# Its wiring is replaced by a minimum-width path from the driver to each load: Metal3 across, Metal2 up or down.
set driver [$victim getFirstOutput]
lassign [pin_point $driver] x0 y0
odb::dbWire_destroy [$victim getWire]
set wire [odb::dbWire_create $victim]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
set length 0
foreach iterm [$victim getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  lassign [pin_point $iterm] x y
  if {$x != $x0} {
    $encoder newPath [$tech findLayer Metal3] ROUTED
    $encoder addPoint $x0 $y0
    $encoder addPoint $x $y0
    incr length [expr {abs($x - $x0)}]
  }
  if {$y != $y0} {
    $encoder newPath [$tech findLayer Metal2] ROUTED
    $encoder addPoint $x $y0
    $encoder addPoint $x $y
    incr length [expr {abs($y - $y0)}]
  }
}
$encoder end
puts [format "rerouted %s at minimum width on Metal2 and Metal3, %.0f um" [$victim getName] [microns $length]]

write_db [flow_env FLOW_FAULT_DB]
