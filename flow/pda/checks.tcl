# CI checks of a layout stage: constraints that match nothing or leave endpoints open, macros, supplies

source [file join [file dirname [info script]] setup.tcl]
load_stage [flow_env FLOW_INPUT]

check_constraints
check_macros

# Cells are not on their rows yet after global placement, so the grid is checked on its own shapes, and
# each cell's supply pins by their nets.
check_supplies -floorplanning

puts "checks passed: [flow_env FLOW_INPUT] with [flow_env FLOW_SDC]"
