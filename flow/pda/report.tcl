# Timing, cell and area reports of the placed design, at the slow corner with its derates

estimate_parasitics -placement

# worst and total negative setup slack of one path group, from its endpoints
proc group_slack {group} {
  with_output_to_variable text [list report_checks -path_delay max -path_group [list $group] \
    -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 3]
  set worst ""
  set total 0.0
  set count 0
  foreach line [split $text \n] {
    if {[regexp {^\S+ \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)} $line -> required arrival slack]} {
      incr count
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
      }
    }
  }
  list $worst $total $count
}

set timing [file join $reports placed_timing.rpt]
set out [open $timing w]
puts $out "pda after detailed placement: slow corner (1.08 V, 125 C), late cell derate 1.113, ideal clocks,"
puts $out "wires estimated from the placement\n"
puts $out [format "%-14s %10s %10s %10s" "path group" "WNS (ns)" "TNS (ns)" endpoints]
foreach group {clk_core clk_fe asynchronous {path delay}} {
  lassign [group_slack $group] worst total count
  if {$count} {
    puts $out [format "%-14s %10.3f %10.3f %10d" $group $worst $total $count]
  }
}
close $out
foreach group {clk_core clk_fe asynchronous {path delay}} {
  report_checks -path_delay max -path_group [list $group] -group_path_count 5 -fields {slew capacitance fanout} \
    -digits 3 >> $timing
}
report_checks -path_delay min -group_path_count 5 -digits 3 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing

set area [file join $reports placed_area.rpt]
report_design_area > $area
report_cell_usage -verbose >> $area

puts [read [open $timing]]
