# Clock insertion delay and skew of each clock of pda at the slow corner, as setup timing sees the tree

source [file join [file dirname [info script]] pda setup.tcl]
source [file join [file dirname [info script]] check_lib.tcl]
read_check_layout [flow_env FLOW_CHECK_DB]
read_constraints
set_propagated_clock [all_clocks]

# parasitics
# A database with wires is extracted, one without them is estimated from its placement. The extraction
# rules are nominal, and the slow corner takes their capacitance 12% higher (max RC), so every capacitance
# of the extracted SPEF is scaled before the timer reads it. Opens and shorts are for the routing checks to
# judge, so the extraction goes on past them.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set slow_capacitance 1.12
  set spef [flow_env FLOW_CHECK_SPEF]
  extract_parasitics -ext_model_file [flow_env FLOW_RCX_RULES] -allow_connection_faults
  write_spef $spef.nominal
  set source [open $spef.nominal r]
  set target [open $spef w]
  set in_caps 0
  while {[gets $source line] >= 0} {
    if {[string match {\*CAP*} $line]} {
      set in_caps 1
    } elseif {[regexp {^(\*D_NET\s+\S+\s+)(\S+)(.*)$} $line -> head total tail]} {
      set in_caps 0
      set line "$head[expr {$total * $slow_capacitance}]$tail"
    } elseif {[string match {\**} $line]} {
      set in_caps 0
    } elseif {$in_caps && [regexp {^(\d+\s.*\s)(\S+)$} $line -> head value]} {
      set line "$head[expr {$value * $slow_capacitance}]"
    }
    puts $target $line
  }
  close $source
  close $target
  read_spef $spef
  puts "parasitics extracted from the routed wires, capacitance times $slow_capacitance"
} else {
  estimate_parasitics -placement
  puts "parasitics estimated from the placement"
}

# limits in ns
set insertion_limit 2.7
set skew_limit 0.6

# clock pins
# Sinks are the clock pins of the flops and both clock pins of every SRAM, each once. A history SRAM
# thus counts in two clocks, port A in clk_fe and port B in clk_core, as the timer finds them.
set sinks {}
foreach pin [get_pins -quiet [all_registers -edge_triggered -clock_pins]] {
  dict set sinks [get_full_name $pin] $pin
}
foreach inst [macro_insts] {
  foreach pin {A_CLK B_CLK} {
    dict set sinks "[$inst getName]/$pin" [pin_of $inst $pin]
  }
}

# The arrival is the late one of the rising edge that the sink samples on, with the slow derates, as the
# launch side of a setup check takes it. Skew is the spread of these arrivals within one clock.
set arrivals {}
set unclocked {}
foreach pin [dict values $sinks] {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {[llength $clocks] != 1} {
    lappend unclocked "[get_full_name $pin] ($clocks)"
    continue
  }
  dict lappend arrivals [lindex $clocks 0] [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
}

set failures 0
if {[llength $unclocked]} {
  puts "FAIL clock_sinks [llength $unclocked] clock pins without exactly one clock: [lrange $unclocked 0 9]"
  incr failures
}

foreach clock {clk_core clk_fe} {
  set domain [string map {clk_ ""} $clock]
  if {![dict exists $arrivals $clock]} {
    puts "FAIL clock_insertion_$domain no clock pin reached by $clock"
    incr failures
    continue
  }
  set sorted [lsort -real -index 0 [dict get $arrivals $clock]]
  lassign [lindex $sorted 0] earliest earliest_pin
  lassign [lindex $sorted end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  set macro_pins [llength [lsearch -all -regexp $sorted {/[AB]_CLK$}]]
  puts [format "%s: %d clock pins (%d of SRAMs), latest %.3f ns at %s, earliest %.3f ns at %s" \
    $clock [llength $sorted] $macro_pins $latest $latest_pin $earliest $earliest_pin]

  foreach {figure value limit} [list insertion $latest $insertion_limit skew $skew $skew_limit] {
    set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      incr failures
    }
    puts [format "%s clock_%s_%s %.3f ns against %.1f ns" $verdict $figure $domain $value $limit]
  }
}

if {$failures} {
  puts "clock check: $failures failed"
  exit 1
}
puts "clock check: passed"
