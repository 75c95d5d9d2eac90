# Floorplan of pda: outline, rows and tracks, SRAMs, pins and power grid

source [file join [file dirname [info script]] setup.tcl]

foreach lef [flow_env FLOW_LEFS] {
  read_lef $lef
}
read_verilog [flow_env FLOW_NETLIST]
link_design pda
read_constraints

# Synthesis hands over buffer trees for the layout to build anew.
remove_buffers

# outline
# The die is the outline that the chip sees, fixed since the netlist was frozen: 3,993 sites by 338 rows,
# 3:2 within one site. The core is the die less the margins. The area of the netlist is still counted, and
# the record gives the utilization that it reaches in that core. Standard cells and SRAMs were to fill 52% of
# the core once every flop is a scan flop, and the scan allowance is the area that the swap will add,
# counted exactly from the flops of the netlist.
set die_x1 1916.64
set die_y1 1277.64
set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist
set db [ord::get_db]

set logic_area [std_cell_area]
set scan_allowance 0.0
dict for {flop twin} [scan_twins] {
  set count [llength [insts_of_master $flop]]
  if {!$count} {
    continue
  }
  set old [$db findMaster $flop]
  set new [$db findMaster $twin]
  set growth [expr {[microns [$new getWidth]] * [microns [$new getHeight]] - [microns [$old getWidth]] * [microns [$old getHeight]]}]
  set scan_allowance [expr {$scan_allowance + $count * $growth}]
}

set srams [insts_of_master $sram_master]
set sram [$db findMaster $sram_master]
set sram_width [microns [$sram getWidth]]
set sram_height [microns [$sram getHeight]]
set sram_area [expr {[llength $srams] * $sram_width * $sram_height}]

set site_width 0.48
set row_height 3.78

# The margins are whole numbers of sites and rows, and of the track pitches (0.48 and 0.42 um), so that
# tracks and rows start in step with the die's origin.
set margin_x 10.08
set margin_y 11.34
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$die_x1 - $margin_x}]
set core_y1 [expr {$die_y1 - $margin_y}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set utilization [expr {($logic_area + $scan_allowance + $sram_area) / ($core_width * $core_height)}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# tracks
# Cell pins lie on a 0.48 um grid across and 0.42 um along the rows, so Metal1 to Metal5 get those pitches.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_pitch 0.48 -y_pitch 0.42 -x_offset 0 -y_offset 0
}
make_tracks TopMetal1
make_tracks TopMetal2
align_tracks
set_routing_layers -signal Metal1-Metal5

# SRAM columns
# The west strip and the central channel share what the two columns leave of the core width. The strip holds
# only the front end, at about 30% density, and the channel the product, CORDIC and control at about 47%,
# which gives the strip a sixth of the spare width.
set halo 10.0
set spare [expr {$core_width - 2 * $sram_width}]
set strip [snap_down [expr {$spare * 0.16}] $site_width]
set channel [expr {$spare - $strip}]
set west_x [expr {$core_x0 + $strip}]
set east_x [expr {$core_x1 - $sram_width}]

# SRAM rows
# North and south rows are flush with the core edges. The upper middle row stands at mid-height and the lower
# one a row's height below it, back to back with no cell between them. The SRAM's NWell and Metal2 reach its
# outline, so two copies may not abut: the gap must clear the kit's NWell space (0.62 um, and 1.8 um of PWell
# between NWells of different nets) and Metal2 space (0.21 um).
# The pins lie on the bottom edge in R0, so R0 faces the band below and MX the band above.
set middle [expr {$core_y0 + [snap_down [expr {$core_height / 2}] $row_height]}]
set sram_gap $row_height
set row_y [dict create \
  north [expr {$core_y1 - $sram_height}] \
  upper $middle \
  lower [expr {$middle - $sram_gap - $sram_height}] \
  south $core_y0]

set plan {
  u_hist_0_0 west north R0
  u_hist_0_1 west upper MX
  u_hist_1_0 west lower R0
  u_hist_1_1 west south MX
  u_fft_0    east north R0
  u_fft_1    east upper MX
  u_acc      east lower R0
}
if {[llength $srams] != [llength $plan] / 4} {
  flow_fail "expected [expr {[llength $plan] / 4}] instances of $sram_master, found [llength $srams]"
}
foreach {wrapper column row orientation} $plan {
  set inst [[ord::get_db_block] findInst $wrapper.u_mem]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $sram_master} {
    flow_fail "no $sram_master named $wrapper.u_mem"
  }
  set x [expr {$column eq "west" ? $west_x : $east_x}]
  place_macro -macro_name [$inst getName] -location [list $x [dict get $row_y $row]] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Keep the rows a halo away from the SRAMs, so their pins can be reached.
cut_rows -halo_width_x $halo -halo_width_y $halo

# pins
# Input stream on the west edge at mid-height, output stream on the east edge beside band B and the empty
# south-east corner, clocks within 100 um of the south-west corner, test and reset ports on the south edge
# under the channel and the south-east corner.
set mid_y [expr {$die_y1 / 2}]
set_io_pin_constraint -region "left:[expr {$mid_y - 60}]-[expr {$mid_y + 60}]" \
  -pin_names [get_ports {s_axis_tdata[*] s_axis_tuser s_axis_tlast s_axis_tvalid s_axis_tready}]
set_io_pin_constraint -region "right:$core_y0-[dict get $row_y lower]" \
  -pin_names [get_ports {m_axis_tdata[*] m_axis_tlast m_axis_tvalid m_axis_tready}]
set_io_pin_constraint -region "bottom:[expr {$west_x + $sram_width + $halo}]-[expr {$die_x1 - 20}]" \
  -pin_names [get_ports {rst_core_n rst_fe_n scan_en test_mode scan_in[*] scan_out[*]}]

# The clock pins are on TopMetal1, the trunk's upright layer, so that the root nets need no lower layer.
# They stand between the first two supply straps, which lie 18.9 um and 94.5 um into the core.
place_pin -pin_name clk_core -layer TopMetal1 -location {52.0 1.0} -pin_size {3.28 4.0} -force_to_die_boundary
place_pin -pin_name clk_fe -layer TopMetal1 -location {72.0 1.0} -pin_size {3.28 4.0} -force_to_die_boundary

# The pin placer orders pins by the netlist, so a new netlist would move them. A drop-in for a released
# layout (FLOW_PINS_DEF names its DEF) takes every signal pin's layer and shape from that DEF instead.
if {[info exists ::env(FLOW_PINS_DEF)]} {
  set def [read [open $::env(FLOW_PINS_DEF)]]
  if {![regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $def -> def_units] || ![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $def -> section]} {
    flow_fail "no PINS section in $::env(FLOW_PINS_DEF)"
  }
  set placed 0
  foreach entry [split $section ";"] {
    if {![regexp {^\s*- (\S+) \+ NET} $entry -> name] || [string match {*+ SPECIAL*} $entry]} {
      continue
    }
    if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N} \
        $entry -> layer x0 y0 x1 y1 x y]} {
      flow_fail "pin $name of $::env(FLOW_PINS_DEF) has no single shape in orientation N"
    }
    set location [list [expr {($x + ($x0 + $x1) / 2.0) / $def_units}] [expr {($y + ($y0 + $y1) / 2.0) / $def_units}]]
    set size [list [expr {($x1 - $x0) / double($def_units)}] [expr {($y1 - $y0) / double($def_units)}]]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr placed
  }
  set signals [llength [lsearch -all -not [lmap bterm [[ord::get_db_block] getBTerms] {$bterm getSigType}] POWER]]
  if {$placed != $signals} {
    flow_fail "$placed signal pins taken from $::env(FLOW_PINS_DEF), the netlist has $signals"
  }
} else {
  place_pins -hor_layers Metal3 -ver_layers Metal2
}

# power grid
# Metal1 rails join the TopMetal1 straps, which carry the block's supply pins. Metal5 straps over each SRAM
# cross its Metal4 supply pins and join the TopMetal1 straps above; in the logic they would run along the
# rails with nothing to join. VDDARRAY of the SRAMs joins VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 18.9
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# The SRAM grid's halo stays inside the rows' halo, so the last rail beside an SRAM keeps its vias.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE -halo [expr {$halo / 2}]
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# record and checks
set record [open [file join $reports floorplan.txt] w]
puts $record "standard cell area after buffer removal: [format %.0f $logic_area] um2"
puts $record "scan allowance: [format %.0f $scan_allowance] um2"
puts $record "SRAM area: [format %.0f $sram_area] um2"
puts $record "die: [format %.2f $die_x1] x [format %.2f $die_y1] um, fixed, [format %.0f [expr {$die_x1 * $die_y1}]] um2"
puts $record "core: [format %.2f $core_width] x [format %.2f $core_height] um, [format %.0f [expr {$core_width * $core_height}]] um2"
puts $record "utilization of the netlist with scan flops: [format %.1f [expr {100 * $utilization}]]%"
puts $record "west strip: [format %.2f $strip] um, central channel: [format %.2f $channel] um"
puts $record "halo: $halo um"
close $record
puts [read [open [file join $reports floorplan.txt]]]

check_macros
check_supplies -floorplanning
save_stage 2_floorplan
