# Engineering changes on a saved stage of pda; none so far

source [file join [file dirname [info script]] setup.tcl]
load_stage [flow_env FLOW_INPUT]

flow_fail "no change is defined for this stage"
