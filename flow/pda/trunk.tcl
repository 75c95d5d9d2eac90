# Clock trunk of pda drawn on planned tracks before any signal is routed
#
# Every net under the rule clock_trunk is drawn here on Metal5 and TopMetal1 at the rule's width. A net gets
# one Metal5 spine, and each of its pins reaches the spine by a stacked via up from its Metal1 pin, a short
# Metal5 stub to a TopMetal1 track and a TopMetal1 rib to the spine. The tracks are chosen clear of the
# supply straps, of the SRAMs' Metal5 straps and of the other trunk wires by the rule's spacing, so the
# router loads these wires as they are and never narrows them. A net that finds no free corridor is left to
# the router and listed.
#
# The trees below the trunk were balanced on estimated wires, which read the long trunk nets slower than
# their drawn wiring. The drawn trunk is therefore extracted, the trees are balanced again on it, and the
# trunk is planned and drawn again on the changed trees.

source [file join [file dirname [info script]] setup_corners.tcl]
source [file join [file dirname [info script]] clock_trees.tcl]
load_scenes [flow_env FLOW_INPUT]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set rule [$block findNonDefaultRule clock_trunk]
if {$rule eq "NULL"} {
  flow_fail "no rule clock_trunk in the design"
}

# layers, widths and spacings in database units
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  set layer($name) [$tech findLayer $name]
  set spacing($name) [$layer($name) getSpacing]
}
foreach name {Metal5 TopMetal1} {
  set layer_rule($name) [$rule getLayerRule $layer($name)]
  set half($name) [expr {[$layer_rule($name) getWidth] / 2}]
  set rule_spacing($name) [$layer_rule($name) getSpacing]
}
# The kit asks 0.24 um on Metal2 to Metal5 beside wires of 0.39 um and wider, such as the supply straps.
foreach name {Metal2 Metal3 Metal4} {
  set rule_spacing($name) [expr {max($spacing($name), $rule_spacing(Metal5))}]
}

# Grids: stacks stand where the Metal2 and Metal3 tracks cross and spines on Metal5 tracks. Ports stand on
# TopMetal1 tracks, but ribs on a grid of their own, a quarter of the least distance between the centres of
# two ribs (the rule's width and spacing, 4.92 um), so that two ribs can stand at that distance. On the
# TopMetal1 tracks (2.28 um) two ribs would stand three tracks (6.84 um) apart, too far for the ribs of the
# gated trees in the central channel. No signal is routed on TopMetal1.
proc grid_pattern {name axis} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $name]]
  lassign [$grid getGridPattern$axis 0] origin count step
  list $origin $count $step
}
lassign [grid_pattern Metal2 X] stack_x0 stack_xn stack_dx
lassign [grid_pattern Metal3 Y] stack_y0 stack_yn stack_dy
lassign [grid_pattern TopMetal1 X] rib_x0 track_xn track_dx
lassign [grid_pattern Metal5 Y] spine_y0 spine_yn spine_dy
foreach {name axis origin step} [list Metal4 X $stack_x0 $stack_dx Metal5 Y $stack_y0 $stack_dy] {
  lassign [grid_pattern $name $axis] other_origin other_count other_step
  if {$other_origin != $origin || $other_step != $step} {
    flow_fail "$name tracks are out of step with the stacks' grid"
  }
}

set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set rib_grid [expr {max(1, [$tech getManufacturingGrid])}]
set rib_dx [expr {((2 * $half(TopMetal1) + $rule_spacing(TopMetal1)) / 4 / $rib_grid) * $rib_grid}]
set rib_xn [expr {([$die xMax] - $rib_x0) / $rib_dx + 1}]

# vias of the stack and of the ribs, as lists of {layer x1 y1 x2 y2} about their origin
set stack_vias {Via1_XY_s Via2_YX_s Via3_XY_s Via4_YX}
set stack_vias_turned {Via1_YX_s Via2_YX_s Via3_XY_s Via4_YX}
set rib_via TopVia1EWNS
foreach name [concat $stack_vias $stack_vias_turned $rib_via] {
  set via [$tech findVia $name]
  if {$via eq "NULL"} {
    flow_fail "the technology has no via $name"
  }
  set tech_via($name) $via
  set boxes {}
  foreach box [$via getBoxes] {
    lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set via_boxes($name) $boxes
}

# least distance between the centres of two TopVia1 cuts, and the width of a rib's pad on Metal5
foreach box $via_boxes($rib_via) {
  lassign $box name x1 y1 x2 y2
  if {$name eq "TopVia1"} {
    set cut_pitch [expr {$y2 - $y1 + [[$tech findLayer TopVia1] getSpacing]}]
  } elseif {$name eq "Metal5"} {
    set pad_width [expr {$x2 - $x1}]
  }
}
if {![info exists cut_pitch] || ![info exists pad_width]} {
  flow_fail "$rib_via has no TopVia1 cut or no Metal5"
}
# Two ribs of one net may overlap, but their pads then stand side by side: a new rib keeps clear of the net's
# others by the cut spacing and by the Metal5 spacing between pads, or stands on one of them. On the ribs'
# grid that holds by itself, but a port's rib stands on a TopMetal1 track, off that grid.
set own_rib_gap [expr {max($cut_pitch, $pad_width + $rule_spacing(Metal5))}]

# shapes
# Every shape that a trunk wire must keep clear of, by layer in buckets of 8 um, each with its owner: a net
# name, or the name of what else it belongs to. Shapes of one net may touch; apart, they keep the spacing.
set bucket 8000
array set shapes {}

proc buckets {x1 y1 x2 y2} {
  set found {}
  for {set bx [expr {$x1 / $::bucket}]} {$bx <= $x2 / $::bucket} {incr bx} {
    for {set by [expr {$y1 / $::bucket}]} {$by <= $y2 / $::bucket} {incr by} {
      lappend found "$bx,$by"
    }
  }
  return $found
}

proc add_shape {layer x1 y1 x2 y2 owner} {
  foreach key [buckets $x1 $y1 $x2 $y2] {
    lappend ::shapes($layer,$key) [list $x1 $y1 $x2 $y2 $owner]
  }
}

# Whether a shape of owner would stand too near any stored shape: spacing from others' shapes, and from the
# owner's own unless the two touch. From a supply strap a rib keeps the kit's TopMetal1 spacing (1.64 um),
# should the rule ask for more.
set supply_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supply_nets [$net getName]
  }
}
proc blocked {layer x1 y1 x2 y2 owner spacing {own_spacing 0}} {
  lassign $::die_box die_x1 die_y1 die_x2 die_y2
  if {$x1 < $die_x1 || $y1 < $die_y1 || $x2 > $die_x2 || $y2 > $die_y2} {
    return 1
  }
  foreach key [buckets [expr {$x1 - $spacing}] [expr {$y1 - $spacing}] [expr {$x2 + $spacing}] [expr {$y2 + $spacing}]] {
    if {![info exists ::shapes($layer,$key)]} {
      continue
    }
    foreach shape $::shapes($layer,$key) {
      lassign $shape sx1 sy1 sx2 sy2 other
      if {$other eq $owner} {
        if {$sx1 <= $x2 && $x1 <= $sx2 && $sy1 <= $y2 && $y1 <= $sy2} {
          continue
        }
        set gap $own_spacing
      } elseif {$layer eq "TopMetal1" && $other in $::supply_nets} {
        set gap [expr {min($spacing, $::spacing(TopMetal1))}]
      } else {
        set gap $spacing
      }
      if {$x1 - $gap < $sx2 && $sx1 < $x2 + $gap && $y1 - $gap < $sy2 && $sy1 < $y2 + $gap} {
        if {$other ne $owner} {
          dict incr ::blockers $other
        }
        return 1
      }
    }
  }
  return 0
}

# Shapes of the plan being tried are kept apart, so that a failed try can be taken back: each entry adds
# a shape or takes one away.
set trial {}
set blockers {}
proc drop_shape {layer x1 y1 x2 y2 owner} {
  foreach key [buckets $x1 $y1 $x2 $y2] {
    set list $::shapes($layer,$key)
    set index [lsearch -exact $list [list $x1 $y1 $x2 $y2 $owner]]
    set ::shapes($layer,$key) [lreplace $list $index $index]
  }
}

proc try_shape {layer x1 y1 x2 y2 owner} {
  add_shape $layer $x1 $y1 $x2 $y2 $owner
  lappend ::trial [list add $layer $x1 $y1 $x2 $y2 $owner]
}

proc try_drop {layer x1 y1 x2 y2 owner} {
  drop_shape $layer $x1 $y1 $x2 $y2 $owner
  lappend ::trial [list drop $layer $x1 $y1 $x2 $y2 $owner]
}

proc undo_trial {} {
  foreach entry [lreverse $::trial] {
    set shape [lassign $entry action]
    if {$action eq "add"} {
      drop_shape {*}$shape
    } else {
      add_shape {*}$shape
    }
  }
  set ::trial {}
}

# fixed shapes: supply straps and their vias, SRAM pins and obstructions, ports
set trunk_layers {Metal2 Metal3 Metal4 Metal5 TopMetal1}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        foreach shape [$box getViaBoxes] {
          set name [[$shape getTechLayer] getName]
          if {$name in $trunk_layers} {
            add_shape $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [$net getName]
          }
        }
      } elseif {[[$box getTechLayer] getName] in $trunk_layers} {
        add_shape [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$net getName]
      }
    }
  }
}

proc placed_box {inst box} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [$inst getLocation] left bottom
  set x1 [$box xMin]
  set y1 [$box yMin]
  set x2 [$box xMax]
  set y2 [$box yMax]
  switch [$inst getOrient] {
    R0 { }
    MX { lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2 }
    MY { lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2 }
    R180 {
      lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
      lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
    }
    default { flow_fail "[$inst getName] stands in [$inst getOrient], which the trunk does not take" }
  }
  list [expr {$left + $x1}] [expr {$bottom + $y1}] [expr {$left + $x2}] [expr {$bottom + $y2}]
}

foreach inst [macro_insts] {
  set master [$inst getMaster]
  foreach box [$master getObstructions] {
    set name [[$box getTechLayer] getName]
    if {$name in $trunk_layers} {
      add_shape $name {*}[placed_box $inst $box] [$inst getName]
    }
  }
  foreach iterm [$inst getITerms] {
    set owner [expr {[$iterm getNet] eq "NULL" ? [$inst getName] : [[$iterm getNet] getName]}]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set name [[$box getTechLayer] getName]
        if {$name in $trunk_layers} {
          add_shape $name {*}[placed_box $inst $box] $owner
        }
      }
    }
  }
}

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set name [[$box getTechLayer] getName]
      if {$name in $trunk_layers} {
        add_shape $name [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$bterm getNet] getName]
      }
    }
  }
}

# trunk nets and their pins
# Each pin: {iterm-or-bterm kind x y vias reach others}, kind being driver, load or port. A stack is kept
# for every pin first, so that the stacks of the two pins of one buffer keep clear of each other. The other
# free points of the pin are tried in its plan where the first leads nowhere.
proc collect_pins {} {
  global block rib_x0 track_dx trunk_nets pins unplaced
  set trunk_nets {}
  foreach net [$block getNets] {
    set net_rule [$net getNonDefaultRule]
    if {$net_rule ne "NULL" && [$net_rule getName] eq "clock_trunk"} {
      lappend trunk_nets $net
    }
  }
  set pins {}
  set unplaced {}
  foreach net $trunk_nets {
    set name [$net getName]
    foreach bterm [$net getBTerms] {
      set found 0
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] eq "TopMetal1"} {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {($x - $rib_x0) % $track_dx} {
              flow_fail "port [$bterm getName] stands off the TopMetal1 tracks"
            }
            dict lappend pins $name [list $bterm port $x $y {} 0 {}]
            set found 1
          }
        }
      }
      if {!$found} {
        lappend unplaced "$name: port [$bterm getName] is not on TopMetal1"
      }
    }
    foreach iterm [$net getITerms] {
      set kind [expr {[$iterm isOutputSignal] ? "driver" : "load"}]
      set free_points {}
      foreach point [access_points $iterm] {
        lassign $point distance x y vias
        if {![stack_blocked $x $y $vias $name]} {
          lappend free_points [list $x $y $vias]
        }
      }
      if {[llength $free_points]} {
        lassign [lindex $free_points 0] x y vias
        foreach shape [stack_shapes $x $y $vias] {
          add_shape {*}$shape $name
        }
        dict lappend pins $name [list $iterm $kind $x $y $vias [reach $iterm] [lrange $free_points 1 end]]
      } else {
        lappend unplaced "$name: no free stack on [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}

proc snap_up {value origin step} {
  expr {$origin + (($value - $origin + $step - 1) / $step) * $step}
}

# Points of a Metal1 pin where a stack can stand: on the crossing of a Metal2 and a Metal3 track, with the
# first via's Metal1 inside one of the pin's shapes, nearest the middle of the pin first.
proc access_points {iterm} {
  global stack_x0 stack_dx stack_y0 stack_dy stack_vias stack_vias_turned via_boxes
  set inst [$iterm getInst]
  set rects {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "Metal1"} {
        lappend rects [placed_box $inst $box]
      }
    }
  }
  set pin_box [$iterm getBBox]
  set middle_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set middle_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set points {}
  foreach vias [list $stack_vias $stack_vias_turned] {
    foreach box [set via_boxes([lindex $vias 0])] {
      if {[lindex $box 0] eq "Metal1"} {
        lassign $box layer ex1 ey1 ex2 ey2
      }
    }
    foreach rect $rects {
      lassign $rect x1 y1 x2 y2
      for {set x [snap_up [expr {$x1 - $ex1}] $stack_x0 $stack_dx]} {$x + $ex2 <= $x2} {incr x $stack_dx} {
        for {set y [snap_up [expr {$y1 - $ey1}] $stack_y0 $stack_dy]} {$y + $ey2 <= $y2} {incr y $stack_dy} {
          lappend points [list [expr {abs($x - $middle_x) + abs($y - $middle_y)}] $x $y $vias]
        }
      }
    }
  }
  # A pin too short for any crossing, such as a clock gate's clock input (0.44 um high against the Metal3
  # pitch of 0.42 um, less the first via's enclosure), takes its stack on a Metal2 track at the height of the
  # pin's middle, on the manufacturing grid. Its Metal3 and Metal5 shapes then stand between two tracks.
  if {![llength $points]} {
    set grid [expr {max(1, [[ord::get_db_tech] getManufacturingGrid])}]
    foreach vias [list $stack_vias $stack_vias_turned] {
      foreach box [set via_boxes([lindex $vias 0])] {
        if {[lindex $box 0] eq "Metal1"} {
          lassign $box layer ex1 ey1 ex2 ey2
        }
      }
      foreach rect $rects {
        lassign $rect x1 y1 x2 y2
        set low [expr {$y1 - $ey1}]
        set high [expr {$y2 - $ey2}]
        set y [expr {(min(max($middle_y, $low), $high) / $grid) * $grid}]
        if {$y < $low} {
          incr y $grid
        }
        if {$y > $high} {
          continue
        }
        for {set x [snap_up [expr {$x1 - $ex1}] $stack_x0 $stack_dx]} {$x + $ex2 <= $x2} {incr x $stack_dx} {
          lappend points [list [expr {abs($x - $middle_x) + abs($y - $middle_y)}] $x $y $vias]
        }
      }
    }
  }
  lsort -integer -index 0 $points
}

# Shapes of a stack at x y, above Metal1.
proc stack_shapes {x y vias} {
  set found {}
  foreach via $vias {
    foreach box $::via_boxes($via) {
      lassign $box name x1 y1 x2 y2
      if {$name in {Metal2 Metal3 Metal4 Metal5}} {
        lappend found [list $name [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
      }
    }
  }
  return $found
}

proc stack_blocked {x y vias owner} {
  foreach shape [stack_shapes $x $y $vias] {
    lassign $shape name x1 y1 x2 y2
    if {[blocked $name $x1 $y1 $x2 $y2 $owner $::rule_spacing($name) $::spacing($name)]} {
      return 1
    }
  }
  return 0
}

# How far a pin's Metal5 may reach from its stack. The antenna rule allows Metal5 of 200 times a gate's area
# on an input while Metal5 is etched, and half of that is taken: a stub of 0.4 um width may then run 250 um
# for each um2 of gate. A driver's diffusion carries any length, and no stub runs longer than max_stub.
set max_stub 80000
proc reach {iterm} {
  if {[$iterm isOutputSignal]} {
    return $::max_stub
  }
  set gate 0.0
  set model [[$iterm getMTerm] getDefaultAntennaModel]
  if {$model ne "NULL"} {
    foreach entry [$model getGateArea] {
      set gate [expr {$gate + [lindex $entry 0]}]
    }
  }
  expr {min($::max_stub, int(250 * $gate * 1000))}
}

# corridors
# A pin's stub runs on Metal5 from its stack to a TopMetal1 track within its reach, whose rib runs to the
# spine. A load stands on the spine itself only together with the driver, since it would carry the whole
# spine at its gate while Metal5 is etched.
set new_rib_cost 4000
set spine_tries 400

proc rib_box {x y1 y2} {
  set half $::half(TopMetal1)
  list [expr {$x - $half}] [expr {min($y1, $y2) - $half}] [expr {$x + $half}] [expr {max($y1, $y2) + $half}]
}

proc line_box {x1 x2 y} {
  set half $::half(Metal5)
  list [expr {min($x1, $x2) - $half}] [expr {$y - $half}] [expr {max($x1, $x2) + $half}] [expr {$y + $half}]
}

proc pad_box {x y} {
  foreach box $::via_boxes($::rib_via) {
    lassign $box name x1 y1 x2 y2
    if {$name eq "Metal5"} {
      return [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
    }
  }
}

proc free {name box owner} {
  expr {![blocked $name {*}$box $owner $::rule_spacing($name) $::spacing($name)]}
}

proc column_box {x y1 y2} {
  set half $::half(Metal5)
  list [expr {$x - $half}] [expr {min($y1, $y2) - $half}] [expr {$x + $half}] [expr {max($y1, $y2) + $half}]
}

proc near_own_rib {x tracks} {
  foreach track $tracks {
    if {abs($track - $x) < $::own_rib_gap} {
      return 1
    }
  }
  return 0
}

# A stub and its rib for one pin, tried and kept on success: returns {layer x jog} of the rib, or "" if none
# is free. Where the driver sits on the spine, a short rib may stay on Metal5 and run upright, which keeps
# TopMetal1 tracks for the crowded places; Metal5 upright across many rows would cut the signals' tracks,
# so such ribs stay within max_upright.
#
# Where the stack's own row is taken on both sides, as among buffers of several trees placed side by side,
# the stub may first step up or down by up to max_jog Metal5 rows at the rule's width and run on that row
# (jog is then the row's y, else empty). A step to Metal4 would leave wire off the trunk layers.
set max_upright 15000
set max_jog 4
proc place_rib {owner pin spine_y tracks metal5} {
  global rib_x0 rib_dx rib_xn new_rib_cost stack_x0 stack_dx max_upright max_jog spine_dy
  lassign $pin object kind x y vias reach
  if {$kind eq "port"} {
    set candidates [list [list 0 TopMetal1 $x]]
  } else {
    set candidates {}
    set first [expr {max(0, ($x - $reach - $rib_x0 + $rib_dx - 1) / $rib_dx)}]
    set last [expr {min($rib_xn - 1, ($x + $reach - $rib_x0) / $rib_dx)}]
    for {set index $first} {$index <= $last} {incr index} {
      set track [expr {$rib_x0 + $index * $rib_dx}]
      if {[lsearch -exact $tracks $track] < 0 && [near_own_rib $track $tracks]} {
        continue
      }
      set cost [expr {abs($track - $x) + ($track in $tracks ? 0 : $new_rib_cost)}]
      lappend candidates [list $cost TopMetal1 $track]
    }
    if {$metal5 && abs($y - $spine_y) <= $max_upright} {
      set first [snap_up [expr {$x - $reach / 4}] $stack_x0 $stack_dx]
      for {set column $first} {$column <= $x + $reach / 4} {incr column $stack_dx} {
        lappend candidates [list [expr {abs($column - $x) + 2 * $new_rib_cost}] Metal5 $column]
      }
    }
    set candidates [lsort -integer -index 0 $candidates]
  }
  set jogs [list ""]
  if {$kind ne "port"} {
    for {set step 1} {$step <= $max_jog} {incr step} {
      foreach sign {1 -1} {
        set row [expr {$y + $sign * $step * $spine_dy}]
        if {abs($row - $spine_y) >= 2 * $spine_dy} {
          lappend jogs $row
        }
      }
    }
  }
  foreach jog $jogs {
    if {$jog ne ""} {
      set column [column_box $x $y $jog]
      if {![free Metal5 $column $owner]} {
        continue
      }
    }
    set stub_y [expr {$jog eq "" ? $y : $jog}]
    foreach candidate $candidates {
      lassign $candidate cost layer track
      if {$layer eq "Metal5"} {
        if {$jog ne ""} {
          continue
        }
        set stub [line_box $x $track $y]
        set rib [column_box $track $y $spine_y]
        if {![free Metal5 $stub $owner] || ![free Metal5 $rib $owner]} {
          continue
        }
        try_shape Metal5 {*}$stub $owner
        try_shape Metal5 {*}$rib $owner
        return [list Metal5 $track ""]
      }
      set rib [rib_box $track $stub_y $spine_y]
      if {![free TopMetal1 $rib $owner]} {
        continue
      }
      # A pad beside a jog's column, closer than the rule's spacing without touching it, leaves a notch.
      if {$jog ne ""} {
        set gap [expr {abs($track - $x) - $::pad_width / 2 - $::half(Metal5)}]
        if {$gap > 0 && $gap < $::rule_spacing(Metal5)} {
          continue
        }
      }
      if {$kind ne "port"} {
        set stub [line_box $x $track $stub_y]
        set pad [pad_box $track $stub_y]
        if {![free Metal5 $stub $owner] || ![free Metal5 $pad $owner]} {
          continue
        }
        if {$jog ne ""} {
          try_shape Metal5 {*}$column $owner
        }
        try_shape Metal5 {*}$stub $owner
        try_shape Metal5 {*}$pad $owner
      }
      try_shape TopMetal1 {*}$rib $owner
      return [list TopMetal1 $track $jog]
    }
  }
  return ""
}

# A stub and rib from the pin's kept stack, or else from one of its other points, whose stack then takes
# the kept one's place: returns {pin layer x} with the pin as it stands, or "".
proc place_pin {owner pin spine_y tracks metal5} {
  global spine_dy
  set rib [place_rib $owner $pin $spine_y $tracks $metal5]
  if {$rib ne ""} {
    return [concat [list $pin] $rib]
  }
  lassign $pin object kind x y vias reach others
  foreach point $others {
    lassign $point other_x other_y other_vias
    if {abs($other_y - $spine_y) < 2 * $spine_dy} {
      continue
    }
    set mark [llength $::trial]
    foreach shape [stack_shapes $x $y $vias] {
      try_drop {*}$shape $owner
    }
    if {![stack_blocked $other_x $other_y $other_vias $owner]} {
      foreach shape [stack_shapes $other_x $other_y $other_vias] {
        try_shape {*}$shape $owner
      }
      set moved [list $object $kind $other_x $other_y $other_vias $reach {}]
      set rib [place_rib $owner $moved $spine_y $tracks $metal5]
      if {$rib ne ""} {
        return [concat [list $moved] $rib]
      }
    }
    # back to the kept stack
    set undone [lrange $::trial $mark end]
    set ::trial [lrange $::trial 0 [expr {$mark - 1}]]
    set kept $::trial
    set ::trial $undone
    undo_trial
    set ::trial $kept
  }
  return ""
}

# The plan of a net at one spine row, or "" where it finds no room: {spine_y spine_x1 spine_x2 ribs}, ribs
# being {pin layer x}, with layer "" for a pin on the spine.
proc plan_at {name net_pins spine_y} {
  global spine_dy
  set ribs {}
  set tracks {}
  set xs {}
  # Pins whose stacks are on the spine's row sit on it, loads only beside the driver.
  set driver_on_spine 0
  foreach pin $net_pins {
    lassign $pin object kind x y
    if {$kind eq "driver" && $y == $spine_y} {
      set driver_on_spine 1
    }
  }
  set on_spine {}
  foreach pin $net_pins {
    lassign $pin object kind x y
    if {$kind eq "port"} {
      continue
    }
    if {$y == $spine_y && $driver_on_spine} {
      lappend ribs [list $pin "" $x ""]
      lappend xs $x
      lappend on_spine $object
    } elseif {abs($y - $spine_y) < 2 * $spine_dy} {
      set ::why "row of [pin_name $object]"
      return ""
    }
  }
  foreach pin $net_pins {
    lassign $pin object kind x y
    if {$object in $on_spine} {
      continue
    }
    set rib [place_pin $name $pin $spine_y $tracks $driver_on_spine]
    if {$rib eq ""} {
      set ::why [pin_name $object]
      return ""
    }
    lassign $rib pin layer track jog
    lappend ribs [list $pin $layer $track $jog]
    if {$layer eq "TopMetal1" && $track ni $tracks} {
      lappend tracks $track
    }
    lappend xs $track
  }
  set x1 [tcl::mathfunc::min {*}$xs]
  set x2 [tcl::mathfunc::max {*}$xs]
  # Ribs all on one TopMetal1 track meet there and need no spine.
  if {[llength $tracks] == 1 && [llength $xs] == [llength [lsearch -all -index 1 $ribs TopMetal1]]} {
    return [list $spine_y "" "" $ribs]
  }
  set spine [line_box $x1 $x2 $spine_y]
  set ::why spine
  if {![free Metal5 $spine $name]} {
    return ""
  }
  foreach track $tracks {
    if {![free Metal5 [pad_box $track $spine_y] $name]} {
      return ""
    }
  }
  try_shape Metal5 {*}$spine $name
  foreach track $tracks {
    try_shape Metal5 {*}[pad_box $track $spine_y] $name
  }
  list $spine_y $x1 $x2 $ribs
}

proc pin_name {object} {
  if {[string match *dbBTerm* $object]} {
    return [$object getName]
  }
  return "[[$object getInst] getName]/[[$object getMTerm] getName]"
}

# Spine rows nearest the pins' median first, by the rib length they cost.
proc spine_rows {net_pins} {
  global spine_y0 spine_dy spine_yn spine_tries
  set ys [lsort -integer [lmap pin $net_pins {lindex $pin 3}]]
  set middle [lindex $ys [expr {[llength $ys] / 2}]]
  set index [expr {($middle - $spine_y0) / $spine_dy}]
  set rows {}
  for {set step 0} {[llength $rows] < $spine_tries && $step < $spine_yn} {incr step} {
    foreach row [list [expr {$index + $step}] [expr {$index - $step}]] {
      if {$row < 0 || $row >= $spine_yn || ($step == 0 && [llength $rows])} {
        continue
      }
      set y [expr {$spine_y0 + $row * $spine_dy}]
      set cost 0
      foreach pin_y $ys {
        incr cost [expr {abs($pin_y - $y)}]
      }
      lappend rows [list $cost $y]
    }
  }
  # A row on the driver's stack saves its rib.
  foreach pin $net_pins {
    if {[lindex $pin 1] eq "driver"} {
      set y [lindex $pin 3]
      set cost [expr {-2 * $::new_rib_cost}]
      foreach pin_y $ys {
        incr cost [expr {abs($pin_y - $y)}]
      }
      lappend rows [list $cost $y]
    }
  }
  lmap row [lsort -integer -index 0 $rows] {lindex $row 1}
}

# The first spine row on which the whole net finds room, its shapes kept; "" and the causes otherwise.
proc plan_net {name} {
  set net_pins [dict get $::pins $name]
  set causes {}
  foreach spine_y [spine_rows $net_pins] {
    set ::trial {}
    set plan [plan_at $name $net_pins $spine_y]
    if {$plan ne ""} {
      set ::net_shapes($name) $::trial
      set ::trial {}
      return [list $plan {}]
    }
    dict incr causes $::why
    undo_trial
  }
  list "" [lrange [lsort -stride 2 -index 1 -integer -decreasing $causes] 0 5]
}

proc rip_up {name} {
  set ::trial $::net_shapes($name)
  undo_trial
  unset ::net_shapes($name)
  dict unset ::plans $name
}

# One pass over the nets in the order given. A net that finds no corridor takes up the corridors of the two
# trunk nets that blocked it most, which are planned again after it; no net is taken up more than twice, and
# the nets of kept never. Returns the nets left without a plan, with their causes in pass_causes.
proc plan_pass {queue kept} {
  global plans taken_up blockers spine_tries pass_causes
  set plans {}
  set taken_up {}
  set pass_causes {}
  set failed {}
  set rounds 0
  set limit [expr {4 * [llength $queue]}]
  while {[llength $queue] && $rounds < $limit} {
    incr rounds
    set queue [lassign $queue name]
    set blockers {}
    lassign [plan_net $name] plan causes
    if {$plan ne ""} {
      dict set plans $name $plan
      continue
    }
    set victims {}
    foreach {other count} [lsort -stride 2 -index 1 -integer -decreasing $blockers] {
      if {[dict exists $plans $other] && $other ni $kept && (![dict exists $taken_up $other] || [dict get $taken_up $other] < 2)} {
        lappend victims $other
      }
      if {[llength $victims] == 2} {
        break
      }
    }
    foreach other $victims {
      rip_up $other
      dict incr taken_up $other
    }
    if {[llength $victims]} {
      lassign [plan_net $name] plan causes
    }
    if {$plan ne ""} {
      dict set plans $name $plan
    } else {
      lappend failed $name
      lappend pass_causes "$name: no free corridor in $spine_tries spine rows, blocked at $causes"
    }
    set queue [concat $victims $queue]
  }
  foreach name $queue {
    lappend failed $name
    lappend pass_causes "$name: not planned within $rounds rounds"
  }
  return $failed
}

# Longest nets first, since they need the longest free corridors. A net left without a corridor goes to the
# front of the next pass, in which every net is planned again: planned first, it has the free tracks of the
# whole block to choose from, and no later net takes its corridor up (clk_core_free_channel, whose driver
# and three loads stand under one VSS strap, found none behind 258 other nets and one when planned first).
# Such nets stay first when the trunk is planned again after balancing.
set max_passes 3
set first {}
proc plan_trunk {} {
  global pins unplaced plans taken_up pass_causes max_passes first
  set order {}
  dict for {name net_pins} $pins {
    set xs [lmap pin $net_pins {lindex $pin 2}]
    set ys [lmap pin $net_pins {lindex $pin 3}]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[lsearch -glob $unplaced "$name:*"] < 0} {
      lappend order [list $span $name]
    }
  }
  set by_span [lmap entry [lsort -integer -decreasing -index 0 $order] {lindex $entry 1}]
  set first [lmap name $first {expr {$name in $by_span ? $name : [continue]}}]
  for {set pass 1} {1} {incr pass} {
    set queue [concat $first [lmap name $by_span {expr {$name in $first ? [continue] : $name}}]]
    set failed [plan_pass $queue $first]
    puts "trunk pass $pass: [dict size $plans] of [llength $by_span] nets planned, [dict size $taken_up] of them taken up and planned again"
    if {![llength $failed] || $pass == $max_passes} {
      break
    }
    foreach name [dict keys $plans] {
      rip_up $name
    }
    lappend first {*}[lmap name $failed {expr {$name in $first ? [continue] : $name}}]
  }
  set ::last_failed $failed
  lappend unplaced {*}$pass_causes
}

# drawing
# Each pin's stack, stub and rib, the spine and its pads, as ROUTED wire under the rule: FIXED wire stalls
# the router.
# Intervals merged where they touch, from a dict of line position to {from to} pairs.
proc merged {lines} {
  set found {}
  dict for {position spans} $lines {
    set spans [lsort -integer -index 0 $spans]
    lassign [lindex $spans 0] low high
    foreach span [lrange $spans 1 end] {
      lassign $span from to
      if {$from <= $high} {
        set high [expr {max($high, $to)}]
      } else {
        lappend found [list $position $low $high]
        lassign $span low high
      }
    }
    lappend found [list $position $low $high]
  }
  return $found
}

proc draw_net {net plan} {
  global layer layer_rule tech_via rib_via
  lassign $plan spine_y x1 x2 ribs
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }

  # rows and columns of Metal5, tracks of TopMetal1 and the vias between them
  set rows {}
  set stubs {}
  set columns {}
  set rib_spans {}
  set pads {}
  if {$x1 ne "" && $x2 > $x1} {
    dict lappend rows $spine_y [list $x1 $x2]
  }
  foreach entry $ribs {
    lassign $entry pin rib_layer track jog
    lassign $pin object kind x y vias
    if {$rib_layer eq ""} {
      continue
    }
    if {$jog ne ""} {
      dict lappend columns $x [list [expr {min($y, $jog)}] [expr {max($y, $jog)}]]
      set y $jog
    }
    if {$kind ne "port" && $track != $x} {
      dict lappend stubs "$track $y" $x
    }
    if {$rib_layer eq "Metal5"} {
      dict lappend columns $track [list [expr {min($y, $spine_y)}] [expr {max($y, $spine_y)}]]
      continue
    }
    dict lappend rib_spans $track [list $y $y]
    if {$kind ne "port"} {
      dict set pads "$track $y" 1
    }
    if {$x1 ne ""} {
      dict lappend rib_spans $track [list $spine_y $spine_y]
      dict set pads "$track $spine_y" 1
    }
  }
  # Stubs that all end on one row at one track meet on Metal5 between their stacks, and take no TopMetal1
  # pad, which alone would break TopMetal1's least width.
  set tracks {}
  set dropped {}
  dict for {track spans} $rib_spans {
    set ys [concat {*}$spans]
    set low [tcl::mathfunc::min {*}$ys]
    set high [tcl::mathfunc::max {*}$ys]
    if {$high > $low} {
      dict set tracks $track [list [list $low $high]]
    } else {
      dict unset pads "$track $low"
      lappend dropped "$track $low"
    }
  }
  dict for {point xs} $stubs {
    lassign $point track y
    if {$point ni $dropped} {
      lappend xs $track
    }
    dict lappend rows $y [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
  }

  # Two pads on one track closer than two cuts of TopVia1 may stand would break the cut spacing, as the
  # stacks of a clock gate (between two Metal3 tracks) and of a buffer of one net can on rows 0.1 um apart.
  # The upper one goes, and a Metal5 column joins its row to the pad below.
  set last_pad {}
  foreach point [lsort -integer -index 1 [lsort -integer -index 0 [dict keys $pads]]] {
    lassign $point x y
    if {[dict exists $last_pad $x] && $y - [dict get $last_pad $x] < $::cut_pitch} {
      dict unset pads $point
      dict lappend columns $x [list [dict get $last_pad $x] $y]
      incr ::pads_joined
      continue
    }
    dict set last_pad $x $y
  }

  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach entry $ribs {
    lassign $entry pin rib_layer track
    lassign $pin object kind x y vias
    if {$kind ne "port"} {
      $encoder newPath $layer(Metal1) ROUTED
      $encoder addPoint $x $y
      $encoder addITerm $object
      foreach via $vias {
        $encoder addTechVia $tech_via($via)
      }
    }
  }
  foreach row [merged $rows] {
    lassign $row y from to
    $encoder newPath $layer(Metal5) ROUTED $layer_rule(Metal5)
    $encoder addPoint $from $y
    $encoder addPoint $to $y
  }
  foreach column [merged $columns] {
    lassign $column x from to
    $encoder newPath $layer(Metal5) ROUTED $layer_rule(Metal5)
    $encoder addPoint $x $from
    $encoder addPoint $x $to
  }
  foreach point [dict keys $pads] {
    lassign $point x y
    $encoder newPath $layer(Metal5) ROUTED $layer_rule(Metal5)
    $encoder addPoint $x $y
    $encoder addTechVia $tech_via($rib_via)
  }
  # A rib's pad that stands beside a jog's column closer than the rule's spacing leaves a notch in the net's
  # own Metal5 beside the stub between them, which the rules forbid. The plan keeps a pin's pad clear of its
  # own jog, but not of another pin's, nor of a column that joins two pads. A second stub at the rule's width,
  # flush with the pad's edge on the column's side, fills it. (A patch would not do: the router's hand-back
  # of the held trunk turns it into narrow wire.)
  lassign [pad_box 0 0] pad_x1 pad_y1 pad_x2 pad_y2
  set half $::half(Metal5)
  foreach column [merged $columns] {
    lassign $column column_x from to
    foreach point [dict keys $pads] {
      lassign $point x y
      if {[expr {max($from - $half, $y + $pad_y1)}] >= [expr {min($to + $half, $y + $pad_y2)}]} {
        continue
      }
      set right_gap [expr {$x + $pad_x1 - ($column_x + $half)}]
      set left_gap [expr {$column_x - $half - ($x + $pad_x2)}]
      if {!(($right_gap > 0 && $right_gap < $::rule_spacing(Metal5)) || ($left_gap > 0 && $left_gap < $::rule_spacing(Metal5)))} {
        continue
      }
      # only where the column reaches past the pad, so that the second stub adds no step of its own
      set sides {}
      if {$from < $y && $from - $half <= $y + $pad_y1} {
        lappend sides [expr {$y + $pad_y1 + $half}]
      }
      if {$to > $y && $to + $half >= $y + $pad_y2} {
        lappend sides [expr {$y + $pad_y2 - $half}]
      }
      if {![llength $sides]} {
        puts "notch beside the jog of [$net getName] at [microns $column_x] [microns $y] um left open"
      }
      foreach fill_y $sides {
        $encoder newPath $layer(Metal5) ROUTED $layer_rule(Metal5)
        $encoder addPoint $column_x $fill_y
        $encoder addPoint $x $fill_y
        incr ::notches_filled
      }
    }
  }
  foreach column [merged $tracks] {
    lassign $column x from to
    if {$to > $from} {
      $encoder newPath $layer(TopMetal1) ROUTED $layer_rule(TopMetal1)
      $encoder addPoint $x $from
      $encoder addPoint $x $to
    }
  }
  $encoder end
}

# The trunk's cells stay where they are, and no repair resizes or rebuffers them, so their wires hold.
proc draw_trunk {} {
  global block reports plans unplaced trunk_nets
  set record [open [file join $reports clock_trunk_corridors.txt] w]
  puts $record [format "%-44s %6s %10s %21s  %s" net pins "spine y um" "spine x um" "rib tracks, x um"]
  set drawn 0
  set ::notches_filled 0
  set ::pads_joined 0
  dict for {name plan} $plans {
    set net [$block findNet $name]
    draw_net $net $plan
    incr drawn
    if {[odb::dbBoolProperty_find $net trunk_drawn] eq "NULL"} {
      odb::dbBoolProperty_create $net trunk_drawn 1
    }
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
      }
      $inst setDoNotTouch 1
    }
    lassign $plan spine_y x1 x2 ribs
    set tracks {}
    foreach rib $ribs {
      lassign $rib pin rib_layer track
      if {$rib_layer eq "TopMetal1"} {
        lappend tracks [format %.2f [microns $track]]
      } elseif {$rib_layer eq "Metal5"} {
        lappend tracks "[format %.2f [microns $track]] (Metal5)"
      }
    }
    set tracks [lsort -unique $tracks]
    set spine [expr {$x1 eq "" ? "none" : [format "%9.2f to %9.2f" [microns $x1] [microns $x2]]}]
    puts $record [format "%-44s %6d %10.2f %21s  %s" $name [llength $ribs] [microns $spine_y] $spine $tracks]
  }
  foreach line $unplaced {
    puts $record "left to the router: $line"
  }
  puts $record "trunk nets drawn: $drawn of [llength $trunk_nets]"
  close $record
  puts "trunk nets drawn: $drawn of [llength $trunk_nets], [llength $unplaced] left to the router"
  if {$::notches_filled} {
    puts "notches filled beside jogs: $::notches_filled"
  }
  if {$::pads_joined} {
    puts "pads joined to the pad below on their track: $::pads_joined"
  }
  foreach line $unplaced {
    puts "left to the router: $line"
  }
}

# Wires of the drawn trunk taken away, its cells free to change. The mark goes too, since a net that
# leaves the trunk's rule is routed as a signal from here on.
proc undraw_trunk {} {
  foreach net [[ord::get_db_block] getNets] {
    set mark [odb::dbBoolProperty_find $net trunk_drawn]
    if {$mark eq "NULL"} {
      continue
    }
    odb::dbProperty_destroy $mark
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $net setDoNotTouch 0
    foreach iterm [$net getITerms] {
      [$iterm getInst] setDoNotTouch 0
    }
  }
}

proc plan_and_draw {} {
  array unset ::shapes
  array set ::shapes $::fixed_shapes
  collect_pins
  plan_trunk
  draw_trunk
}

# balance on the drawn wiring
# Timing sees the drawn trunk nets as extracted and every other net as estimated from placement. Each tree
# whose middle arrival lies more than balance_tolerance after its clock's target loses the padding buffer at
# the head of its chain. The target is the latest tree without padding, which no change can make earlier. A
# tree before the target gains a buffer only where that leaves it no more than balance_tolerance after the
# target, judged by the step that its last change made and at least by twice the tolerance (one padding
# buffer adds 0.13 to 0.17 ns at the slow corner with its 24 um of wire). Where the trunk is planned anew
# round a new buffer, a step can reach twice that, and a tree put back and forth would end the rounds on
# either side of the target, its sinks perhaps the clock's latest. The insertion delay binds where the skew
# has room, so such a tree stays before the target.
set balance_rounds 6
set balance_tolerance 0.07
set spef [file join $results 7_trunk_drawn.spef]

proc tree_roots {} {
  set block [ord::get_db_block]
  set roots {}
  foreach net [$block getNets] {
    if {[regexp {^clk_(core_(free|spare)_(band_[ab]_(west|east)|channel)|fe_(free|spare))$} [$net getName]]} {
      lappend roots [$net getName]
    }
  }
  foreach inst [insts_of_master sg13g2_slgcp*] {
    lappend roots [[[$inst findITerm GCLK] getNet] getName]
  }
  return $roots
}

proc tree_clock {name} {
  set sink [lindex [tree_sinks [[ord::get_db_block] findNet $name]] 0]
  lindex [late_arrivals {*}$sink] 0
}

proc time_drawn_trunk {} {
  global spef
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[odb::dbBoolProperty_find $net trunk_drawn] ne "NULL" && [$net getWire] ne "NULL"} {
      lappend names [$net getName]
    }
  }
  estimate_parasitics -placement
  extract_parasitics -ext_model_file [flow_env FLOW_RCX] -allow_connection_faults
  write_spef -nets [get_nets $names] $spef
  read_spef $spef
}

set record [open [file join $reports trunk_balance.txt] w]
set fixed_shapes [array get shapes]
set before {}
set steps {}
for {set round 0} {1} {incr round} {
  plan_and_draw
  time_drawn_trunk
  set middles {}
  set target {}
  set counts {}
  foreach name [tree_roots] {
    set clock [tree_clock $name]
    set time [tree_middle $name]
    set pads [tree_pads $name]
    dict set middles $name [list $clock $time $pads]
    if {![llength $pads] && (![dict exists $target $clock] || $time > [dict get $target $clock])} {
      dict set target $clock $time
    }
  }
  puts $record "round $round: target [join [lmap {clock time} $target {format "%s %.3f ns" $clock $time}] ", "]"
  set changes {}
  dict for {name entry} $middles {
    lassign $entry clock time pads
    set off [expr {$time - [dict get $target $clock]}]
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] count earlier
      if {$count != [llength $pads]} {
        dict set steps $name [expr {max(2 * $balance_tolerance, abs($time - $earlier) / abs([llength $pads] - $count))}]
      }
    }
    dict set before $name [list [llength $pads] $time]
    set step [expr {[dict exists $steps $name] ? [dict get $steps $name] : 2 * $balance_tolerance}]
    set change ""
    set last [expr {$round == $balance_rounds}]
    if {!$last && $off > $balance_tolerance && [llength $pads]} {
      set change remove
    } elseif {!$last && $off + $step <= $balance_tolerance} {
      set change add
    }
    puts $record [format "  %-28s %-8s %.3f ns, %+.3f against the target, %d padding buffers, step %.3f %s" \
      $name $clock $time $off [llength $pads] $step $change]
    if {$change ne ""} {
      dict set changes $name $change
    }
  }
  if {![dict size $changes] || $round == $balance_rounds} {
    break
  }

  undraw_trunk
  dict for {name change} $changes {
    set pads [tree_pads $name]
    if {$change eq "remove"} {
      remove_buffers [[lindex $pads end] getName]
    } else {
      set head [expr {[llength $pads] ? [lindex $pads end] : [[[$block findNet $name] getFirstOutput] getInst]}]
      add_pad $name $head [pad_step $head]
    }
  }
  foreach net [$block getNets] {
    if {[string match *_padded* [$net getName]]} {
      $net setSigType CLOCK
    }
  }
  assign_trunk_rule {clk_core clk_fe}
  route_clock_trunks
  detailed_placement
}
# Where FLOW_TRUNK_REPLAN is 1, nets still without a corridor once the trees are balanced are planned again
# ahead of all others, and the whole trunk is drawn again on the same cells. A net that failed behind the
# nets kept first from earlier rounds, which it may not take up, then has the free tracks first (release 1.7:
# clknet_2_2__f__00462_, which found no corridor behind them). A net that then fails in its turn goes to the
# front of the next such plan, up to max_replans of them, and the plan that left the fewest nets without a
# corridor is drawn last. Left unset, such nets go to the router.
set max_replans 4
if {[flow_env FLOW_TRUNK_REPLAN 0] && [llength $last_failed]} {
  set best [list 1000000 ""]
  for {set replan 1} {$replan <= $max_replans && [llength $last_failed]} {incr replan} {
    puts $record "plan $replan again with [join $last_failed {, }] ahead of the others"
    undraw_trunk
    set first [concat $last_failed [lmap name $first {expr {$name in $last_failed ? [continue] : $name}}]]
    set order $first
    plan_and_draw
    puts $record "plan $replan again: [llength $last_failed] nets without a corridor"
    if {[llength $last_failed] < [lindex $best 0]} {
      set best [list [llength $last_failed] $order]
    }
  }
  if {[lindex $best 1] ne "" && [llength $last_failed] > [lindex $best 0]} {
    puts $record "drawn again as the plan that left [lindex $best 0] nets without a corridor"
    undraw_trunk
    set first [lindex $best 1]
    plan_and_draw
  }
}
close $record
report_clock_tree [file join $reports 7_trunk_clock.txt]

check_wiring
save_stage 7_trunk
