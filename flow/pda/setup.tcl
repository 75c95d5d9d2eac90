# Session set-up for every layout stage of pda

source [file join [file dirname [info script]] .. lib.tcl]

set results [flow_env FLOW_RESULTS]
set reports [flow_env FLOW_REPORTS]
file mkdir $results $reports

foreach lib [flow_env FLOW_LIBS] {
  read_liberty $lib
}
