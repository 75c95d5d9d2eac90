# Procs of the clock trees shared by the clock tree and trunk stages

proc is_clock_gate {inst} {
  string match sg13g2_slgcp* [[$inst getMaster] getName]
}

proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]}
}

# Register and SRAM clock pins of a tree, from its root net down through buffers and inverters.
proc tree_sinks {net} {
  set sinks {}
  set todo [list $net]
  while {[llength $todo]} {
    set todo [lassign $todo net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_scan_flop $inst] || [[$inst getMaster] isBlock]} {
        lappend sinks [list $inst [[$iterm getMTerm] getName]]
      } elseif {[is_buffer $inst]} {
        lappend todo [[$inst getFirstOutput] getNet]
      }
    }
  }
  return $sinks
}

# Middle of the earliest and latest arrival at a tree's sinks, slow corner.
proc tree_middle {name} {
  set times {}
  foreach sink [tree_sinks [[ord::get_db_block] findNet $name]] {
    foreach {clock late} [late_arrivals {*}$sink] {
      lappend times $late
    }
  }
  set times [lsort -real $times]
  expr {([lindex $times 0] + [lindex $times end]) / 2}
}

# padding buffers
# A tree is delayed by a chain of buffers ahead of its root buffer or clock gate, named after its root net.
set pad_master sg13g2_buf_4
set pad_spacing 24.0

# The pin through which a chain element takes the clock.
proc clock_input {inst} {
  $inst findITerm [expr {[is_clock_gate $inst] ? "CLK" : "A"}]
}

# Where the next buffer ahead of head goes: pad_spacing further along a line from head towards the chain's
# driver, or away from it where the driver stands nearer than two spacings. Left to the placer, up to seven
# of them stood side by side at the tree's root, too close for their trunk wires to find room on
# TopMetal1, where two ribs stand 4.92 um apart.
proc pad_step {head} {
  set upstream [[[[clock_input $head] getNet] getFirstOutput] getInst]
  lassign [center $head] x y
  lassign [center $upstream] to_x to_y
  set dx [expr {[microns $to_x] - [microns $x]}]
  set dy [expr {[microns $to_y] - [microns $y]}]
  if {abs($dx) + abs($dy) < 2 * $::pad_spacing} {
    return [list [expr {$dx > 0 ? -$::pad_spacing : $::pad_spacing}] 0.0]
  }
  if {abs($dx) >= abs($dy)} {
    return [list [expr {$dx < 0 ? -$::pad_spacing : $::pad_spacing}] 0.0]
  }
  list 0.0 [expr {$dy < 0 ? -$::pad_spacing : $::pad_spacing}]
}

proc pad_location {head step} {
  lassign [center $head] x y
  lassign $step dx dy
  list [expr {[microns $x] + $dx}] [expr {[microns $y] + $dy}]
}

# A padding buffer ahead of head, for the tree of root net name; returns its instance name.
proc add_pad {name head step} {
  set input [[clock_input $head] getMTerm]
  set pad [insert_buffer -load_pins [pin_of $head [$input getName]] -buffer_cell $::pad_master \
    -location [pad_location $head $step] -buffer_name ${name}_pad -net_name ${name}_padded]
  get_full_name $pad
}

# The padding buffers of a tree, from its root up to the head of the chain.
proc tree_pads {name} {
  set head [[[[ord::get_db_block] findNet $name] getFirstOutput] getInst]
  set pads {}
  while {1} {
    set driver [[[clock_input $head] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ${name}_pad* [[$driver getInst] getName]]} {
      return $pads
    }
    set head [$driver getInst]
    lappend pads $head
  }
}

# Every clock net above the last buffer level takes the trunk's rule and layers, and a net that no longer is
# one loses the rule. The walk runs from the ports through buffers and clock gates. A net is at the last
# level only when its loads are the clock pins of registers and SRAMs: a net with a buffer or a clock gate
# among its loads lies above it, so the taps and the nets into the clock gates take the rule too. The pins
# of the loads, a gate's clock input as a buffer's, keep their stubs on the lower layers.
proc assign_trunk_rule {ports} {
  set block [ord::get_db_block]
  set todo [lmap port $ports {$block findNet $port}]
  set seen {}
  set upper 0
  while {[llength $todo]} {
    set todo [lassign $todo net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set above 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        incr above
        lappend todo [[$inst getFirstOutput] getNet]
      } elseif {[is_clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr above
        lappend todo [[$inst findITerm GCLK] getNet]
      }
    }
    set rule [$net getNonDefaultRule]
    if {$above} {
      assign_ndr -ndr clock_trunk -net [$net getName]
      incr upper
    } elseif {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
      $net setNonDefaultRule NULL
    }
  }
  puts "clock nets above the last buffer level: $upper"
}
