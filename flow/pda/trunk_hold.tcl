# Drawn clock trunk held as special wiring while the router works
#
# The detailed router takes up sound wires to make way where its first pass leaves violations, and it moved
# whole drawn trunk nets that way, narrowed, down to Metal3 and Metal4. While it routes, every net that the
# trunk stage drew is therefore special, its shapes special wires that the router keeps clear of and never
# moves. Afterwards the same shapes become its ordinary wiring again, which extraction reads.

proc drawn_trunk_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[odb::dbBoolProperty_find $net trunk_drawn] ne "NULL" && [$net getWire] ne "NULL"} {
      lappend found $net
    }
  }
  return $found
}

# Returns the held shapes by net: {via name x y} and {rect layer x1 y1 x2 y2}.
proc hold_trunk_wires {} {
  set held {}
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [drawn_trunk_nets] {
    set shapes {}
    set wire [$net getWire]
    $itr begin $wire
    while {[$itr next $shape]} {
      if {[$shape isVia]} {
        lappend shapes [list via [[$shape getTechVia] getName] \
          [expr {([$shape xMin] + [$shape xMax]) / 2}] [expr {([$shape yMin] + [$shape yMax]) / 2}]]
      } else {
        lappend shapes [list rect [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
    odb::dbWire_destroy $wire
    set swire [odb::dbSWire_create $net ROUTED]
    foreach entry $shapes {
      if {[lindex $entry 0] eq "via"} {
        lassign $entry kind name x y
        odb::dbSBox_create $swire [[ord::get_db_tech] findVia $name] $x $y NONE
      } else {
        lassign $entry kind name x1 y1 x2 y2
        odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $name] $x1 $y1 $x2 $y2 NONE
      }
    }
    $net setSpecial
    dict set held [$net getName] $shapes
  }
  puts "trunk nets held as special wiring: [dict size $held]"
  return $held
}

# Each rectangle goes back as a path of its own at the rule's width, with the default extension of half a
# width at both ends; each via as a path of one point.
proc release_trunk_wires {held} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  dict for {name shapes} $held {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    set rule [$net getNonDefaultRule]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach entry $shapes {
      if {[lindex $entry 0] eq "via"} {
        lassign $entry kind via_name x y
        set via [$tech findVia $via_name]
        $encoder newPath [$via getBottomLayer] ROUTED
        $encoder addPoint $x $y
        $encoder addTechVia $via
        continue
      }
      lassign $entry kind layer_name x1 y1 x2 y2
      set layer [$tech findLayer $layer_name]
      set width [expr {min($x2 - $x1, $y2 - $y1)}]
      set half [expr {$width / 2}]
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule ne "NULL" && [$layer_rule getWidth] == $width} {
        $encoder newPath $layer ROUTED $layer_rule
      } else {
        $encoder newPath $layer ROUTED
      }
      if {$x2 - $x1 >= $y2 - $y1} {
        set y [expr {($y1 + $y2) / 2}]
        $encoder addPoint [expr {$x1 + $half}] $y
        $encoder addPoint [expr {$x2 - $half}] $y
      } else {
        set x [expr {($x1 + $x2) / 2}]
        $encoder addPoint $x [expr {$y1 + $half}]
        $encoder addPoint $x [expr {$y2 - $half}]
      }
    }
    $encoder end
  }
  puts "trunk nets given back their wiring: [dict size $held]"
}
