# Share of the clock trunks' routed length that lies on Metal5 and TopMetal1 at twice their least width

source [file join [file dirname [info script]] pda setup.tcl]
source [file join [file dirname [info script]] check_lib.tcl]
read_check_layout [flow_env FLOW_CHECK_DB]
set tech [ord::get_db_tech]

# trunk layers and widths
# A wire at least twice the layer's least width counts.
set wanted {}
foreach name {Metal5 TopMetal1} {
  dict set wanted $name [expr {2 * [[$tech findLayer $name] getWidth]}]
  puts [format "%s wanted at %.2f um" $name [microns [dict get $wanted $name]]]
}

# A segment's width is the short side of its shape and its length the long side less one width, which
# holds for the router's default extension of half a width. Vias and patches add no length.
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
set nets 0
set unrouted 0
set total 0
set good 0
set report {}
dict for {net info} [clock_nets {clk_core clk_fe}] {
  lassign $info clock kind
  if {$kind ne "trunk"} {
    continue
  }
  incr nets
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    dict set report [$net getName] [list $clock 0 0 unrouted]
    incr unrouted
    continue
  }
  set length 0
  set on_layers 0
  set others {}
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia] || [$itr isPatch]} {
      continue
    }
    set dx [expr {[$shape xMax] - [$shape xMin]}]
    set dy [expr {[$shape yMax] - [$shape yMin]}]
    set width [expr {min($dx, $dy)}]
    set segment [expr {max($dx, $dy) - $width}]
    set layer [[$shape getTechLayer] getName]
    incr length $segment
    if {[dict exists $wanted $layer] && $width >= [dict get $wanted $layer]} {
      incr on_layers $segment
    } else {
      dict incr others "$layer [format %.2f [microns $width]]" $segment
    }
  }
  incr total $length
  incr good $on_layers
  set rest [lmap {where amount} $others {format "%s um wide %.1f um" $where [microns $amount]}]
  dict set report [$net getName] [list $clock $length $on_layers [join $rest ", "]]
}

# per net, worst first
puts [format "%-44s %-9s %10s %10s %7s  %s" net clock "length um" "wanted um" share "elsewhere (layer, width, length)"]
set rows {}
dict for {name row} $report {
  lassign $row clock length on_layers rest
  set share [expr {$length ? 100.0 * $on_layers / $length : 0.0}]
  lappend rows [list $name $clock $length $on_layers $share $rest]
}
foreach row [lsort -real -index 4 $rows] {
  lassign $row name clock length on_layers share rest
  puts [format "%-44s %-9s %10.1f %10.1f %6.1f%%  %s" $name $clock [microns $length] [microns $on_layers] $share $rest]
}

# total
if {!$nets} {
  puts "FAIL clock_layers no clock trunk net found"
  exit 1
}
set share [expr {$total ? 100.0 * $good / $total : 0.0}]
set verdict [expr {$total && $good == $total && !$unrouted ? "PASS" : "FAIL"}]
# Two decimals, and the length off the rule, so that a share just short of 100% never reads as 100.0%.
puts [format "%s clock_layers %.2f%% of %.0f um of %d trunk nets (%d unrouted, %.1f um off the rule) on Metal5 and TopMetal1 at twice the least width, against 100%%" \
  $verdict $share [microns $total] $nets $unrouted [microns [expr {$total - $good}]]]
if {$verdict eq "FAIL"} {
  exit 1
}
