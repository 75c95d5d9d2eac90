# Session set-up for the stages from the clock tree on, with the slow and fast corners

source [file join [file dirname [info script]] .. lib.tcl]

set results [flow_env FLOW_RESULTS]
set reports [flow_env FLOW_REPORTS]
file mkdir $results $reports

# Slow views first: a cell's pins and functions come from the first library that has it.
foreach lib [concat [flow_env FLOW_LIBS] [flow_env FLOW_FAST_LIBS]] {
  read_liberty $lib
}
