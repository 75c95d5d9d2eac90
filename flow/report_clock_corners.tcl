# Clock figures of the final layout at one corner: insertion delay, skew and the worst clock transition
# of each clock, on the flow's extraction of that corner

source [file join [file dirname [info script]] pda setup.tcl]
source [file join [file dirname [info script]] check_lib.tcl]
read_db [flow_env FLOW_CHECK_DB]
read_constraints
set_propagated_clock [all_clocks]
read_spef [flow_env FLOW_CHECK_SPEF]

set out [flow_env FLOW_REPORT]
report_clock_tree $out

# worst transition at any pin of each clock's nets, trunk and leaves
set worst {}
dict for {net info} [clock_nets {clk_core clk_fe}] {
  lassign $info clock kind
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet [get_full_name [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]]
    if {$pin eq ""} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {![dict exists $worst $clock] || $slew > [lindex [dict get $worst $clock] 0]} {
      dict set worst $clock [list $slew [get_full_name $pin]]
    }
  }
}
set file [open $out a]
dict for {clock entry} $worst {
  lassign $entry slew pin
  puts $file [format "%-9s worst clock transition %.3f ns at %s" $clock $slew $pin]
}
close $file
puts [read [open $out]]
