# Procs shared by the stages of the layout flow

proc flow_env {name {default ""}} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  error "flow: environment variable $name is not set"
}

proc flow_fail {message} {
  puts "FLOW-FAIL: $message"
  error $message
}

proc microns {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc snap_down {value step} {
  expr {floor($value / $step + 1e-9) * $step}
}

# stage databases

proc load_stage {stage} {
  read_db [file join $::results $stage.odb]
  read_constraints
}

proc save_stage {stage} {
  write_db [file join $::results $stage.odb]
  write_def [file join $::results $stage.def]
}

# A constraint that names nothing is an error here, not a warning.
proc read_constraints {{sdc ""}} {
  if {$sdc eq ""} {
    set sdc [flow_env FLOW_SDC]
  }
  with_output_to_variable text [list read_sdc $sdc]
  puts -nonewline $text
  if {[regexp {not found} $text]} {
    flow_fail "$sdc names objects that the design lacks"
  }
  source [flow_env FLOW_RC]
  set_dont_use [flow_env FLOW_DONT_USE]
}

# Port budgets count from the registers' mean clock arrival once the tree stands, so the SDC is read again
# with the tree built and the clocks propagated.
proc read_clocked_constraints {{sdc ""}} {
  set ::clock_tree_built 1
  read_constraints $sdc
  set_propagated_clock [all_clocks]
}

# Port budgets as sign-off counts them, for a routed layout at one corner. This timer takes another
# register near the mean clock arrival as the budgets' reference than sign-off's timer does, and it counts
# output budgets from the other edge of the register's arrival: on release 1.7 the ready input read 12 ps
# and the outputs up to 0.29 ns apart (run 050). So sign-off's timer reads the SDC from the DEF and the
# extraction, and its budgets are read here as delays from the clock ports (OUT.sdc, beside OUT.log).
set flow_dir [file dirname [file normalize [info script]]]
proc signoff_constraints {def spef libs sdc out} {
  set ::env(FLOW_SIGNOFF_DEF) $def
  set ::env(FLOW_SIGNOFF_SPEF) $spef
  set ::env(FLOW_SIGNOFF_LIBS) $libs
  set ::env(FLOW_SIGNOFF_SDC) $sdc
  set ::env(FLOW_SIGNOFF_OUT) $out
  if {[catch {exec openroad -no_splash -no_init -threads 1 -exit [file join $::flow_dir signoff_sdc.tcl] > $out.log 2>@1}]} {
    flow_fail "sign-off's timer could not read $sdc, see $out.log"
  }
  return $out.sdc
}

# Every mode at both corners, each a scene of its own: func_slow, func_fast, shift_slow and so on. Read again
# once the tree stands.
proc read_scenes {clock_tree_built} {
  set ::clock_tree_built $clock_tree_built
  foreach sdc [flow_env FLOW_MODES] {
    foreach corner {slow fast} {
      set scene [file rootname [file tail $sdc]]_$corner
      set_mode $scene
      with_output_to_variable text [list read_sdc [scene_constraints $sdc $corner]]
      puts -nonewline $text
      if {[regexp {not found} $text]} {
        flow_fail "$sdc names objects that the design lacks"
      }
      if {$scene ni $::scenes} {
        define_scene $scene -mode $scene -liberty [flow_env [expr {$corner eq "slow" ? "FLOW_LIBS" : "FLOW_FAST_LIBS"}]]
        lappend ::scenes $scene
      }
      if {$clock_tree_built} {
        set_propagated_clock [all_clocks]
      }
    }
  }
  source [flow_env FLOW_RC]
  set_dont_use [flow_env FLOW_DONT_USE]
}
set scenes {}

# A scene's SDC. A stage that repairs on the extraction of its routed input names that input in
# ::extracted_input. With FLOW_PORT_BUDGETS=signoff it then reads the port budgets of each scene as
# sign-off counts them, written once a session. Without the switch every scene reads the SDC itself, as
# the released builds did.
proc scene_constraints {sdc corner} {
  if {[flow_env FLOW_PORT_BUDGETS layout] ne "signoff" || ![info exists ::extracted_input]} {
    return $sdc
  }
  set mode [file rootname [file tail $sdc]]
  if {![dict exists $::scene_constraints $mode $corner]} {
    set stage $::extracted_input
    set libs [flow_env [expr {$corner eq "slow" ? "FLOW_LIBS" : "FLOW_FAST_LIBS"}]]
    dict set ::scene_constraints $mode $corner [signoff_constraints [file join $::results $stage.def] \
      [file join $::results spef $stage.$corner.spef] $libs $sdc [file join $::reports ${stage}_scene_${mode}_$corner]]
  }
  dict get $::scene_constraints $mode $corner
}
set scene_constraints {}

# Electrical repair of every net, also of those that case analysis holds constant in every mode: sign-off
# judges their slews, and repair passes over constant nets. The SDC is read again after it.
proc repair_design_unheld {ports args} {
  foreach scene $::scenes {
    set_mode $scene
    unset_case_analysis [get_ports $ports]
  }
  repair_design {*}$args
  read_scenes 1
}

proc load_scenes {stage} {
  read_db [file join $::results $stage.odb]
  read_scenes 1
  route_clock_trunks
}

# Nets under the rule clock_trunk keep to Metal5 and TopMetal1, and every other net to Metal1 to Metal5.
# The routers take TopMetal1 for signals that cross an SRAM column upright once it is open to the trunks,
# since the SRAMs block Metal2 and Metal4. The database keeps the rule but not the layers, so each session
# sets them again.
#
# The cells on these nets keep $::trunk_padding free sites on each side. Where two of them stood side by
# side, the router narrowed the wide wires to their pins (a TopMetal1 wire of the rule and its spacing take
# 4.9 um across), and the padding, which the database does not keep either, leaves room for the full width.
set trunk_padding 10
proc route_clock_trunks {} {
  set_routing_layers -signal Metal1-Metal5 -clock Metal5-TopMetal1
  set others {}
  set padded {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
      set_net_routing -layers Metal5-TopMetal1 [$net getName]
      foreach iterm [$net getITerms] {
        if {![[[$iterm getInst] getMaster] isBlock]} {
          dict set padded [[$iterm getInst] getName] 1
        }
      }
    } elseif {[$net getSigType] ni {POWER GROUND}} {
      lappend others [$net getName]
    }
  }
  set_net_routing -layers Metal1-Metal5 $others
  if {[dict size $padded]} {
    set cells [lmap name [dict keys $padded] {sta::find_instance $name}]
    set_placement_padding -instances $cells -left $::trunk_padding -right $::trunk_padding
  }
}

# instances

proc macro_insts {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc insts_of_master {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc std_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  return $area
}

# Flops and the scan flops that replace them, as pairs of masters.
proc scan_twins {} {
  dict create \
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1 \
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2 \
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 \
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

proc is_scan_flop {inst} {
  string match sg13g2_sdf* [[$inst getMaster] getName]
}

# Spare cells are found by name. The logic spares and their ties are dont_touch from the start; the spare
# flops must stay free of it for the tree builder, so every repair holds them only while it runs.
proc is_spare {inst} {
  string match spare_* [$inst getName]
}

proc hold_spare_flops {hold} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_spare $inst] && [is_scan_flop $inst]} {
      $inst setDoNotTouch $hold
    }
  }
}

# The net on an output pin, made if the pin has none.
proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_[[$iterm getMTerm] getName]_scan"]
    $iterm connect $net
  }
  return $net
}

proc pin_of {inst pin} {
  sta::find_pin "[$inst getName]/$pin"
}

proc clock_of {inst} {
  set clocks [lmap clock [get_property [pin_of $inst CLK] clocks] {get_name $clock}]
  if {[llength $clocks] != 1} {
    flow_fail "[$inst getName] is clocked by '$clocks', not by one clock"
  }
  return $clocks
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# First and second stages of the two-flop synchronizers, as a dict. A first stage is a flop whose data comes
# from no register of its own clock and whose output goes to the data pin of one flop of its clock alone.
proc synchronizer_pairs {flops clock} {
  set pairs {}
  foreach inst $flops {
    set q_net [[$inst findITerm Q] getNet]
    if {$q_net eq "NULL" || [llength [$q_net getBTerms]]} {
      continue
    }
    set loads {}
    foreach iterm [$q_net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      continue
    }
    set load [lindex $loads 0]
    set next [$load getInst]
    if {[[$load getMTerm] getName] ne "D" || ![dict exists $clock $next] ||
        [dict get $clock $next] ne [dict get $clock $inst]} {
      continue
    }
    set own_clock 0
    foreach start [get_fanin -to [pin_of $inst D] -startpoints_only -flat] {
      if {![get_property $start is_register_clock]} {
        continue
      }
      foreach start_clock [get_property $start clocks] {
        if {[get_name $start_clock] eq [dict get $clock $inst]} {
          set own_clock 1
        }
      }
    }
    if {!$own_clock} {
      dict set pairs $inst $next
    }
  }
  return $pairs
}

# Scan data pins and output ports that a net reaches through buffers and inverters, as a list of
# {port-or-pin object inverted}.
proc scan_loads {net} {
  set found {}
  set todo [list $net 0]
  while {[llength $todo]} {
    set todo [lassign $todo net inverted]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port $bterm $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list pin $iterm $inverted]
      } elseif {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_inv_* [$master getName]]} {
        set flip [string match sg13g2_inv_* [$master getName]]
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend todo [$out getNet] [expr {$inverted ^ $flip}]
          }
        }
      }
    }
  }
  return $found
}

# The flops of scan chain index, from scan_in to scan_out; fails where the chain breaks or inverts.
proc trace_chain {index} {
  set block [ord::get_db_block]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  while {1} {
    if {$net eq "NULL"} {
      flow_fail "scan chain $index is open after [llength $flops] flops"
    }
    set next {}
    set reached_out 0
    foreach load [scan_loads $net] {
      lassign $load kind term inverted
      if {$inverted} {
        flow_fail "scan chain $index inverts after [llength $flops] flops"
      }
      if {$kind eq "pin"} {
        lappend next [$term getInst]
      } elseif {$term eq $scan_out} {
        set reached_out 1
      }
    }
    if {[llength $next] > 1 || ([llength $next] && $reached_out)} {
      flow_fail "scan chain $index forks after [llength $flops] flops"
    }
    if {$reached_out} {
      return $flops
    }
    if {![llength $next]} {
      flow_fail "scan chain $index does not reach scan_out\[$index\]"
    }
    if {[llength $flops] > [llength [$block getInsts]]} {
      flow_fail "scan chain $index runs in a loop"
    }
    lappend flops [lindex $next 0]
    set net [[lindex $next 0] findITerm Q]
    set net [$net getNet]
  }
}

# Latest arrival of each clock's rising edge at a clock pin, slow corner, as {clock time ...}. A session
# with one corner has no scene func_slow.
proc late_arrivals {inst pin} {
  set pin [pin_of $inst $pin]
  if {[catch {with_output_to_variable text [list report_arrival -scene func_slow -digits 4 $pin]}]} {
    with_output_to_variable text [list report_arrival -digits 4 $pin]
  }
  set found {}
  foreach {match clock late} [regexp -all -inline {\((\S+) \^\) r \S+:(\S+)} $text] {
    if {[string is double $late]} {
      lappend found $clock $late
    }
  }
  return $found
}

# Insertion delay and skew of each clock at the slow corner: the latest arrival of the rising edge at every
# register and SRAM clock pin, derates in, and the spread of those arrivals.
proc report_clock_tree {file} {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_scan_flop $inst]} {
      set pins CLK
    } elseif {[[$inst getMaster] isBlock]} {
      set pins {A_CLK B_CLK}
    } else {
      continue
    }
    foreach pin $pins {
      foreach {clock late} [late_arrivals $inst $pin] {
        dict lappend arrivals $clock [list $late [$inst getName]/$pin]
      }
    }
  }
  set out [open $file w]
  puts $out [format "%-9s %6s %10s %10s %10s  %s" clock sinks "latest" "earliest" "skew" "latest sink"]
  dict for {clock list} $arrivals {
    set sorted [lsort -real -index 0 $list]
    lassign [lindex $sorted 0] early
    lassign [lindex $sorted end] late pin
    puts $out [format "%-9s %6d %10.3f %10.3f %10.3f  %s" $clock [llength $list] $late $early [expr {$late - $early}] $pin]
  }
  close $out
  puts [read [open $file]]
}

# Buffers and inverters behind tie cells, replaced by a tie cell at each of their loads, round after round
# until no tree of them is left. Timing holds such nets constant and leaves their slews alone, but sign-off
# judges them, and a buffer tree that carries a tie across a block drives long wires slowly. Returns the
# nets that lost a load and keep their driver.
proc untie_buffers {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set opposite {sg13g2_tiehi sg13g2_tielo sg13g2_tielo sg13g2_tiehi}
  set output_pin {sg13g2_tiehi L_HI sg13g2_tielo L_LO}
  set thinned {}
  set count 0
  set removed 1
  while {$removed} {
    set removed 0
    foreach tie [insts_of_master sg13g2_tie*] {
      if {[is_spare $tie]} {
        continue
      }
      set tie_net [[$tie getFirstOutput] getNet]
      if {$tie_net eq "NULL"} {
        continue
      }
      foreach iterm [$tie_net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![$iterm isInputSignal] || !([string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master])} {
          continue
        }
        set tie_master [[$tie getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
          set tie_master [dict get $opposite $tie_master]
        }
        set out_net [[$inst getFirstOutput] getNet]
        foreach load [$out_net getITerms] {
          if {![$load isInputSignal]} {
            continue
          }
          set name "[$inst getName]_tie[incr count]"
          set new [odb::dbInst_create $block [$db findMaster $tie_master] $name]
          lassign [center [$load getInst]] x y
          $new setLocation $x $y
          $new setPlacementStatus PLACED
          set net [odb::dbNet_create $block ${name}_net]
          [$new findITerm [dict get $output_pin $tie_master]] connect $net
          $load disconnect
          $load connect $net
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out_net
        dict set thinned [$tie_net getName] 1
        incr removed
      }
    }
  }

  # Ties left without a load go too.
  set nets {}
  foreach name [dict keys $thinned] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } else {
        set driver [$iterm getInst]
      }
    }
    if {$loads} {
      lappend nets $net
    } elseif {$driver ne ""} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
    }
  }
  puts "untie_buffers: $count loads given ties of their own, [llength $nets] tie nets kept"
  return $nets
}

# checks that stop the flow

# Unconstrained endpoints, ports without delays, unclocked registers and the like.
proc check_constraints {} {
  with_output_to_variable report {check_setup -verbose}
  puts $report
  if {[regexp -nocase {warning|unconstrained|missing|unclocked} $report]} {
    flow_fail "check_setup found gaps in the constraints"
  }
}

# Every macro lies in the core, on the manufacturing grid, fixed and clear of the others.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [macro_insts] {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      flow_fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      flow_fail "macro $name leaves the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      flow_fail "macro $name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        flow_fail "macros $name and $other overlap"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Every supply pin is on its net, and the grid of each net is whole.
proc check_supplies {args} {
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        flow_fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$args
  }
}
