# Flow's slack on each port path that sign-off lists for one mode and corner, read as flow/pda/timing.tcl
# reads a routed stage

source [file join [file dirname [info script]] lib.tcl]

set results [flow_env FLOW_RESULTS]
set stage [flow_env FLOW_INPUT]
set corner [flow_env FLOW_CORNER]

set libs [flow_env [dict get {slow FLOW_LIBS typ FLOW_TYP_LIBS fast FLOW_FAST_LIBS} $corner]]
foreach lib $libs {
  read_liberty $lib
}
read_db [file join $results $stage.odb]
set spef [file join $results spef $stage.$corner.spef]
read_spef $spef
read_clocked_constraints [signoff_constraints [file join $results $stage.def] $spef $libs [flow_env FLOW_SDC] \
  [file join [flow_env FLOW_REPORTS] ${stage}_ports_$corner]]

# Sign-off's facts list the worst path of every endpoint with its startpoint. A port path starts at an
# input port or ends at an output port.
proc port_or_pin {name} {
  if {[string first / $name] < 0} {
    return [get_ports $name]
  }
  sta::find_pin $name
}

set facts [open [flow_env FLOW_SIGNOFF_FACTS]]
set out [open [flow_env FLOW_PORT_PATHS] w]
set count 0
foreach line [split [read $facts] \n] {
  lassign [split $line \t] kind side role on_port slack end start
  if {$kind ne "slack" || (!$on_port && [string first / $start] >= 0)} {
    continue
  }
  set from [port_or_pin $start]
  set through [expr {[string first / $start] < 0 ? "-from" : "-through"}]
  set path [lindex [find_timing_paths $through $from -to [port_or_pin $end] -path_delay $side] 0]
  if {$path eq ""} {
    flow_fail "no $side path from $start to $end"
  }
  puts $out [join [list $corner $side $role $start $end $slack [format %.6f [get_property $path slack]]] \t]
  incr count
}
close $facts
close $out
puts "port paths: $count at $corner"
