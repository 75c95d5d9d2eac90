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
proc read_constraints {} {
  set ::SIGNOFF_ROLE slow
  with_output_to_variable text [list read_sdc [flow_env FLOW_SDC]]
  puts -nonewline $text
  if {[regexp {not found} $text]} {
    flow_fail "[flow_env FLOW_SDC] names objects that the design lacks"
  }
  source [flow_env FLOW_RC]
  set_dont_use [flow_env FLOW_DONT_USE]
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
