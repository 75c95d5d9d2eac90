# Hold slack of every path into an SRAM input at one corner, on sign-off's extraction: the worst pin of
# each SRAM and each pin group, and the count of pins under 0

source [file join [file dirname [info script]] session.tcl]

set out [open [flow_env HANDOFF_OUT] w]
puts $out "hold into SRAM inputs, [flow_env HANDOFF_CORNER], [file tail [flow_env HANDOFF_SDC]]"
puts $out [format "%-12s %-10s %5s %5s %10s  %s" sram group pins timed "worst ns" "worst pin"]
set all_pins 0
set all_timed 0
set failing 0
set untimed 0
set untimed_pins {}
set worst {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [macro_insts]] {
  set groups {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND CLOCK} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set name [$mterm getName]
    if {[regexp {_CLK$} $name]} {
      continue
    }
    dict lappend groups [regsub {\[[0-9]+\]$} $name ""] [sta::find_pin [$inst getName]/$name]
  }
  dict for {group pins} $groups {
    set timed 0
    set tied 0
    set group_worst {}
    foreach pin $pins {
      incr all_pins
      set paths [find_timing_paths -to $pin -path_delay min -group_path_count 1]
      if {![llength $paths]} {
        # a pin without a timed path must be tied to a constant
        set driver [[[$inst findITerm [get_property $pin lib_pin_name]] getNet] getFirstOutput]
        if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
          incr tied
        } else {
          incr untimed
          lappend untimed_pins [get_full_name $pin]
        }
        continue
      }
      incr timed
      incr all_timed
      set slack [get_property [lindex $paths 0] slack]
      if {$slack < 0} {
        incr failing
      }
      if {![llength $group_worst] || $slack < [lindex $group_worst 0]} {
        set group_worst [list $slack [get_full_name $pin]]
      }
      if {![llength $worst] || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name $pin]]
      }
    }
    if {[llength $group_worst]} {
      puts $out [format "%-12s %-10s %5d %5d %10.3f  %s" [$inst getName] $group [llength $pins] $timed {*}$group_worst]
    } else {
      puts $out [format "%-12s %-10s %5d %5d %10s  %s" [$inst getName] $group [llength $pins] $timed - "$tied tied"]
    }
  }
}
if {!$all_timed} {
  close $out
  flow_fail "no path into an SRAM input was timed"
}
set verdict [expr {$failing || $untimed ? "FAIL" : "PASS"}]
set line [format "%s sram_hold %d of %d SRAM input pins timed, the rest tied but %d, worst %.3f ns at %s, %d under 0" \
  $verdict $all_timed $all_pins $untimed {*}$worst $failing]
if {$untimed} {
  puts $out "neither timed nor tied: [join $untimed_pins {, }]"
}
puts $out $line
close $out
puts $line
if {$failing || $untimed} {
  exit 1
}
