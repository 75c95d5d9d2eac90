# Procs of the own sign-off checks

# A layout is read from its database or, with the LEF of the flow, from its DEF.
proc read_check_layout {path} {
  if {[file extension $path] eq ".def"} {
    foreach lef [flow_env FLOW_LEFS] {
      read_lef $lef
    }
    read_def $path
  } else {
    read_db $path
  }
  puts "layout: $path"
}

# clock trees

proc is_clock_buffer {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] ||
        [string match sg13g2_dlygate* $master]}
}

# The router's antenna repair hangs diodes on clock nets, trunks too, and a diode is no load of the tree.
proc is_antenna_diode {inst} {
  string match sg13g2_antenna* [[$inst getMaster] getName]
}

proc is_clock_gate {inst} {
  string match sg13g2_slgcp_* [[$inst getMaster] getName]
}

# Every net from the clock ports down to the clock pins: the walk passes buffers, inverters, delay cells
# and clock gates, and stops at any other load. Returns a dict from net to {port kind}, where kind is
# trunk or leaf.
#
# A net is at the last buffer level, a leaf, only when its loads, antenna diodes aside, are the clock pins of
# registers and SRAMs, or other logic. A net with a buffer, an inverter, a delay cell or a clock gate's clock
# input among its loads lies above the last buffer level and is a trunk net: the nets from the clock ports to
# the taps, each tap net, the nets into the clock gates and the upper levels of the trees below them. A net
# without loads is a leaf.
proc clock_nets {ports} {
  set block [ord::get_db_block]
  set found {}
  foreach port $ports {
    set todo [list [[$block findBTerm $port] getNet]]
    while {[llength $todo]} {
      set todo [lassign $todo net]
      if {$net eq "NULL" || [dict exists $found $net]} {
        continue
      }
      set above 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [is_antenna_diode [$iterm getInst]]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_clock_buffer $inst] || ([is_clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK")} {
          incr above
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend todo [$out getNet]
            }
          }
        }
      }
      dict set found $net [list $port [expr {$above ? "trunk" : "leaf"}]]
    }
  }
  return $found
}
