# Scan stitching by location: chains 0 to 6 on clk_core, 7 on clk_fe

source [file join [file dirname [info script]] setup.tcl]
load_stage [flow_env FLOW_INPUT]

set block [ord::get_db_block]
set core_chains {0 1 2 3 4 5 6}
set fe_chains {7}

# flops by clock
set flops {}
set clock {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    lappend flops $inst
    dict set clock $inst [clock_of $inst]
  }
}

# Synchronizer pairs stay together, first stage then second, so that the first stage's output reaches
# only the second stage and no chain ends on it.
set second_of [synchronizer_pairs $flops $clock]
set paired {}
dict for {first second} $second_of {
  dict set paired $second 1
}

# Units in serpentine order: columns from west to east, up one column and down the next.
proc serpentine {units column_width} {
  set keyed {}
  foreach unit $units {
    lassign [center [lindex $unit 0]] x y
    set column [expr {$x / $column_width}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $key $unit]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}
}

proc units_of {clock_name} {
  upvar flops flops clock clock second_of second_of paired paired
  set units {}
  foreach inst $flops {
    if {[dict get $clock $inst] ne $clock_name || [dict exists $paired $inst]} {
      continue
    }
    if {[dict exists $second_of $inst]} {
      lappend units [list $inst [dict get $second_of $inst]]
    } else {
      lappend units [list $inst]
    }
  }
  return $units
}

# Cut the ordered units into chains of nearly equal length.
proc split_chains {units count} {
  set total 0
  foreach unit $units {
    incr total [llength $unit]
  }
  set chains {}
  set chain {}
  set done 0
  foreach unit $units {
    lappend chain {*}$unit
    incr done [llength $unit]
    if {$done >= $total * ([llength $chains] + 1) / $count && [llength $chains] < $count - 1} {
      lappend chains $chain
      set chain {}
    }
  }
  lappend chains $chain
  return $chains
}

proc port_x {name} {
  [[[ord::get_db_block] findBTerm $name] getBBox] xMin
}

# Core chains are dealt out from west to east in the order of their scan_in pins, so each starts near its pin.
# Columns of 70 um hold some 300 flops each, so that neighbours in a chain stay a few rows apart.
set column_width [dbu 70.0]
set order [lsort -integer -command {apply {{a b} {expr {[port_x scan_in\[$a\]] - [port_x scan_in\[$b\]]}}}} $core_chains]
set chains {}
foreach index $order chain [split_chains [serpentine [units_of clk_core] $column_width] [llength $core_chains]] {
  dict set chains $index $chain
}
foreach index $fe_chains chain [split_chains [serpentine [units_of clk_fe] $column_width] [llength $fe_chains]] {
  dict set chains $index $chain
}

# Removes the net and, going upstream, every cell that then drives nothing.
proc remove_dead_cone {net} {
  set nets [list $net]
  set gone {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $gone $net] || [llength [$net getBTerms]]} {
      continue
    }
    set drivers {}
    set readers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr readers
      } else {
        lappend drivers [$iterm getInst]
      }
    }
    if {$readers} {
      continue
    }
    foreach inst $drivers {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    dict set gone $net 1
  }
}

# stitch
set dead {}
set record [open [file join $reports scan_chains.txt] w]
foreach index [lsort -integer [dict keys $chains]] {
  set chain [dict get $chains $index]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  foreach inst $chain {
    set scd [$inst findITerm SCD]
    if {[$scd getNet] ne "NULL"} {
      $scd disconnect
    }
    $scd connect $net
    set net [net_of [$inst findITerm Q]]
  }

  # The output was tied low in the RTL. The tie cell and its buffers go once nothing else reads them.
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$old ne "NULL"} {
    if {[$old getName] eq [$scan_out getName]} {
      $old rename "scan_out_${index}_tie"
    }
    lappend dead $old
  }

  set first [lindex $chain 0]
  set last [lindex $chain end]
  puts $record "chain $index: [dict get $clock $first], [llength $chain] flops, from [$first getName] to [$last getName]"
}
foreach net [lsort -unique $dead] {
  remove_dead_cone $net
}

puts $record "synchronizer pairs kept together: [dict size $second_of]"
close $record
puts [read [open [file join $reports scan_chains.txt]]]

# Walk every chain from its scan_in to its scan_out.
set seen 0
foreach index [lsort -integer [dict keys $chains]] {
  set wanted [expr {$index in $core_chains ? "clk_core" : "clk_fe"}]
  set walked [trace_chain $index]
  foreach inst $walked {
    if {[dict get $clock $inst] ne $wanted} {
      flow_fail "chain $index reaches [$inst getName] on [dict get $clock $inst]"
    }
  }
  if {[dict exists $second_of [lindex $walked end]]} {
    flow_fail "chain $index ends on the synchronizer stage [[lindex $walked end] getName]"
  }
  incr seen [llength $walked]
}
if {$seen != [llength $flops]} {
  flow_fail "the chains hold $seen of [llength $flops] scan flops"
}

save_stage 5_scan_stitch
write_verilog [file join $results 5_scan_stitch.v]
