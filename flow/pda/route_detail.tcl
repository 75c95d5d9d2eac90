# Detailed routing of pda, fill and the routed database

source [file join [file dirname [info script]] setup_corners.tcl]
source [file join [file dirname [info script]] trunk_hold.tcl]
load_scenes [flow_env FLOW_INPUT]

# Plain fill cells go in before routing: the kit's decap cells break rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

set held [hold_trunk_wires]
detailed_route -output_drc [file join $reports 9_route_drc.rpt]
release_trunk_wires $held
detailed_route -check_only

check_antennas -report_file [file join $reports 9_route_antennas.rpt]
check_macros
check_supplies

# The database and DEF are written before any extraction, which drops the router's patches.
save_stage 9_route_detail
