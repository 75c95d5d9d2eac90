# Timing ECO on the routed database of pda: last setup and hold repairs on extracted wires, then an
# incremental route of the nets that changed

source [file join [file dirname [info script]] setup_corners.tcl]
source [file join [file dirname [info script]] trunk_hold.tcl]
set extracted_input [flow_env FLOW_INPUT]
load_scenes [flow_env FLOW_INPUT]

set block [ord::get_db_block]

# wires
# Each scene takes its corner's extraction of the routed input, as sign-off does.
proc read_corner_parasitics {} {
  foreach scene $::scenes {
    set corner [lindex [split $scene _] end]
    read_spef -corner $scene [file join $::results spef [flow_env FLOW_INPUT].$corner.spef]
  }
}
read_corner_parasitics

# Every cell as it stands, so that new, resized and moved cells can be told apart afterwards.
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# repairs
global_route -start_incremental
set thinned [untie_buffers]
hold_spare_flops 1
repair_design_unheld {scan_en test_mode} -slew_margin 10 -case_ports
read_corner_parasitics
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 0.05
hold_spare_flops 0

# Only new and resized cells may move: the others are locked around the legalization.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets whose pins changed or moved lose their wires and are routed again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net $thinned {
  dict set touched [$net getName] $net
}
set removed 0
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set record [open [file join $reports eco.txt] w]
puts $record "cells before: [dict size $before], after: [llength [$block getInsts]], removed: $removed"
puts $record "nets routed again: [dict size $touched]"
close $record
puts [read [open [file join $reports eco.txt]]]

if {[dict size $touched]} {
  set held [hold_trunk_wires]
  detailed_route -output_drc [file join $reports eco_drc.rpt]
  release_trunk_wires $held
}

# fill and checks
# The ECO's cells were placed around locked ones, which may stand inside a padding, so the checks go without it.
set trunk_padding 0
route_clock_trunks
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
detailed_route -check_only
check_antennas -report_file [file join $reports eco_antennas.rpt]
check_macros
check_supplies

save_stage 9_eco
