# Port buffers, electrical repair and detailed placement of pda

source [file join [file dirname [info script]] setup.tcl]
load_stage [flow_env FLOW_INPUT]

# tie cells
# Synthesis leaves one tie cell of each kind, whose nets reach every constant pin: the RESET_B pins of the
# flops without a reset, the SRAMs' BIST, mask, delay and read-port data pins, and a few constant
# registers. Each constant pin is given to a tie cell near it instead. The loads are grouped in squares
# of tie_square um, and each square's loads, in order of x, are shared out in groups of at most eight,
# Liberty's fanout limit; a tie cell stands at the middle of its group. A group's wire then spans at most
# two squares' half-perimeter, 80 um, about 25 fF with its pins, well inside the tie cells' 300 fF, and a
# tie cell has no timing arc, so its net has no slew to judge.
#
# The tie cells and their nets are kept from every later repair. The electrical repair merges tie cells
# that stand close and puts buffers behind those that it finds too loaded, whatever their fanout: in run
# 021 that turned two synthesis tie cells into 1,780 tie cells and a tree of buffers, which the ECO then
# replaced by 4,323 tie cells, one for each constant pin.
set tie_square 40.0
set tie_fanout 8
set block [ord::get_db_block]
set db [ord::get_db]
set ties 0
foreach tie [insts_of_master sg13g2_tie*] {
  if {[is_spare $tie]} {
    continue
  }
  set master [$tie getMaster]
  set output [$tie getFirstOutput]
  set net [$output getNet]
  if {[llength [$net getBTerms]]} {
    flow_fail "tie net [$net getName] reaches a port"
  }
  set squares {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    set key "[expr {int([microns $x] / $tie_square)}] [expr {int([microns $y] / $tie_square)}]"
    dict lappend squares $key [list $x $y $iterm]
  }
  set name [$tie getName]
  set pin [[$output getMTerm] getName]
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $net
  dict for {key loads} $squares {
    set loads [lsort -integer -index 0 $loads]
    set groups [expr {([llength $loads] + $tie_fanout - 1) / $tie_fanout}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      set group [lrange $loads $first [expr {$first + $size - 1}]]
      set new [odb::dbInst_create $block $master ${name}_[incr ties]]
      set tie_net [odb::dbNet_create $block ${name}_${ties}_net]
      [$new findITerm $pin] connect $tie_net
      set sum_x 0
      set sum_y 0
      foreach load $group {
        lassign $load x y iterm
        incr sum_x $x
        incr sum_y $y
        $iterm connect $tie_net
      }
      $tie_net setDoNotTouch 1
      $new setDoNotTouch 1
      $new setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $new setPlacementStatus PLACED
    }
  }
}
puts "tie cells for the constant pins: $ties"
global_connect
set_opt_config -keep_tie_cells 1

estimate_parasitics -placement
buffer_ports

# buffer_ports passes over the inputs under case analysis, and repair leaves their nets alone unless told.
# scan_en reaches every scan flop and test_mode every reset, so both get a port buffer and a tree.
foreach port {scan_en test_mode} {
  insert_buffer -net $port -buffer_cell sg13g2_buf_4 -buffer_name ${port}_port -net_name ${port}_buffered
}
hold_spare_flops 1
repair_design -case_ports
hold_spare_flops 0

detailed_placement
check_placement
check_macros
check_supplies

save_stage 6_place_detail
write_verilog [file join $results 6_place_detail.v]

source [file join [file dirname [info script]] report.tcl]
