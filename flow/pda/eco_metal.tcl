# Metal-only fix on the final database of release 1.5: spare pins joined to the cone, changed nets unrouted

source [file join [file dirname [info script]] setup.tcl]
source [flow_env FLOW_EDITS]

read_db [flow_env FLOW_START_DB]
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
    flow_fail "the edits name the cell $name, which the database lacks"
  }
  return $inst
}

set cells_before [llength [$block getInsts]]

# connections
# A pin leaves its old net, a tie net for a spare's input, and joins the net of the cone. Every net whose
# pins change loses its wires.
set touched {}
foreach name $eco_new_nets {
  if {[find_net $name] ne "NULL"} {
    flow_fail "the new net $name exists already"
  }
  odb::dbNet_create $block $name
}
# Spares and their tie nets stay dont_touch, except while their own pins change.
foreach entry $eco_connect {
  lassign $entry name pin net_name
  set inst [find_inst $name]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    flow_fail "$name has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
  }
  set net [find_net $net_name]
  if {$net eq "NULL"} {
    flow_fail "the edits join $name/$pin to $net_name, which the database lacks"
  }
  $iterm connect $net
  $inst setDoNotTouch $held
  dict set touched [$net getName] 1
}

foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  if {$drivers != 1} {
    flow_fail "net $name has $drivers drivers after the edits"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

if {[llength [$block getInsts]] != $cells_before} {
  flow_fail "the edits changed the number of cells"
}

set record [open [file join $reports eco_metal.txt] w]
puts $record "cells: $cells_before, none added, removed or moved"
puts $record "nets to route: [dict size $touched]"
foreach name [lsort [dict keys $touched]] {
  puts $record "  $name"
}
close $record
puts [read [open [file join $reports eco_metal.txt]]]

set touched_file [open [file join $results eco_metal_nets.txt] w]
puts $touched_file [join [lsort [dict keys $touched]] "\n"]
close $touched_file

save_stage eco_metal
file mkdir [file join $results mapped]
write_verilog [file join $results mapped pda.v]
