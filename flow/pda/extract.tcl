# Parasitics of a routed stage of pda at the slow, typical and fast corners, as sign-off extracts them

source [file join [file dirname [info script]] .. lib.tcl]

set results [flow_env FLOW_RESULTS]
set stage [flow_env FLOW_INPUT]
set spef_dir [file join $results spef]
file mkdir $spef_dir

# Cut layers keep the resistance of the technology LEF, which the rules lack, so the platform's RC script is
# not read here: it would set the estimates' via values.
foreach lef [flow_env FLOW_LEFS] {
  read_lef $lef
}
read_def [file join $results $stage.def]

# The kit's rules are nominal. The slow corner takes 12% more capacitance and the fast corner 12% less,
# about the spread of the kit's maximum and minimum rule sets, and resistance stays nominal. Each
# adjust_rc scales the one extraction from its nominal values, not from the last adjustment.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file [flow_env FLOW_RCX]
foreach {corner factor} {slow 1.12 typ 1.0 fast 0.88} {
  adjust_rc -cc_factor $factor -gndc_factor $factor
  write_spef [file join $spef_dir $stage.$corner.spef]
}
