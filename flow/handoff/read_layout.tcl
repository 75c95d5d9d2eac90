# The layout views read back: the abstract as a macro beside the kit's, and the DEF on the kit's cells

source [file join [file dirname [info script]] .. lib.tcl]

foreach lef [flow_env HANDOFF_LEFS] {
  read_lef $lef
}
read_lef [flow_env HANDOFF_LEF]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

set master [[ord::get_db] findMaster pda]
if {$master eq "NULL"} {
  flow_fail "[flow_env HANDOFF_LEF] holds no macro pda"
}
set obstructions {}
foreach box [$master getObstructions] {
  dict incr obstructions [[$box getTechLayer] getName]
}
set supplies [lmap mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} continue
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  format "%s %s on %s" [$mterm getName] [$mterm getSigType] [join [lsort -unique $layers] /]
}]
puts [format "LEF: macro pda, class %s, %.2f x %.2f um, %d pins (%s), obstructions on %s" [$master getType] \
  [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}] \
  [llength [$master getMTerms]] [join $supplies ", "] \
  [join [lmap {layer count} $obstructions {format "%s (%d)" $layer $count}] ", "]]

read_def [flow_env HANDOFF_DEF]
set block [ord::get_db_block]
set die [$block getDieArea]
puts [format "DEF: design %s, die %.2f x %.2f um, %d instances, %d nets, %d pins" [$block getName] \
  [expr {double([$die dx]) / $units}] [expr {double([$die dy]) / $units}] \
  [llength [$block getInsts]] [llength [$block getNets]] [llength [$block getBTerms]]]
