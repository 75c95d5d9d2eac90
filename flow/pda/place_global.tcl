# Global placement of pda

source [file join [file dirname [info script]] setup.tcl]
load_stage [flow_env FLOW_INPUT]

# The placer's own repair is left out: on estimated timing before any legalization it buffered the two
# tie nets of synthesis (4,325 constant pins) and every net over the fanout limit, 5,061 buffers in run 021.
# The constant pins get tie cells of their own after placement, and the electrical repair after port
# buffering buffers what the limits need.
global_placement -timing_driven -density 0.6 -keep_resize_below_overflow 0

check_macros
save_stage 4_place_global
