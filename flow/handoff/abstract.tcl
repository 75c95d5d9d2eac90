# Abstract and netlists of the final routed database

source [file join [file dirname [info script]] .. lib.tcl]

read_db [flow_env HANDOFF_DB]

# Every layer that the block uses is blocked over the whole die, and the pins are cleared afterwards.
write_abstract_lef -bloat_occupied_layers [flow_env HANDOFF_ABSTRACT]

# The netlist for LVS keeps the supplies and the fill. Fill cells have no pins but the supplies, so the
# netlist for simulation and timing leaves them out.
write_verilog -include_pwr_gnd [flow_env HANDOFF_LVS_NETLIST]
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} [flow_env HANDOFF_NETLIST]
