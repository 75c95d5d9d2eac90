# Timing session of the final routed block at one corner, with sign-off's parasitics

source [file join [file dirname [info script]] .. lib.tcl]

foreach lib [flow_env HANDOFF_LIBS] {
  read_liberty $lib
}
read_db [flow_env HANDOFF_DB]
read_spef [flow_env HANDOFF_SPEF]

# A SPEF of another layout leaves nets without parasitics. Only drivers that reach nothing (the unused SRAM
# outputs) may stay unannotated.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
foreach name [lrange [split [string trim $text] \n] 1 end] {
  set name [string trim $name]
  if {[regexp {^Found } $name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net ne "" && [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    flow_fail "[flow_env HANDOFF_SPEF] leaves the net of $name without parasitics"
  }
}

# The SDC takes its derates from the corner's role, which is set as sign-off sets it, and counts the port
# budgets from the registers' mean clock arrival once the tree stands.
set SIGNOFF_CORNER [flow_env HANDOFF_CORNER]
set SIGNOFF_ROLE [flow_env HANDOFF_ROLE]
set clock_tree_built 1
with_output_to_variable text [list read_sdc [flow_env HANDOFF_SDC]]
puts -nonewline $text
if {[regexp {not found} $text]} {
  flow_fail "[flow_env HANDOFF_SDC] names objects that the design lacks"
}
set_propagated_clock [all_clocks]
