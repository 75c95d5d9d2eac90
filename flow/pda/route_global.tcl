# Global routing of pda, antenna repair and timing repair on the global routes

source [file join [file dirname [info script]] setup_corners.tcl]
load_scenes [flow_env FLOW_INPUT]

# Capacity kept free for the detailed router: crowding Metal2 slows it most.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15

global_route -congestion_report_file [file join $reports 8_congestion.rpt]
estimate_parasitics -global_routing
report_clock_tree [file join $reports 8_route_global_clock_routed.txt]

# repair
# Extraction reads slews on long reset and scan nets above the estimates, so 15% of the limit is kept in
# hand. The nets of scan_en and test_mode are repaired with their case analysis lifted.
#
# Hold is first repaired here, on the final trees, with 0.05 ns in hand: the ECO repairs it again on the
# extracted layout with the same margin, where flow and sign-off agree within 20 ps (run 016). The global
# routes read scan links slower than extraction does: with 0.1 ns in hand here, 1,859 hold cells went in
# at this stage in run 023, mostly on scan links, and 841 scan data pins had under 0.1 ns, while in the
# extracted run 021 every scan link without a hold cell had 0.110 ns or more. No margin at all here saved
# nothing (run 026).
global_route -start_incremental
hold_spare_flops 1
repair_design_unheld {scan_en test_mode} -slew_margin 15 -case_ports
repair_timing -setup
repair_timing -hold -hold_margin 0.05
hold_spare_flops 0
detailed_placement
global_route -end_incremental

# antennas
repair_antennas sg13g2_antennanp -ratio_margin 10
check_placement
global_connect
estimate_parasitics -global_routing

check_macros
check_supplies
save_stage 8_route_global
