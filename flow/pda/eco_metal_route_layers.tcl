# Routing of a metal fix's nets on the fewest layers: the scratch session of eco_metal_route.tcl with the
# signal layers limited to Metal1 up to FLOW_TOP_LAYER, writing into FLOW_RESULTS.

source [file join [file dirname [info script]] setup.tcl]

# The router moves neighbouring wires and the drawn trunk whatever their wire type, and on a database read
# from an .odb it crashes in this set-up, so the session starts from the DEF.
foreach lef [flow_env FLOW_LEFS] {
  read_lef $lef
}
read_def [flow_env FLOW_INPUT_DEF]
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set routed {}
foreach name [split [string trim [read [open [flow_env FLOW_NETS]]]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    flow_fail "no net $name to route"
  }
  if {[$net getWire] ne "NULL"} {
    flow_fail "net $name still has wires"
  }
  dict set routed $name 1
}

# held wiring
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set shapes {}
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lappend shapes [list $via [expr {([$shape xMin] + [$shape xMax]) / 2}] [expr {([$shape yMin] + [$shape yMax]) / 2}]]
    } else {
      lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  odb::dbWire_destroy $wire
  set swire [odb::dbSWire_create $net ROUTED]
  foreach entry $shapes {
    if {[llength $entry] == 3} {
      lassign $entry via x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      lassign $entry layer x1 y1 x2 y2
      odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
    }
  }
  $net setSpecial
  lappend held $net
}
puts "nets held as special wiring: [llength $held], nets to route: [dict size $routed]"

# routing
# No diodes, tie cells or repair: each would add a base-layer cell.
set top [flow_env FLOW_TOP_LAYER]
set layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set last [lsearch -exact $layers $top]
if {$last < 1} {
  flow_fail "FLOW_TOP_LAYER is one of Metal2 to Metal5, not $top"
}
set_routing_layers -signal Metal1-$top
foreach {layer adjustment} {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15} {
  if {[lsearch -exact $layers $layer] <= $last} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
global_route -congestion_report_file [file join $reports eco_metal_congestion.rpt] -allow_congestion
set drc_report [file join $reports eco_metal_route_drc.rpt]
detailed_route -output_drc $drc_report
set antennas [check_antennas -report_file [file join $reports eco_metal_antennas.rpt]]
# The router writes one "violation type" entry for each violation that it leaves.
set drc 0
if {[file exists $drc_report]} {
  set drc [regexp -all -line {^\s*violation type} [read [open $drc_report]]]
}
if {![string is integer -strict $antennas]} {
  flow_fail "the antenna check gave no count: $antennas"
}
puts "trial Metal1-$top: $drc routing violations, $antennas antenna violations"

# Only the routed nets leave this session: the held nets go out without wires, and their wiring in the
# layout stays as it was.
foreach net $held {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
}
write_def [file join $results eco_metal_routed.def]
