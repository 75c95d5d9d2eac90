# Holds a placed pda to its floorplan and scan targets, and exits non-zero if any of them fails

source [file join [file dirname [info script]] pda setup.tcl]
read_db [flow_env FLOW_CHECK_DB]
read_constraints

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0

proc expect {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    puts "FAIL: $message"
    incr ::failures
  } else {
    puts "ok: $message"
  }
}

# targets
set utilization 0.52
set utilization_tolerance 0.02
set aspect [expr {3.0 / 2.0}]
set site_width 0.48
set row_height 3.78
set sram_gap $row_height
set halo 10.0
set strip_share 0.16
set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist
set plan {
  u_hist_0_0 west north R0
  u_hist_0_1 west upper MX
  u_hist_1_0 west lower R0
  u_hist_1_1 west south MX
  u_fft_0    east north R0
  u_fft_1    east upper MX
  u_acc      east lower R0
}
set near 0.01

# outline and utilization
# Synthesis leaves no buffer (the floorplan removes its buffers) and no delay cell (they are not in its cell
# list), so every buffer and delay cell here is the layout's own: repair, the clock tree, hold, spare cells.
# The target counts the other cells and the SRAMs, within 2 points; the figure with the layout's cells is
# reported beside it.
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set core_area [expr {$core_width * $core_height}]
set logic 0.0
set layout_cells 0.0
set srams 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set srams [expr {$srams + $area}]
  } elseif {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_dlygate* [$master getName]]} {
    set layout_cells [expr {$layout_cells + $area}]
  } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
    set logic [expr {$logic + $area}]
  }
}
set used [expr {($logic + $srams) / $core_area}]
puts [format "utilization %.1f%% without the layout's %.0f um2 of buffers and delay cells, %.1f%% with them" \
  [expr {100 * $used}] $layout_cells [expr {100 * ($logic + $layout_cells + $srams) / $core_area}]]
expect {abs($used - $utilization) <= $utilization_tolerance} "utilization within 2 points of 52%"

# The die is the outline that the chip sees: 3:2 within one site across and one row up.
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
puts [format "die %.2f x %.2f um, %.0f um2, core %.2f x %.2f um" $die_width $die_height \
  [expr {$die_width * $die_height}] $core_width $core_height]
expect {abs($die_width - $aspect * $die_height) <= $site_width && abs($die_width / $aspect - $die_height) <= $row_height} \
  "die outline 3:2 within one site and one row"

# SRAMs, found by master and name
set found {}
foreach inst [insts_of_master $sram_master] {
  dict set found [string map {.u_mem ""} [$inst getName]] $inst
}
set planned [expr {[llength $plan] / 4}]
expect {[dict size $found] == $planned} "$planned SRAMs of $sram_master"

set west_x ""
set east_x ""
foreach {wrapper column row orientation} $plan {
  if {![dict exists $found $wrapper]} {
    expect 0 "$wrapper.u_mem is an instance of $sram_master"
    continue
  }
  set box [[dict get $found $wrapper] getBBox]
  set ${column}_x [microns [$box xMin]]
}
set sram_width [microns [[[ord::get_db] findMaster $sram_master] getWidth]]
set sram_height [microns [[[ord::get_db] findMaster $sram_master] getHeight]]
set core_x0 [microns [$core xMin]]
set core_x1 [microns [$core xMax]]
set core_y0 [microns [$core yMin]]
set core_y1 [microns [$core yMax]]

# columns and the widths between them
if {$west_x ne "" && $east_x ne ""} {
  set strip [expr {$west_x - $core_x0}]
  set channel [expr {$east_x - $west_x - $sram_width}]
  puts [format "west strip %.2f um, central channel %.2f um" $strip $channel]
  expect {abs($east_x + $sram_width - $core_x1) < $near} "east column flush with the east core edge"
  expect {abs($strip + 2 * $sram_width + $channel - $core_width) < $near} "core width = strip + 2 columns + channel"
  expect {$strip >= $halo && $channel >= 2 * $halo} "strip and channel wider than the halos"
  expect {abs($strip / ($strip + $channel) - $strip_share) < 0.01} "strip takes a sixth of the spare width"
}

# rows, orientation and the edge that the pins face
set middle ""
foreach {wrapper column row orientation} $plan {
  if {$wrapper eq "u_hist_0_1"} {
    set middle [microns [[[dict get $found $wrapper] getBBox] yMin]]
  }
}
set row_y [dict create north [expr {$core_y1 - $sram_height}] south $core_y0]
if {$middle ne ""} {
  dict set row_y upper $middle
  dict set row_y lower [expr {$middle - $sram_gap - $sram_height}]
  expect {abs($middle - ($core_y0 + $core_y1) / 2) < 3.78} "upper middle row at mid-height"
}

# The two middle rows of each column stand one row apart, since the SRAM's NWell and Metal2 reach its outline.
foreach {upper lower} {u_hist_0_1 u_hist_1_0 u_fft_1 u_acc} {
  if {![dict exists $found $upper] || ![dict exists $found $lower]} {
    continue
  }
  set gap [microns [expr {[[[dict get $found $upper] getBBox] yMin] - [[[dict get $found $lower] getBBox] yMax]}]]
  expect {abs($gap - $sram_gap) < $near} [format "%s.u_mem %.2f um above %s.u_mem, one row apart" $upper $gap $lower]
}

# Pins of the SRAM, from its LEF: the edge they lie on in R0.
set pin_low 0
set pin_high 0
foreach mterm [[[ord::get_db] findMaster $sram_master] getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  set y [microns [[$mterm getBBox] yMin]]
  if {$y < $sram_height / 2} {
    incr pin_low
  } else {
    incr pin_high
  }
}
set r0_pins [expr {$pin_low > $pin_high ? "south" : "north"}]
expect {$pin_low == 0 || $pin_high == 0} "all signal pins of $sram_master on one edge ($r0_pins in R0)"

# The band each row faces: band A lies between the north and upper rows, band B between lower and south.
set faces {north south upper north lower south south north}
foreach {wrapper column row orientation} $plan {
  if {![dict exists $found $wrapper]} {
    continue
  }
  set inst [dict get $found $wrapper]
  set box [$inst getBBox]
  set x [expr {$column eq "west" ? $west_x : $east_x}]
  set name "$wrapper.u_mem"
  expect {abs([microns [$box xMin]] - $x) < $near && [dict exists $row_y $row] &&
          abs([microns [$box yMin]] - [dict get $row_y $row]) < $near} "$name in the $column column, $row row"
  expect {[$inst getOrient] eq $orientation} "$name in $orientation"
  set flipped [expr {[$inst getOrient] in {MX R180}}]
  set edge [expr {$flipped ^ ($r0_pins eq "south") ? "south" : "north"}]
  expect {$edge eq [dict get $faces $row]} "$name has its pins on the $edge edge, facing its band"
}

# halos: no row and no cell comes nearer an SRAM than the halo
set halo_dbu [dbu $halo]
foreach inst [macro_insts] {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo_dbu + 1}]
  set y0 [expr {[$box yMin] - $halo_dbu + 1}]
  set x1 [expr {[$box xMax] + $halo_dbu - 1}]
  set y1 [expr {[$box yMax] + $halo_dbu - 1}]
  set intruders 0
  foreach row_obj [$block getRows] {
    set row_box [$row_obj getBBox]
    if {[$row_box xMin] < $x1 && $x0 < [$row_box xMax] && [$row_box yMin] < $y1 && $y0 < [$row_box yMax]} {
      incr intruders
    }
  }
  expect {$intruders == 0} "no row within $halo um of [$inst getName]"
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set cell [$inst getBBox]
  foreach sram [macro_insts] {
    set box [$sram getBBox]
    if {[$cell xMin] < [$box xMax] + $halo_dbu - 1 && [$box xMin] - $halo_dbu + 1 < [$cell xMax] &&
        [$cell yMin] < [$box yMax] + $halo_dbu - 1 && [$box yMin] - $halo_dbu + 1 < [$cell yMax]} {
      incr intruders
    }
  }
}
expect {$intruders == 0} "no cell within the halo of an SRAM"

# pins
proc side_of {bterm} {
  set box [$bterm getBBox]
  set die [[ord::get_db_block] getDieArea]
  if {[$box xMin] <= [$die xMin]} {
    return west
  } elseif {[$box xMax] >= [$die xMax]} {
    return east
  } elseif {[$box yMin] <= [$die yMin]} {
    return south
  } elseif {[$box yMax] >= [$die yMax]} {
    return north
  }
  return inside
}

set mid_y [expr {[microns [$die yMax]] / 2}]
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set side [side_of $bterm]
  set box [$bterm getBBox]
  switch -glob -- $name {
    s_axis_* {
      set rule "s_axis_* on the west edge at mid-height"
      set good [expr {$side eq "west" && abs([microns [$box yMin]] - $mid_y) < 60}]
    }
    m_axis_* {
      set rule "m_axis_* on the east edge"
      set good [expr {$side eq "east"}]
    }
    clk_* {
      set rule "clocks on the south edge within 100 um of the south-west corner"
      set good [expr {$side eq "south" && [microns [$box xMax]] <= 100}]
    }
    default {
      set rule "resets, scan and test ports on the south edge"
      set good [expr {$side eq "south"}]
    }
  }
  dict lappend misplaced $rule
  if {!$good} {
    dict lappend misplaced $rule $name
  }
}
dict for {rule names} $misplaced {
  expect {![llength $names]} "$rule[expr {[llength $names] ? " (not: $names)" : ""}]"
}

# power grid: supply pins on TopMetal1, nothing on TopMetal2
foreach net {VDD VSS} {
  set layers {}
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        dict set layers [[$shape getTechLayer] getName] 1
      }
    }
  }
  expect {[dict keys $layers] eq "TopMetal1"} "$net pins on TopMetal1 alone"
}
set top_metal2 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "TopMetal2"} {
        incr top_metal2
      }
    }
  }
}
expect {$top_metal2 == 0} "no supply wire on TopMetal2"

# routing layers
set tech [ord::get_db_tech]
set lowest [$block getMinRoutingLayer]
set highest [$block getMaxRoutingLayer]
set names {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    dict set names [$layer getRoutingLevel] [$layer getName]
  }
}
expect {[dict exists $names $lowest] && [dict get $names $lowest] eq "Metal1" &&
        [dict exists $names $highest] && [dict get $names $highest] eq "Metal5"} "signal routing on Metal1 to Metal5"

# scan chains
set flops {}
set clock {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    lappend flops $inst
    dict set clock $inst [clock_of $inst]
  } elseif {[dict exists [scan_twins] [[$inst getMaster] getName]]} {
    expect 0 "[$inst getName] is a scan flop"
  }
}
set first_stages [synchronizer_pairs $flops $clock]
set chained 0
foreach index {0 1 2 3 4 5 6 7} {
  set wanted [expr {$index == 7 ? "clk_fe" : "clk_core"}]
  if {[catch {trace_chain $index} chain]} {
    expect 0 "scan chain $index runs from scan_in\[$index\] to scan_out\[$index\]"
    continue
  }
  set clocks [lsort -unique [lmap inst $chain {dict get $clock $inst}]]
  expect {$clocks eq $wanted} "scan chain $index: [llength $chain] flops on $wanted"
  expect {![dict exists $first_stages [lindex $chain end]]} "scan chain $index ends on no synchronizer's first stage"
  incr chained [llength $chain]
}
expect {$chained == [llength $flops]} "every scan flop in a chain ($chained of [llength $flops])"

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: passed"
