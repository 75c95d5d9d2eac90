# Internal power of each register's clock pin, on the inputs of a sign-off power run

source [file join [file dirname [info script]] lib.tcl]

set signoff [file normalize [flow_env POWER_SIGNOFF]]
set out [flow_env POWER_CLOCK_PINS]
set gates_out [flow_env POWER_GATES]

# sign-off's power session, with its inputs read from its script
set script [open [file join $signoff power power.tcl]]
set session [read $script]
close $script
foreach name {libs odb spef annotate} {
  if {![regexp -line "^set ::so::$name (.*)\$" $session -> value]} {
    flow_fail "power.tcl sets no ::so::$name"
  }
  set $name [eval list $value]
}

foreach lib [lindex $libs 0] {
  read_liberty $lib
}
read_db [lindex $odb 0]
set spef [lindex $spef 0]
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source [file join $signoff power ports.sdc]
namespace eval ::so {}
source [lindex $annotate 0]

proc total_power {inst} {
  lindex [sta::instance_power $inst [sta::cmd_scene]] 3
}

# clock gates, with the share of cycles that each lets through
set table [open $gates_out w]
puts $table "instance\tclock_density\tgated_density"
foreach inst [get_cells * -filter {ref_name =~ sg13g2_slgcp*}] {
  set density {}
  foreach name {CLK GCLK} {
    lappend density [lindex [get_property [get_pins -of_objects $inst -filter "lib_pin_name == $name"] activity] 0]
  }
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] {*}$density] \t]
}
close $table

# The timer weighs a flop's output arcs by the densities of their related pins, CLK and RESET_B, so both
# are scaled together on every register and the arcs keep their weights. RESET_B has no input power of its
# own in the kit's Liberty, so what the registers lose is their clock pins' power.
set scale 1e-3
set registers {}
foreach inst [all_registers -cells] {
  if {[string match sg13g2_* [get_property $inst ref_name]]} {
    lappend registers $inst
  }
}

# Every activity is read before the first is set: reading one after a change propagates them all again.
set scaled {}
foreach inst $registers {
  set clock [get_pins -of_objects $inst -filter {lib_pin_name == CLK}]
  if {[llength $clock] != 1} {
    flow_fail "[get_full_name $inst]: no single CLK pin"
  }
  dict set before $inst [total_power $inst]
  dict set density $inst [lindex [get_property $clock activity] 0]
  foreach pin [get_pins -of_objects $inst -filter {lib_pin_name == CLK || lib_pin_name == RESET_B}] {
    lassign [get_property $pin activity] pin_density duty
    lappend scaled $pin [expr {$pin_density * $scale}] $duty
  }
}
foreach {pin pin_density duty} $scaled {
  sta::set_power_pin_activity $pin $pin_density $duty
}

set table [open $out w]
puts $table "instance\tcell\ttotal_w\tclock_pin_w\tclock_density"
foreach inst $registers {
  set clock_pin [expr {([dict get $before $inst] - [total_power $inst]) / (1.0 - $scale)}]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] \
    [dict get $before $inst] $clock_pin [dict get $density $inst]] \t]
}
close $table
puts "clock pins of [llength $registers] registers written to $out"
