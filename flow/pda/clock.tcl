# Clock tree of pda: the clk_core trunk and its taps, trees below them, the SRAM clock pins, then repair

source [file join [file dirname [info script]] setup_corners.tcl]
source [file join [file dirname [info script]] clock_trees.tcl]
read_db [file join $results [flow_env FLOW_INPUT].odb]
read_scenes 0

set block [ord::get_db_block]
set trunk_master sg13g2_buf_16

# A buffer placed by hand, from a net to a new net of its own. The net takes the name, the buffer the name
# with _buffer, since a netlist can't give a net and a cell one name.
proc add_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $output
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  list [microns $x] [microns $y]
}

# Registers behind a sink of a root net: the flop itself, or those that a clock gate drives.
proc registers_behind {inst} {
  if {![is_clock_gate $inst]} {
    return [list $inst]
  }
  set found {}
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$load isInputSignal]} {
      lappend found [$load getInst]
    }
  }
  return $found
}

proc centroid {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [center $inst] ix iy
    set x [expr {$x + [microns $ix]}]
    set y [expr {$y + [microns $iy]}]
  }
  list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

# SRAM clock pins
# They leave the clock nets here and are hung on the register tree once it stands, each from a leaf buffer
# of its own, so that macros and registers share one skew window.
set sram_pins {}
foreach inst [macro_insts] {
  foreach pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    lappend sram_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}

# regions of the taps
set west_edge [microns [[[$block findInst u_hist_0_1.u_mem] getBBox] xMax]]
set east_edge [microns [[[$block findInst u_fft_1.u_mem] getBBox] xMin]]
set middle [microns [[[$block findInst u_hist_0_1.u_mem] getBBox] yMin]]
set centre_x [expr {($west_edge + $east_edge) / 2}]

proc region_of {x y} {
  global west_edge east_edge middle
  set band [expr {$y >= $middle ? "a" : "b"}]
  if {$x < $west_edge} {
    return band_${band}_west
  } elseif {$x > $east_edge} {
    return band_${band}_east
  }
  return channel
}
set regions {band_a_west band_a_east band_b_west band_b_east channel}

# sinks of each root by region
set clk_core [$block findNet clk_core]
set clk_fe [$block findNet clk_fe]
set gates {}
set free {}
set spares {}
foreach {net key} [list $clk_core core $clk_fe fe] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lassign [center $inst] x y
    set group [expr {$key eq "core" ? [region_of [microns $x] [microns $y]] : "fe"}]
    if {[is_clock_gate $inst]} {
      dict lappend gates $group $iterm
    } elseif {[is_spare $inst]} {
      dict lappend spares $group $iterm
    } else {
      dict lappend free $group $iterm
    }
  }
}

# A tap drives the clock gates of its region and one buffer over the free registers, whose tree can be
# delayed to meet the deeper gated trees without delaying them too. Spare flops get a buffer and a tree of
# their own, so that no spare shares a leaf with an SRAM or a DOUT capture register.
proc build_tap {name master x y input group} {
  global gates free spares
  set tap [add_buffer $name $master $x $y $input]
  if {[dict exists $gates $group]} {
    foreach iterm [dict get $gates $group] {
      $iterm disconnect
      $iterm connect $tap
    }
  }
  if {[dict exists $free $group]} {
    set registers [lmap iterm [dict get $free $group] {$iterm getInst}]
    lassign [centroid $registers] free_x free_y
    set root [add_buffer [string map {tap free} $name] $master $free_x $free_y $tap]
    foreach iterm [dict get $free $group] {
      $iterm disconnect
      $iterm connect $root
    }
  }
  if {[dict exists $spares $group]} {
    lassign [centroid [lmap iterm [dict get $spares $group] {$iterm getInst}]] spare_x spare_y
    set root [add_buffer [string map {tap spare} $name] $master $spare_x $spare_y $tap]
    foreach iterm [dict get $spares $group] {
      $iterm disconnect
      $iterm connect $root
    }
  }
  return $tap
}

# clk_core trunk
# The root stands by the clock pin in the south-west corner and drives one buffer at the centre of the
# central channel. That buffer drives one long wire to each tap, at the centre of the registers that the
# tap serves. A buffer for each tap at the centre would stack their pins, where the router can't keep the
# rule's width.
set port_x [microns [[[lindex [$clk_core getBTerms] 0] getBBox] xMin]]
set root_y [expr {[microns [[$block getCoreArea] yMin]] + 4.0}]
set trunk [add_buffer clk_core_root $trunk_master [expr {$port_x - 12.0}] $root_y $clk_core]
set branch [add_buffer clk_core_centre $trunk_master $centre_x $middle $trunk]
set trunk_nets [list $trunk $branch]
set record [open [file join $reports clock_trunk.txt] w]
foreach region $regions {
  set sinks {}
  foreach kind {gates free} {
    if {[dict exists [set $kind] $region]} {
      lappend sinks {*}[dict get [set $kind] $region]
    }
  }
  if {![llength $sinks]} {
    continue
  }
  set registers {}
  foreach iterm $sinks {
    lappend registers {*}[registers_behind [$iterm getInst]]
  }
  lassign [centroid $registers] tap_x tap_y
  build_tap clk_core_tap_$region $trunk_master $tap_x $tap_y $branch $region
  puts $record [format "tap %-12s at (%7.1f, %7.1f) um: %3d sinks, %5d registers" $region $tap_x $tap_y \
    [llength $sinks] [llength $registers]]
}
close $record

# clk_fe has no trunk: a root by its pin, and a tap at the front end's gates.
set fe_registers {}
foreach iterm [concat [dict get $gates fe] [dict get $free fe]] {
  lappend fe_registers {*}[registers_behind [$iterm getInst]]
}
lassign [centroid $fe_registers] fe_x fe_y
set fe_port_x [microns [[[lindex [$clk_fe getBTerms] 0] getBBox] xMin]]
set fe_root [add_buffer clk_fe_root $trunk_master [expr {$fe_port_x - 12.0}] [expr {$root_y + 8.0}] $clk_fe]
build_tap clk_fe_tap sg13g2_buf_8 $fe_x $fe_y $fe_root fe

# Trunk nets keep to TopMetal1 (vertical) and Metal5 (horizontal) at twice their least width. On TopMetal1
# the rule takes the kit's spacing (1.64 um), so that two such wires stand 4.92 um between centres; the trunk
# stage draws them off the TopMetal1 tracks at that distance. On Metal5 it takes the 0.24 um that the kit asks
# beside wires of 0.39 um and wider.
create_ndr -name clock_trunk -width {Metal5 0.40 TopMetal1 3.28} -spacing {Metal5 0.24 TopMetal1 1.64}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
route_clock_trunks
global_connect
detailed_placement

# trees below the taps
# Nets behind clock gates get a tree only when listed. Liberty's fanout limit of 8 binds clock nets too.
set tree_nets {}
foreach net [$block getNets] {
  if {[regexp {^clk_(core_(free|spare)_.*|fe_(free|spare))$} [$net getName]]} {
    lappend tree_nets [$net getName]
  }
}
foreach inst [insts_of_master sg13g2_slgcp*] {
  lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
}
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $tree_nets -sink_clustering_size 8 -max_skew 0.3

# The tree below the taps is routed as signals are.
route_clock_trunks

# Buffers and inverters of a tree, from its root net down, with those that drive registers as the leaves;
# clock gates end the walk.
proc tree_leaves {net} {
  set leaves {}
  set todo [list $net]
  while {[llength $todo]} {
    set todo [lassign $todo net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
        continue
      }
      set output [[$inst getFirstOutput] getNet]
      set registers 0
      foreach load [$output getITerms] {
        if {[is_scan_flop [$load getInst]]} {
          incr registers
        }
      }
      if {$registers} {
        lappend leaves $inst
      } else {
        lappend todo $output
      }
    }
  }
  return $leaves
}

# SRAM clock pins on the tree
# Each pin gets a copy of the leaf buffer nearest to it, fed from that buffer's own input, so that it sits
# at the registers' depth of the tree. A leaf whose input net already drives the fanout limit is passed
# over: one more load there would have the net split below, which delays that whole branch by a level
# (run 016 put three history port-A pins on one such net, and its branch came 0.37 ns late in clk_fe).
# A speed grade may clock the core's SRAMs earlier than their capture registers, since the SRAM read binds
# and its inputs have setup to spare: FLOW_SRAM_CLOCK_ADVANCE feeds each core SRAM pin's buffer that many
# buffers further up its tree, where the net there has room, but never above the tree's root net, whose
# driver the balancing pads later. Left at 0, the pins sit at the registers' depth.
set sram_advance [flow_env FLOW_SRAM_CLOCK_ADVANCE 0]
proc feed_above {feed levels root} {
  for {set level 0} {$level < $levels && [$feed getName] ne $root} {incr level} {
    set driver [$feed getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set above [$input getNet]
    set loads [llength [lsearch -all [lmap load [$above getITerms] {$load isInputSignal}] 1]]
    if {$loads >= 8} {
      break
    }
    set feed $above
  }
  return $feed
}

set record [open [file join $reports clock_sram_pins.txt] w]
foreach entry $sram_pins {
  lassign $entry iterm clock
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  lassign [pin_xy $iterm] x y
  set root [expr {$clock eq "clk_core" ? "clk_core_free_[region_of $x $y]" : "clk_fe_free"}]
  set advance [expr {$clock eq "clk_core" ? $sram_advance : 0}]
  set nearest ""
  set distance 1e30
  set nearest_leaf ""
  set leaf_distance 1e30
  set nearest_any ""
  set any_distance 1e30
  foreach leaf [tree_leaves [$block findNet $root]] {
    lassign [center $leaf] leaf_x leaf_y
    set d [expr {abs([microns $leaf_x] - $x) + abs([microns $leaf_y] - $y)}]
    set feed [[$leaf findITerm A] getNet]
    set feed_loads [llength [lsearch -all [lmap load [$feed getITerms] {$load isInputSignal}] 1]]
    set output [[$leaf getFirstOutput] getNet]
    set leaf_loads [llength [lsearch -all [lmap load [$output getITerms] {$load isInputSignal}] 1]]
    if {$feed_loads < 8 && $d < $distance} {
      set nearest $leaf
      set distance $d
    }
    if {$leaf_loads < 8 && $d < $leaf_distance} {
      set nearest_leaf $leaf
      set leaf_distance $d
    }
    if {$d < $any_distance} {
      set nearest_any $leaf
      set any_distance $d
    }
  }
  # An advanced pin whose leaf feeds are all full takes the nearest leaf and a net above it with room, or
  # the root net itself, which is split for fanout below.
  if {$nearest eq "" && $advance > 0 && $nearest_any ne ""} {
    set leaf_feed [[$nearest_any findITerm A] getNet]
    if {[feed_above $leaf_feed $advance $root] ne $leaf_feed || [$leaf_feed getName] eq $root} {
      set nearest $nearest_any
      set distance $any_distance
    }
  }
  # Where every leaf's feed is full, the pin joins the registers on the nearest leaf with room instead.
  if {$nearest eq "" && $nearest_leaf ne ""} {
    $iterm connect [[$nearest_leaf getFirstOutput] getNet]
    puts $record [format "%-18s %s on %s, %.0f um from its pin" [$inst getName] $pin [$nearest_leaf getName] $leaf_distance]
    continue
  }
  if {$nearest eq ""} {
    flow_fail "no leaf buffer under $root for [$inst getName]/$pin"
  }
  # Pins lie on the bottom edge in R0 and on the top edge in MX; the buffer goes into the rows they face.
  set offset [expr {[$inst getOrient] eq "MX" ? 14.0 : -14.0}]
  set name "[string map {. _} [$inst getName]]_$pin"
  set leaf_feed [[$nearest findITerm A] getNet]
  set feed [feed_above $leaf_feed $advance $root]
  set net [add_buffer ${name}_leaf [[$nearest getMaster] getName] $x [expr {$y + $offset}] $feed]
  $iterm connect $net
  set above [expr {$feed ne $leaf_feed ? ", fed from [$feed getName]" : ""}]
  puts $record [format "%-18s %s from %s, %.0f um from its pin%s" [$inst getName] $pin [$nearest getName] $distance $above]
}
close $record
global_connect
detailed_placement

# Liberty's fanout limit of 8 binds clock nets, and the tree builder keeps to it only at the leaves. A net
# over it gets one buffer for each group of its loads, all of them, so that its branches stay even.
proc split_fanout {net limit master} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [center [$iterm getInst]] x y
      lappend loads [list $x $iterm]
    }
  }
  if {[llength $loads] <= $limit} {
    return 0
  }
  set groups [expr {([llength $loads] + $limit - 1) / $limit}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  set loads [lmap load [lsort -integer -index 0 $loads] {lindex $load 1}]
  set name [$net getName]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    lassign [centroid [lmap iterm $group {$iterm getInst}]] x y
    set pins [lmap iterm $group {pin_of [$iterm getInst] [[$iterm getMTerm] getName]}]
    insert_buffer -load_pins $pins -buffer_cell $master -location [list $x $y] \
      -buffer_name ${name}_split -net_name ${name}_split_net
  }
  return 1
}

foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [split_fanout $net 8 sg13g2_buf_8]} {
    puts "clock net [$net getName] split for fanout"
  }
}
foreach net [$block getNets] {
  if {[string match *_split* [$net getName]]} {
    $net setSigType CLOCK
  }
}
route_clock_trunks
detailed_placement

# Port budgets follow the tree from here on.
read_scenes 1
estimate_parasitics -placement

# balance
# The gated trees are deeper than those of the free registers. Each tree gets buffers ahead of its root
# buffer or clock gate until the middle of its arrivals is within 0.05 ns of the latest tree of its clock
# as it stood at the start. A buffer that would carry a tree past that is taken out again.
set fe_gated {}
foreach iterm [dict get $gates fe] {
  lappend fe_gated [[[[$iterm getInst] findITerm GCLK] getNet] getName]
}
proc clock_of_tree {name} {
  expr {[string match clk_fe* $name] || $name in $::fe_gated ? "clk_fe" : "clk_core"}
}

set middles {}
set target {}
foreach name $tree_nets {
  set time [tree_middle $name]
  dict set middles $name $time
  set clock [clock_of_tree $name]
  if {![dict exists $target $clock] || $time > [dict get $target $clock]} {
    dict set target $clock $time
  }
}
set tolerance 0.05
set heads {}
set steps {}
foreach name $tree_nets {
  set root [[[$block findNet $name] getFirstOutput] getInst]
  dict set heads $name $root
  dict set steps $name [pad_step $root]
}
set record [open [file join $reports clock_balance.txt] w]
dict for {clock time} $target {
  puts $record [format "%s: latest tree at %.3f ns" $clock $time]
}
set open_trees $tree_nets
for {set round 0} {$round < 16 && [llength $open_trees]} {incr round} {
  set padded {}
  foreach name $open_trees {
    if {[dict get $target [clock_of_tree $name]] - [dict get $middles $name] > $tolerance} {
      dict set padded $name [add_pad $name [dict get $heads $name] [dict get $steps $name]]
    }
  }
  detailed_placement
  estimate_parasitics -placement
  set open_trees {}
  dict for {name pad} $padded {
    set before [dict get $middles $name]
    set time [tree_middle $name]
    set limit [dict get $target [clock_of_tree $name]]
    if {$time > $limit + $tolerance} {
      remove_buffers $pad
      puts $record [format "round %2d: %-28s %.3f ns, a buffer more would give %.3f: left" $round $name $before $time]
    } else {
      dict set middles $name $time
      dict set heads $name [$block findInst $pad]
      lappend open_trees $name
      puts $record [format "round %2d: %-28s %.3f ns to %.3f" $round $name $before $time]
    }
  }
  estimate_parasitics -placement
}
close $record
foreach net [$block getNets] {
  if {[string match *_padded* [$net getName]]} {
    $net setSigType CLOCK
  }
}
route_clock_trunks
report_clock_tree [file join $reports 7_cts_clock_balanced.txt]

assign_trunk_rule {clk_core clk_fe}
route_clock_trunks

# scan chains in leaf order
# A scan link between two flops of one leaf buffer needs no hold cell: such links had 0.17 ns of hold slack
# or more in run 021, while 1,419 of the links between leaves carried hold cells. Each chain keeps its
# flops and its first and last units, and the units between are taken leaf by leaf, leaves in the order
# in which the chain first reaches them, which keeps them in the chain's stretch of the block. A flop whose
# output reaches nothing but the next flop's data input stays with it, so synchronizer pairs stay whole.
# Each scan data pin moves to the net that fed its new predecessor's old successor, so every net keeps one
# scan load and the chains keep their ports.
proc leaf_of {inst} {
  [[[$inst findITerm CLK] getNet] getFirstOutput] getInst
}

proc leaf_links {flops} {
  set links 0
  foreach inst [lrange $flops 0 end-1] next [lrange $flops 1 end] {
    if {[leaf_of $inst] eq [leaf_of $next]} {
      incr links
    }
  }
  return $links
}

set record [open [file join $reports scan_leaf_order.txt] w]
foreach index {0 1 2 3 4 5 6 7} {
  set flops [trace_chain $index]
  set units {}
  set unit {}
  foreach inst $flops next [concat [lrange $flops 1 end] [list ""]] {
    lappend unit $inst
    set reads {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
        lappend reads $iterm
      }
    }
    if {$next eq "" || [llength $reads] != 1 || [lindex $reads 0] ne [$next findITerm D]} {
      lappend units $unit
      set unit {}
    }
  }
  set groups {}
  foreach unit [lrange $units 1 end-1] {
    dict lappend groups [[leaf_of [lindex $unit 0]] getName] $unit
  }
  set ordered [lindex $units 0]
  dict for {leaf members} $groups {
    foreach unit $members {
      lappend ordered {*}$unit
    }
  }
  lappend ordered {*}[lindex $units end]

  set position {}
  set feeds {}
  foreach inst $flops {
    dict set position $inst [llength $feeds]
    lappend feeds [[$inst findITerm SCD] getNet]
  }
  foreach inst [lrange $ordered 1 end] {
    [$inst findITerm SCD] disconnect
  }
  foreach previous [lrange $ordered 0 end-1] inst [lrange $ordered 1 end] {
    [$inst findITerm SCD] connect [lindex $feeds [expr {[dict get $position $previous] + 1}]]
  }
  set traced [trace_chain $index]
  if {$traced ne $ordered} {
    flow_fail "scan chain $index does not follow its leaf order"
  }
  puts $record [format "chain %d: %d flops, links within a leaf %d before, %d after" $index [llength $flops] \
    [leaf_links $flops] [leaf_links $ordered]]
}
close $record
puts [read [open [file join $reports scan_leaf_order.txt]]]

# repair
# Both modes at both corners. scan_en and test_mode are held by case analysis in every mode, so their trees
# are repaired with it lifted. Hold is repaired first after global routing, once the trunk stage has timed
# and balanced the trees on the drawn trunk, which moved an SRAM clock pin from 2.96 to 2.14 ns. Hold cells
# added here on the estimated trunk stood on 1,419 scan links in run 021, whose launch and capture clocks
# ended within the same 0.073 ns as those of 2,123 links that needed none.
hold_spare_flops 1
repair_design_unheld {scan_en test_mode} -case_ports
repair_timing -setup
hold_spare_flops 0
detailed_placement
check_placement
check_macros
check_supplies

save_stage 7_cts
