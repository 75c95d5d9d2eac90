# Functional ECO on the final routed database of pda: the logic patch, new cells placed around fixed ones,
# incremental routing of the touched nets, fill and checks

source [file join [file dirname [info script]] setup_corners.tcl]
source [file join [file dirname [info script]] trunk_hold.tcl]
source [flow_env FLOW_PATCH]

read_db [flow_env FLOW_START_DB]
read_scenes 1
route_clock_trunks
set block [ord::get_db_block]

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    flow_fail "the patch names the cell $name, which the database lacks"
  }
  return $inst
}

# starting point
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental

# logic
# Nets of the removed gates and of the pins that change lose their wires; new nets get theirs.
set touched {}
foreach name $patch_removed {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
  odb::dbInst_destroy $inst
}

foreach entry $patch_added {
  lassign $entry name master_name pins
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    flow_fail "no cell $master_name in the libraries"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach pair $pins {
    lassign $pair pin net_name
    set net [find_net $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
    }
    [$inst findITerm $pin] connect $net
    dict set touched [$net getName] 1
  }
}

foreach entry $patch_connect {
  lassign $entry name pin net_name
  set iterm [[find_inst $name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  set net [find_net $net_name]
  if {$net eq "NULL"} {
    flow_fail "the patch connects $name/$pin to $net_name, which no cell drives"
  }
  $iterm connect $net
  dict set touched [$net getName] 1
}

# Nets that the patch left without a load or a driver are removed with their wires.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
  }
}
global_connect

# placement
# Each new cell starts at the middle of the placed pins that it joins; a cell that joins only new cells waits
# for them. Only the new cells are legalized.
set waiting [lmap entry $patch_added {find_inst [lindex $entry 0]}]
set placed_new {}
while {[llength $waiting]} {
  set still {}
  foreach inst $waiting {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst ne $inst && ([dict exists $before [$other_inst getName]] || [dict exists $placed_new $other_inst])} {
          lassign [center $other_inst] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {![llength $xs]} {
      lappend still $inst
      continue
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    $inst setLocation [lindex $xs [expr {[llength $xs] / 2}]] [lindex $ys [expr {[llength $ys] / 2}]]
    $inst setPlacementStatus PLACED
    dict set placed_new $inst 1
  }
  if {[llength $still] == [llength $waiting]} {
    flow_fail "new cells that join no placed cell: [lmap inst $still {$inst getName}]"
  }
  set waiting $still
}

set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    lappend locked $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
# The trunk cells' padding is a router's aid for new placements, not a rule that the locked cells meet.
set trunk_padding 0
route_clock_trunks
detailed_placement
foreach {inst status} $locked {
  $inst setPlacementStatus $status
}

set moved 0
foreach {inst status} $locked {
  if {[lindex [dict get $before [$inst getName]] 1] ne [$inst getLocation]} {
    incr moved
  }
}
if {$moved} {
  flow_fail "$moved cells of the start database moved"
}

# routing
dict for {name flag} $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

set record [open [file join $reports eco_functional.txt] w]
puts $record "cells before: [dict size $before], after: [llength [$block getInsts]]"
puts $record "cells added: [llength $patch_added], removed: [llength $patch_removed]"
puts $record "nets routed again: [dict size $touched]"
foreach name [lsort [dict keys $touched]] {
  puts $record "  $name"
}
close $record
puts [read [open [file join $reports eco_functional.txt]]]

set held [hold_trunk_wires]
detailed_route -output_drc [file join $reports eco_functional_drc.rpt]
release_trunk_wires $held

# fill and checks
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
detailed_route -check_only
check_antennas -report_file [file join $reports eco_functional_antennas.rpt]
check_macros
check_supplies

save_stage eco_functional
