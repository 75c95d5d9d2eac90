# Global placement of pda

source [file join [file dirname [info script]] setup.tcl]
load_stage [flow_env FLOW_INPUT]

global_placement -timing_driven -density 0.6

check_macros
save_stage 4_place_global
