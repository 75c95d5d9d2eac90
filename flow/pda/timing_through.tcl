# Worst setup and hold paths through the cells of an ECO, in one mode at one corner, on extracted wires

source [file join [file dirname [info script]] .. lib.tcl]

set results [flow_env FLOW_RESULTS]
set reports [flow_env FLOW_REPORTS]
set stage [flow_env FLOW_INPUT]
set corner [flow_env FLOW_CORNER]
set mode [file rootname [file tail [flow_env FLOW_SDC]]]

foreach lib [flow_env [dict get {slow FLOW_LIBS typ FLOW_TYP_LIBS fast FLOW_FAST_LIBS} $corner]] {
  read_liberty $lib
}
read_db [file join $results $stage.odb]
read_spef [file join $results spef $stage.$corner.spef]
read_clocked_constraints

set cells [get_cells [flow_env FLOW_THROUGH]]
if {![llength $cells]} {
  flow_fail "no cell matches [flow_env FLOW_THROUGH]"
}
set pins [get_pins -of_objects $cells -filter "direction == output"]

set file [file join $reports ${stage}_through_${mode}_${corner}.rpt]
set out [open $file w]
puts $out "pda, $stage, mode $mode, $corner corner, paths through [llength $cells] cells ([flow_env FLOW_THROUGH])\n"
close $out
report_checks -through $pins -path_delay max -fields {slew capacitance fanout} -digits 3 >> $file
report_checks -through $pins -path_delay min -fields {slew capacitance fanout} -digits 3 >> $file

proc slack_through {kind} {
  set path [lindex [find_timing_paths -through $::pins -path_delay $kind -sort_by_slack] 0]
  if {$path eq ""} {
    flow_fail "no $kind path through the ECO's cells"
  }
  list [format %.3f [get_property $path slack]] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]
}
lassign [slack_through max] setup setup_from setup_to
lassign [slack_through min] hold hold_from hold_to
puts [format "%-16s %-6s %-5s through %s: setup %s ns (%s to %s), hold %s ns (%s to %s)" $stage $mode $corner \
  [flow_env FLOW_THROUGH] $setup $setup_from $setup_to $hold $hold_from $hold_to]
