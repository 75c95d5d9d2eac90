# Use of the layers above Metal5: TopMetal1 for clock trunks and supplies only, TopMetal2 for nothing

source [file join [file dirname [info script]] pda setup.tcl]
source [file join [file dirname [info script]] check_lib.tcl]
read_check_layout [flow_env FLOW_CHECK_DB]
set block [ord::get_db_block]

# A shape is above Metal5 when its layer, or the top layer of its via, has a higher routing level.
proc shape_layer {shape} {
  if {![$shape isVia]} {
    return [$shape getTechLayer]
  }
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  return [$via getTopLayer]
}

# Highest layer that each kind of net may use.
set allowed [dict create signal Metal5 clock Metal5 trunk TopMetal1 supply TopMetal1]
set clocks [clock_nets {clk_core clk_fe}]
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
set offenders {}
set counted [dict create signal 0 clock 0 trunk 0 supply 0]

foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    set kind supply
  } elseif {[dict exists $clocks $net]} {
    set kind [expr {[lindex [dict get $clocks $net] 1] eq "trunk" ? "trunk" : "clock"}]
  } else {
    set kind signal
  }
  dict incr counted $kind
  set limit [[[ord::get_db_tech] findLayer [dict get $allowed $kind]] getRoutingLevel]
  set above {}

  # routed wires
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $itr begin $wire
    while {[$itr next $shape]} {
      set layer [shape_layer $shape]
      if {[$layer getRoutingLevel] > $limit} {
        dict incr above [$layer getName]
      }
    }
  }

  # special wires and vias
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getRoutingLevel] > $limit} {
        dict incr above [$layer getName]
      }
    }
  }

  # block pins
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
          dict incr above "[$layer getName] pin"
        }
      }
    }
  }

  if {[dict size $above]} {
    lappend offenders [list [$net getName] $kind $above]
  }
}

# fill
set fill_above {}
foreach fill [$block getFills] {
  set layer [$fill getTechLayer]
  if {[$layer getRoutingLevel] > [[[ord::get_db_tech] findLayer TopMetal1] getRoutingLevel]} {
    dict incr fill_above [$layer getName]
  }
}
if {[dict size $fill_above]} {
  lappend offenders [list fill fill $fill_above]
}

puts "nets: [join [lmap {kind count} $counted {string cat "$count $kind"}] {, }]"
foreach offender [lrange $offenders 0 49] {
  lassign $offender name kind above
  set shapes [lmap {layer count} $above {string cat "$count on $layer"}]
  puts "above [dict get $allowed [expr {$kind eq "fill" ? "supply" : $kind}]]: $name ($kind), shapes [join $shapes {, }]"
}
set rule "signal and clock leaf nets up to Metal5, clock trunks and supplies up to TopMetal1"
if {[llength $offenders]} {
  puts "FAIL top_layers [llength $offenders] of [llength [$block getNets]] nets above their highest layer ($rule)"
  exit 1
}
puts "PASS top_layers no net above its highest layer ($rule)"
