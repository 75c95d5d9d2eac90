# Clock tree of pda, the stage after detailed placement; not built yet

source [file join [file dirname [info script]] setup.tcl]
load_stage [flow_env FLOW_INPUT]

flow_fail "the clock tree stage has no steps yet"
