# One mode's constraints at one corner as sign-off's timer holds them, read from a routed layout's DEF and
# the corner's extraction in the order that sign-off reads them, with the port budgets as plain delays

source [file join [file dirname [info script]] lib.tcl]

set out [flow_env FLOW_SIGNOFF_OUT]

foreach lef [flow_env FLOW_LEFS] {
  read_lef $lef
}
read_def [flow_env FLOW_SIGNOFF_DEF]
foreach lib [flow_env FLOW_SIGNOFF_LIBS] {
  read_liberty $lib
}
read_spef [flow_env FLOW_SIGNOFF_SPEF]

# The port budgets take the register nearest the mean clock arrival at this corner as their reference.
set clock_tree_built 1
read_sdc [flow_env FLOW_SIGNOFF_SDC]
set_propagated_clock [all_clocks]
write_sdc -digits 6 $out.referenced.sdc

# rising-edge arrival at a pin, early and late
proc clock_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text match early late] ||
      ![string is double -strict $early] || ![string is double -strict $late]} {
    flow_fail "no rising arrival of $clock at [get_full_name $pin]"
  }
  list $early $late
}

# plain delays
# This timer counts a port budget from the reference register's late arrival on maximum delays and from
# its early arrival on minimum ones, on outputs as on inputs, with no reconvergence credit. The layout
# tool's timer counts maximum output delays from the early arrival, with the credit, and minimum ones from
# the late arrival. Written as delays from the clock port, the budgets read the same in both.
set referenced {^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{(\S+)\}\]((?: -\w+)*) -reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports \{[^\}]+\}\])$}
set file [open $out.referenced.sdc]
set lines [split [read $file] \n]
close $file
set plain [open $out.sdc w]
set arrivals {}
foreach line $lines {
  if {![regexp $referenced $line match command value clock flags pin ports]} {
    puts $plain $line
    continue
  }
  if {![dict exists $arrivals $pin]} {
    dict set arrivals $pin [list $clock {*}[clock_arrival [sta::find_pin $pin] $clock]]
  }
  lassign [dict get $arrivals $pin] clock early late
  set sides [lsearch -all -inline -regexp $flags {^-(max|min)$}]
  if {![llength $sides]} {
    set sides {-max -min}
  }
  set rest [lsearch -all -inline -not -regexp $flags {^-(max|min)$}]
  foreach side $sides {
    set time [expr {$side eq "-max" ? $late : $early}]
    set delay [expr {$command eq "set_input_delay" ? $value + $time : $value - $time}]
    puts $plain [join [list $command [format %.6f $delay] -clock "\[get_clocks {$clock}\]" $side {*}$rest $ports]]
  }
}
close $plain

set file [open $out.arrivals w]
dict for {pin times} $arrivals {
  puts $file "$pin $times"
}
close $file
puts "reference registers: [join [lmap {pin times} $arrivals {format "%s %s %.4f %.4f" $pin {*}$times}] {, }]"
