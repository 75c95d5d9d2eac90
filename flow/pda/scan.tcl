# Scan replacement: every flop becomes its scan twin, with scan_en on SCE. The chains are stitched after
# global placement; until then SCD reads the flop's own Q, so that no data pin is left open and untimed.

source [file join [file dirname [info script]] setup.tcl]
load_stage [flow_env FLOW_INPUT]

set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [$block findNet scan_en]
set twins [scan_twins]

# odb has no master swap across pin lists, so each flop is made anew under its own name.
set flops {}
foreach inst [$block getInsts] {
  if {[dict exists $twins [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set replaced {}
foreach inst $flops {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] $name]
  dict for {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_en
  [$twin findITerm SCD] connect [net_of [$twin findITerm Q]]
  dict incr replaced $master
}
global_connect

# Scan flops that synthesis placed itself get the enable too.
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst] && [[$inst findITerm SCE] getNet] ne $scan_en} {
    [$inst findITerm SCE] disconnect
    [$inst findITerm SCE] connect $scan_en
  }
}

set record [open [file join $reports scan.txt] w]
dict for {master count} $replaced {
  puts $record "$master -> [dict get $twins $master]: $count"
}
close $record
puts [read [open [file join $reports scan.txt]]]

foreach inst [$block getInsts] {
  if {[dict exists $twins [[$inst getMaster] getName]]} {
    flow_fail "[$inst getName] is still a plain flop"
  }
}
check_supplies -floorplanning
save_stage 3_scan
