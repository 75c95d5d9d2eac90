# Spare cells of pda: clusters on a grid over the standard-cell area, after global placement

source [file join [file dirname [info script]] setup.tcl]
load_stage [flow_env FLOW_INPUT]

set block [ord::get_db_block]
set db [ord::get_db]

# regions
# The west strip, both bands, the central channel, and band B east together with the empty southeast slot,
# whose output logic a grid over band B east alone leaves 226 um from a cluster.
proc box_of {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}
}
set core [$block getCoreArea]
lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {microns $value}] core_x0 core_y0 core_x1 core_y1
lassign [box_of u_hist_0_0.u_mem] west_x0 band_a_y1 west_x1 -
lassign [box_of u_hist_0_1.u_mem] - - - band_a_y0
lassign [box_of u_hist_1_0.u_mem] - band_b_y1 - -
lassign [box_of u_hist_1_1.u_mem] - - - band_b_y0
lassign [box_of u_fft_0.u_mem] east_x0 - east_x1 -
lassign [box_of u_acc.u_mem] - slot_y1 - -

set regions [list \
  west_strip [list $core_x0 $core_y0 $west_x0 $core_y1] \
  band_a_west [list $west_x0 $band_a_y0 $west_x1 $band_a_y1] \
  band_b_west [list $west_x0 $band_b_y0 $west_x1 $band_b_y1] \
  channel [list $west_x1 $core_y0 $east_x0 $core_y1] \
  band_a_east [list $east_x0 $band_a_y0 [expr {min($east_x1, $core_x1)}] $band_a_y1] \
  band_b_east [list $east_x0 $core_y0 [expr {min($east_x1, $core_x1)}] $slot_y1]]

# grid
# A region of W by H in n by m clusters leaves no point farther than W/2n + H/2m from its cluster. The
# fewest clusters within 195 um leave 5 um for legalization to move a cluster's centre.
set reach 195.0
set points {}
set record [open [file join $reports spares.txt] w]
foreach {region box} $regions {
  lassign $box x0 y0 x1 y1
  set width [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  set best {}
  for {set columns 1} {$columns <= 12} {incr columns} {
    for {set rows 1} {$rows <= 12} {incr rows} {
      set farthest [expr {$width / (2.0 * $columns) + $height / (2.0 * $rows)}]
      if {$farthest > $reach} {
        continue
      }
      set count [expr {$columns * $rows}]
      if {![llength $best] || $count < [lindex $best 0] || ($count == [lindex $best 0] && $farthest < [lindex $best 3])} {
        set best [list $count $columns $rows $farthest]
      }
    }
  }
  lassign $best count columns rows farthest
  puts $record [format "region %-12s %7.1f x %7.1f um: %d x %d clusters, pitch %5.1f x %5.1f um, farthest point %5.1f um" \
    $region $width $height $columns $rows [expr {$width / $columns}] [expr {$height / $rows}] $farthest]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend points [list $region [expr {$x0 + ($column + 0.5) * $width / $columns}] [expr {$y0 + ($row + 0.5) * $height / $rows}]]
    }
  }
}

# SRAM pin edges
# Pins lie on the bottom edge in R0 and on the top edge in MX. A cluster within 200 um of an edge also holds
# two of the hold repair's delay cells, since a new term on an SRAM input needs 0.36 to 0.48 ns of hold.
set edges {}
foreach inst [macro_insts] {
  lassign [box_of [$inst getName]] x0 y0 x1 y1
  lappend edges [list $x0 $x1 [expr {[$inst getOrient] eq "MX" ? $y1 : $y0}]]
}
proc edge_distance {x y} {
  set nearest 1e30
  foreach edge $::edges {
    lassign $edge x0 x1 edge_y
    set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0.0)}]
    set nearest [expr {min($nearest, $dx + abs($y - $edge_y))}]
  }
  return $nearest
}

# cluster contents
# Drive 1 of the kinds that the netlist uses most, and the design's scan flop.
set mix {
  inv sg13g2_inv_1 2
  nand2 sg13g2_nand2_1 2
  nor2 sg13g2_nor2_1 2
  and2 sg13g2_and2_1 1
  or2 sg13g2_or2_1 1
  xnor2 sg13g2_xnor2_1 1
  mux2 sg13g2_mux2_1 1
  aoi21 sg13g2_a21oi_1 1
  oai21 sg13g2_o21ai_1 1
  dff sg13g2_sdfrbpq_1 2
}
set delay_mix {dly sg13g2_dlygate4sd3_1 2}
set tie_low_count 4
set tie_fanout 8

# registers by location, for each spare flop's clock and reset
set registers {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    lassign [center $inst] x y
    lappend registers [list $inst $x $y]
  }
}
proc nearest_register {x y {clock ""}} {
  set best ""
  set distance 1e30
  foreach entry $::registers {
    lassign $entry inst rx ry
    set d [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$d >= $distance} {
      continue
    }
    if {$clock ne ""} {
      if {[clock_of $inst] ne $clock} {
        continue
      }
      set reset [[$inst findITerm RESET_B] getNet]
      if {$reset eq "NULL" || [$reset getFirstOutput] eq "NULL"} {
        continue
      }
      if {[string match sg13g2_tie* [[[[$reset getFirstOutput] getInst] getMaster] getName]]} {
        continue
      }
    }
    set best $inst
    set distance $d
  }
  return $best
}

set scan_en [$block findNet scan_en]
set row_height 3.78
set row_width 24.0

# clusters
set cluster 0
set kinds {}
set spare_area 0.0
set clocks {}
foreach point $points {
  lassign $point region x y
  incr cluster
  set cells {}
  set inputs {}
  set contents $mix
  set near_edge [expr {[edge_distance $x $y] <= 200.0}]
  if {$near_edge} {
    lappend contents {*}$delay_mix
  }
  foreach {kind master count} $contents {
    for {set index 1} {$index <= $count} {incr index} {
      set inst [odb::dbInst_create $block [$db findMaster $master] spare_${cluster}_${kind}_$index]
      lappend cells $inst
      dict incr kinds $kind
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && ($kind ne "dff" || $pin eq "D")} {
          lappend inputs $iterm
        }
      }
    }
  }

  # ties: every input low, at most eight to a tie cell; the tie-high cell keeps its slots free
  if {[llength $inputs] > $tie_low_count * $tie_fanout} {
    flow_fail "cluster $cluster has [llength $inputs] inputs to tie"
  }
  for {set index 1} {$index <= $tie_low_count} {incr index} {
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] spare_${cluster}_tielo_$index]
    set net [odb::dbNet_create $block spare_${cluster}_tielo_${index}_net]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $inputs [expr {($index - 1) * $tie_fanout}] [expr {$index * $tie_fanout - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    lappend cells $tie
  }
  lappend cells [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] spare_${cluster}_tiehi_1]
  dict incr kinds tielo $tie_low_count
  dict incr kinds tiehi

  # flops: the nearest register's clock, free-running, and that clock's synchronized reset
  set dx [dbu $x]
  set dy [dbu $y]
  set clock [clock_of [nearest_register $dx $dy]]
  set reset [[[nearest_register $dx $dy $clock] findITerm RESET_B] getNet]
  dict incr clocks $clock 2
  foreach inst $cells {
    if {[string match *_dff_* [$inst getName]]} {
      [$inst findITerm CLK] connect [$block findNet $clock]
      [$inst findITerm RESET_B] connect $reset
      [$inst findITerm SCE] connect $scan_en
    } else {
      $inst setDoNotTouch 1
    }
  }

  # placement: rows of about 24 um around the grid point, for legalization to settle
  set offset 0.0
  set row 0
  foreach inst $cells {
    set width [microns [[$inst getMaster] getWidth]]
    set spare_area [expr {$spare_area + $width * [microns [[$inst getMaster] getHeight]]}]
    if {$offset + $width > $row_width} {
      set offset 0.0
      incr row
    }
    $inst setLocation [dbu [expr {$x - $row_width / 2 + $offset}]] [dbu [expr {$y + ($row - 1) * $row_height}]]
    $inst setPlacementStatus PLACED
    set offset [expr {$offset + $width}]
  }
  puts $record [format "cluster %2d %-12s at (%7.1f, %7.1f) um, %s, %2d cells%s" $cluster $region $x $y $clock \
    [llength $cells] [expr {$near_edge ? ", delay cells" : ""}]]
}
global_connect

set cells 0
dict for {kind count} $kinds {
  incr cells $count
}
set total_area [std_cell_area]
puts $record [format "spares: %d clusters, %d cells, %.0f um^2, %.2f%% of standard-cell area" $cluster $cells \
  $spare_area [expr {100.0 * $spare_area / $total_area}]]
puts $record "by kind: [join [lmap {kind count} $kinds {format "%s %d" $kind $count}] ", "]"
puts $record "spare flops by clock: [join [lmap {clock count} $clocks {format "%s %d" $clock $count}] ", "]"
close $record
puts [read [open [file join $reports spares.txt]]]

save_stage 4_spares
