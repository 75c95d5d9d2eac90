include = "signoff/pda.limits.toml"
design = "design.json"

[files]
synth = "build/pda/synth/pda.v"
def = "build/pda/final/pda.def"
gds = "build/pda/final/pda.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis"

# Every endpoint is timed in both modes: scan ports get a functional budget,
# and the stream ports keep theirs in shift.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# crossings between clk_fe and clk_core, and the reset inputs

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_bank0.ack", "u_control.u_bank1.ack", "u_ingest.u_bank0.req", "u_ingest.u_bank1.req"]
reason = "four-phase handshake of the two history banks, one pda_sync per bit on the receiving side"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stage2", "u_fe_reset.stage2"]
reason = "each domain's synchronized reset reaches the other domain as data, through a pda_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ingest.desc0", "u_ingest.desc1"]
reason = "bank descriptors, written only while the front end owns the bank and held while the core owns it; the core samples them only after its synchronized req"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
modes = ["func"]
reason = "core reset pin, asserted asynchronously and released through pda_reset_sync"

[[crossing]]
scheme = "reset"
from = ["rst_fe_n"]
to = ["u_fe_reset.stage1", "u_fe_reset.stage2"]
modes = ["func"]
reason = "front-end reset pin, asserted asynchronously and released through pda_reset_sync"
