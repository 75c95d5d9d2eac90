# Constraints of one mode at one corner as the timer holds them, the clock arrival at each reference register
# of the port budgets, and the insertion delay of each clock

source [file join [file dirname [info script]] session.tcl]

set out [flow_env HANDOFF_OUT]
write_sdc -digits 6 $out.sdc

# rising-edge arrival at a pin, early and late
proc clock_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text match early late] ||
      ![string is double -strict $early] || ![string is double -strict $late]} {
    flow_fail "no rising arrival of $clock at [get_full_name $pin]"
  }
  list $early $late
}

# reference registers
set file [open $out.sdc]
set text [read $file]
close $file
set arrivals [open $out.arrivals w]
set seen {}
foreach {match clock name} [regexp -all -inline {\-clock \[get_clocks \{(\S+)\}\] [^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
  if {[dict exists $seen $name]} {
    continue
  }
  dict set seen $name 1
  puts $arrivals "$name $clock [clock_arrival [sta::find_pin $name] $clock]"
}
close $arrivals

# insertion delay
set report [open $out.clocks w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set earliest ""
  set latest ""
  set count 0
  foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[[[[ord::get_db_block] findInst [get_full_name $cell]] getMaster] isBlock] ||
        1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $out}]} {
      continue
    }
    lassign [clock_arrival $pin $name] early late
    if {$earliest eq "" || $early < $earliest} {
      set earliest $early
    }
    if {$latest eq "" || $late > $latest} {
      set latest $late
    }
    incr count
  }
  puts $report [format "%-9s %-16s %9d %7.3f %8.3f %7.3f" $name [flow_env HANDOFF_CORNER] $count \
    [mean_clock_arrival $name] $earliest $latest]
}
close $report

with_output_to_variable setup {report_worst_slack -max -digits 3}
with_output_to_variable hold {report_worst_slack -min -digits 3}
puts "[file tail [flow_env HANDOFF_SDC]] at [flow_env HANDOFF_CORNER]: setup WNS [lindex $setup end] ns, hold WNS [lindex $hold end] ns"
