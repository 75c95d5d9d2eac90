# The timing views read back by the timer: the Liberty models, the netlist for LVS, or the netlist with one
# corner's SPEF and one mode's SDC

proc figure {command} {
  with_output_to_variable text $command
  lindex $text end
}

if {[info exists env(HANDOFF_MODELS)]} {
  foreach model $env(HANDOFF_MODELS) {
    read_liberty $model
    set cell [get_lib_cells [file rootname [file tail $model]]/pda]
    set roles {}
    foreach arcs [concat {*}[get_timing_edges -of_objects $cell]] {
      dict incr roles [$arcs role]
    }
    puts [format "Liberty: %s, %d timing arc sets (%s)" [get_full_name $cell] [tcl::mathop::+ {*}[dict values $roles]] \
      [join [lmap {role count} $roles {format "%d %s" $count $role}] ", "]]
  }
  exit
}

foreach lib $env(HANDOFF_LIBS) {
  read_liberty $lib
}

if {[info exists env(HANDOFF_LVS_NETLIST)]} {
  read_verilog $env(HANDOFF_LVS_NETLIST)
  link_design pda
  puts [format "LVS netlist: %s, %d instances, %d ports, supplies %s" [file tail $env(HANDOFF_LVS_NETLIST)] \
    [llength [get_cells *]] [llength [get_ports *]] [lmap port [get_ports -quiet {VDD VSS}] {get_full_name $port}]]
  exit
}

read_verilog $env(HANDOFF_NETLIST)
link_design pda
read_spef $env(HANDOFF_SPEF)
set pda_corner $env(HANDOFF_ROLE)
read_sdc $env(HANDOFF_SDC)
with_output_to_variable annotation {report_parasitic_annotation}
regexp {Found (\d+) unannotated} $annotation match unannotated
puts [format "netlist, SPEF, SDC: %s at %s, %d instances, %d drivers without parasitics, setup WNS %s ns, hold WNS %s ns" \
  [file tail $env(HANDOFF_SDC)] $pda_corner [llength [get_cells *]] $unannotated \
  [figure {report_worst_slack -max -digits 3}] [figure {report_worst_slack -min -digits 3}]]
