# Release 1.6: the core's guard against a stored level of 3, at 133 MHz with release 1.5's spare cells. The
# sources, bench, model and vectors are the patched copy that make writes (make eco2-src); the layout is its
# own, built by make pda_eco2-final on release 1.3's outline and pins.
include = "signoff/pda.limits.toml"
design = "build/eco2/src/design.json"

# Cells timed with the kit's own Liberty, revision 0.1.4, the views that synthesis and layout use, in place
# of sign-off's default platform copies, revision 0.1.3 (run 038). The kit's files, not the graded copies in
# build/kit: the grade only lowers max_transition, which the SDC sets anyway together with the derates. The
# SRAM keeps the kit's Liberty through its macro entry.
[[corner]]
name = "slow_1p08V_125C"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]

[files]
synth = "build/pda_eco2/synth/pda.v"
def = "build/pda_eco2/final/pda.def"
gds = "build/pda_eco2/final/pda.gds"

# A drop-in for releases 1.3 to 1.5: compared with release 1.2's floorplan, whose ports, pins and outline
# those releases keep.
[frozen]
start = "build/pda/2_floorplan.def"
keep = ["ports", "pins", "pin_order", "outline"]

# Hand-made mutants of the guard, planted in the patched copy. The locked bench never gives the core a level
# of 3, so the forced-upset test must catch them.
[[fault]]
name = "guard_unmapped"
build = "make -s eco2-src && sed -i 's/pass_level <= pass_level_load;/pass_level <= bin_level;/' build/eco2/src/rtl/pda_control.sv && grep -q 'pass_level <= bin_level;' build/eco2/src/rtl/pda_control.sv"
command = "make eco2-upset"
says = "scenarios fail"

[[fault]]
name = "product_on_captured_level"
build = "make -s eco2-src && sed -i 's/assign prod_level = pass_level;/assign prod_level = bin_level;/' build/eco2/src/rtl/pda_control.sv && grep -q 'assign prod_level = bin_level;' build/eco2/src/rtl/pda_control.sv"
command = "make eco2-upset"
says = "scenarios fail"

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

[[coverage.exclude]]
module = "pda_accum"
text = ["end else if (raw_sum[32]) begin"]
reason = "sum saturation guard: 256 bins of the largest power a bin can reach sum to about 2^27, far below 2^32"

[[coverage.exclude]]
module = "pda_control"
text = ["default: begin"]
reason = "recovery from the one unused state code, which no input reaches"

[[coverage.exclude]]
module = "pda_peak"
text = ["default: begin"]
reason = "recovery from the one unused state code, which no input reaches"

# Feed points where the chip's TopMetal2 straps (100 um pitch) cross the block's TopMetal1 straps.
# Written by flow/power_sources.py from build/pda_eco2/final/pda.def; run it again after a new floorplan.
[power]
sources.VDD = [
  ["TopMetal1", 66.78, 50.00],
  ["TopMetal1", 66.78, 150.00],
  ["TopMetal1", 66.78, 250.00],
  ["TopMetal1", 66.78, 350.00],
  ["TopMetal1", 66.78, 450.00],
  ["TopMetal1", 66.78, 550.00],
  ["TopMetal1", 66.78, 650.00],
  ["TopMetal1", 66.78, 750.00],
  ["TopMetal1", 66.78, 850.00],
  ["TopMetal1", 66.78, 950.00],
  ["TopMetal1", 66.78, 1050.00],
  ["TopMetal1", 66.78, 1150.00],
  ["TopMetal1", 66.78, 1250.00],
  ["TopMetal1", 142.38, 50.00],
  ["TopMetal1", 142.38, 150.00],
  ["TopMetal1", 142.38, 250.00],
  ["TopMetal1", 142.38, 350.00],
  ["TopMetal1", 142.38, 450.00],
  ["TopMetal1", 142.38, 550.00],
  ["TopMetal1", 142.38, 650.00],
  ["TopMetal1", 142.38, 750.00],
  ["TopMetal1", 142.38, 850.00],
  ["TopMetal1", 142.38, 950.00],
  ["TopMetal1", 142.38, 1050.00],
  ["TopMetal1", 142.38, 1150.00],
  ["TopMetal1", 142.38, 1250.00],
  ["TopMetal1", 217.98, 50.00],
  ["TopMetal1", 217.98, 150.00],
  ["TopMetal1", 217.98, 250.00],
  ["TopMetal1", 217.98, 350.00],
  ["TopMetal1", 217.98, 450.00],
  ["TopMetal1", 217.98, 550.00],
  ["TopMetal1", 217.98, 650.00],
  ["TopMetal1", 217.98, 750.00],
  ["TopMetal1", 217.98, 850.00],
  ["TopMetal1", 217.98, 950.00],
  ["TopMetal1", 217.98, 1050.00],
  ["TopMetal1", 217.98, 1150.00],
  ["TopMetal1", 217.98, 1250.00],
  ["TopMetal1", 293.58, 50.00],
  ["TopMetal1", 293.58, 150.00],
  ["TopMetal1", 293.58, 250.00],
  ["TopMetal1", 293.58, 350.00],
  ["TopMetal1", 293.58, 450.00],
  ["TopMetal1", 293.58, 550.00],
  ["TopMetal1", 293.58, 650.00],
  ["TopMetal1", 293.58, 750.00],
  ["TopMetal1", 293.58, 850.00],
  ["TopMetal1", 293.58, 950.00],
  ["TopMetal1", 293.58, 1050.00],
  ["TopMetal1", 293.58, 1150.00],
  ["TopMetal1", 293.58, 1250.00],
  ["TopMetal1", 369.18, 50.00],
  ["TopMetal1", 369.18, 150.00],
  ["TopMetal1", 369.18, 250.00],
  ["TopMetal1", 369.18, 350.00],
  ["TopMetal1", 369.18, 450.00],
  ["TopMetal1", 369.18, 550.00],
  ["TopMetal1", 369.18, 650.00],
  ["TopMetal1", 369.18, 750.00],
  ["TopMetal1", 369.18, 850.00],
  ["TopMetal1", 369.18, 950.00],
  ["TopMetal1", 369.18, 1050.00],
  ["TopMetal1", 369.18, 1150.00],
  ["TopMetal1", 369.18, 1250.00],
  ["TopMetal1", 444.78, 50.00],
  ["TopMetal1", 444.78, 150.00],
  ["TopMetal1", 444.78, 250.00],
  ["TopMetal1", 444.78, 350.00],
  ["TopMetal1", 444.78, 450.00],
  ["TopMetal1", 444.78, 550.00],
  ["TopMetal1", 444.78, 650.00],
  ["TopMetal1", 444.78, 750.00],
  ["TopMetal1", 444.78, 850.00],
  ["TopMetal1", 444.78, 950.00],
  ["TopMetal1", 444.78, 1050.00],
  ["TopMetal1", 444.78, 1150.00],
  ["TopMetal1", 444.78, 1250.00],
  ["TopMetal1", 520.38, 50.00],
  ["TopMetal1", 520.38, 150.00],
  ["TopMetal1", 520.38, 250.00],
  ["TopMetal1", 520.38, 350.00],
  ["TopMetal1", 520.38, 450.00],
  ["TopMetal1", 520.38, 550.00],
  ["TopMetal1", 520.38, 650.00],
  ["TopMetal1", 520.38, 750.00],
  ["TopMetal1", 520.38, 850.00],
  ["TopMetal1", 520.38, 950.00],
  ["TopMetal1", 520.38, 1050.00],
  ["TopMetal1", 520.38, 1150.00],
  ["TopMetal1", 520.38, 1250.00],
  ["TopMetal1", 595.98, 50.00],
  ["TopMetal1", 595.98, 150.00],
  ["TopMetal1", 595.98, 250.00],
  ["TopMetal1", 595.98, 350.00],
  ["TopMetal1", 595.98, 450.00],
  ["TopMetal1", 595.98, 550.00],
  ["TopMetal1", 595.98, 650.00],
  ["TopMetal1", 595.98, 750.00],
  ["TopMetal1", 595.98, 850.00],
  ["TopMetal1", 595.98, 950.00],
  ["TopMetal1", 595.98, 1050.00],
  ["TopMetal1", 595.98, 1150.00],
  ["TopMetal1", 595.98, 1250.00],
  ["TopMetal1", 671.58, 50.00],
  ["TopMetal1", 671.58, 150.00],
  ["TopMetal1", 671.58, 250.00],
  ["TopMetal1", 671.58, 350.00],
  ["TopMetal1", 671.58, 450.00],
  ["TopMetal1", 671.58, 550.00],
  ["TopMetal1", 671.58, 650.00],
  ["TopMetal1", 671.58, 750.00],
  ["TopMetal1", 671.58, 850.00],
  ["TopMetal1", 671.58, 950.00],
  ["TopMetal1", 671.58, 1050.00],
  ["TopMetal1", 671.58, 1150.00],
  ["TopMetal1", 671.58, 1250.00],
  ["TopMetal1", 747.18, 50.00],
  ["TopMetal1", 747.18, 150.00],
  ["TopMetal1", 747.18, 250.00],
  ["TopMetal1", 747.18, 350.00],
  ["TopMetal1", 747.18, 450.00],
  ["TopMetal1", 747.18, 550.00],
  ["TopMetal1", 747.18, 650.00],
  ["TopMetal1", 747.18, 750.00],
  ["TopMetal1", 747.18, 850.00],
  ["TopMetal1", 747.18, 950.00],
  ["TopMetal1", 747.18, 1050.00],
  ["TopMetal1", 747.18, 1150.00],
  ["TopMetal1", 747.18, 1250.00],
  ["TopMetal1", 822.78, 50.00],
  ["TopMetal1", 822.78, 150.00],
  ["TopMetal1", 822.78, 250.00],
  ["TopMetal1", 822.78, 350.00],
  ["TopMetal1", 822.78, 450.00],
  ["TopMetal1", 822.78, 550.00],
  ["TopMetal1", 822.78, 650.00],
  ["TopMetal1", 822.78, 750.00],
  ["TopMetal1", 822.78, 850.00],
  ["TopMetal1", 822.78, 950.00],
  ["TopMetal1", 822.78, 1050.00],
  ["TopMetal1", 822.78, 1150.00],
  ["TopMetal1", 822.78, 1250.00],
  ["TopMetal1", 898.38, 50.00],
  ["TopMetal1", 898.38, 150.00],
  ["TopMetal1", 898.38, 250.00],
  ["TopMetal1", 898.38, 350.00],
  ["TopMetal1", 898.38, 450.00],
  ["TopMetal1", 898.38, 550.00],
  ["TopMetal1", 898.38, 650.00],
  ["TopMetal1", 898.38, 750.00],
  ["TopMetal1", 898.38, 850.00],
  ["TopMetal1", 898.38, 950.00],
  ["TopMetal1", 898.38, 1050.00],
  ["TopMetal1", 898.38, 1150.00],
  ["TopMetal1", 898.38, 1250.00],
  ["TopMetal1", 973.98, 50.00],
  ["TopMetal1", 973.98, 150.00],
  ["TopMetal1", 973.98, 250.00],
  ["TopMetal1", 973.98, 350.00],
  ["TopMetal1", 973.98, 450.00],
  ["TopMetal1", 973.98, 550.00],
  ["TopMetal1", 973.98, 650.00],
  ["TopMetal1", 973.98, 750.00],
  ["TopMetal1", 973.98, 850.00],
  ["TopMetal1", 973.98, 950.00],
  ["TopMetal1", 973.98, 1050.00],
  ["TopMetal1", 973.98, 1150.00],
  ["TopMetal1", 973.98, 1250.00],
  ["TopMetal1", 1049.58, 50.00],
  ["TopMetal1", 1049.58, 150.00],
  ["TopMetal1", 1049.58, 250.00],
  ["TopMetal1", 1049.58, 350.00],
  ["TopMetal1", 1049.58, 450.00],
  ["TopMetal1", 1049.58, 550.00],
  ["TopMetal1", 1049.58, 650.00],
  ["TopMetal1", 1049.58, 750.00],
  ["TopMetal1", 1049.58, 850.00],
  ["TopMetal1", 1049.58, 950.00],
  ["TopMetal1", 1049.58, 1050.00],
  ["TopMetal1", 1049.58, 1150.00],
  ["TopMetal1", 1049.58, 1250.00],
  ["TopMetal1", 1125.18, 50.00],
  ["TopMetal1", 1125.18, 150.00],
  ["TopMetal1", 1125.18, 250.00],
  ["TopMetal1", 1125.18, 350.00],
  ["TopMetal1", 1125.18, 450.00],
  ["TopMetal1", 1125.18, 550.00],
  ["TopMetal1", 1125.18, 650.00],
  ["TopMetal1", 1125.18, 750.00],
  ["TopMetal1", 1125.18, 850.00],
  ["TopMetal1", 1125.18, 950.00],
  ["TopMetal1", 1125.18, 1050.00],
  ["TopMetal1", 1125.18, 1150.00],
  ["TopMetal1", 1125.18, 1250.00],
  ["TopMetal1", 1200.78, 50.00],
  ["TopMetal1", 1200.78, 150.00],
  ["TopMetal1", 1200.78, 250.00],
  ["TopMetal1", 1200.78, 350.00],
  ["TopMetal1", 1200.78, 450.00],
  ["TopMetal1", 1200.78, 550.00],
  ["TopMetal1", 1200.78, 650.00],
  ["TopMetal1", 1200.78, 750.00],
  ["TopMetal1", 1200.78, 850.00],
  ["TopMetal1", 1200.78, 950.00],
  ["TopMetal1", 1200.78, 1050.00],
  ["TopMetal1", 1200.78, 1150.00],
  ["TopMetal1", 1200.78, 1250.00],
  ["TopMetal1", 1276.38, 50.00],
  ["TopMetal1", 1276.38, 150.00],
  ["TopMetal1", 1276.38, 250.00],
  ["TopMetal1", 1276.38, 350.00],
  ["TopMetal1", 1276.38, 450.00],
  ["TopMetal1", 1276.38, 550.00],
  ["TopMetal1", 1276.38, 650.00],
  ["TopMetal1", 1276.38, 750.00],
  ["TopMetal1", 1276.38, 850.00],
  ["TopMetal1", 1276.38, 950.00],
  ["TopMetal1", 1276.38, 1050.00],
  ["TopMetal1", 1276.38, 1150.00],
  ["TopMetal1", 1276.38, 1250.00],
  ["TopMetal1", 1351.98, 50.00],
  ["TopMetal1", 1351.98, 150.00],
  ["TopMetal1", 1351.98, 250.00],
  ["TopMetal1", 1351.98, 350.00],
  ["TopMetal1", 1351.98, 450.00],
  ["TopMetal1", 1351.98, 550.00],
  ["TopMetal1", 1351.98, 650.00],
  ["TopMetal1", 1351.98, 750.00],
  ["TopMetal1", 1351.98, 850.00],
  ["TopMetal1", 1351.98, 950.00],
  ["TopMetal1", 1351.98, 1050.00],
  ["TopMetal1", 1351.98, 1150.00],
  ["TopMetal1", 1351.98, 1250.00],
  ["TopMetal1", 1427.58, 50.00],
  ["TopMetal1", 1427.58, 150.00],
  ["TopMetal1", 1427.58, 250.00],
  ["TopMetal1", 1427.58, 350.00],
  ["TopMetal1", 1427.58, 450.00],
  ["TopMetal1", 1427.58, 550.00],
  ["TopMetal1", 1427.58, 650.00],
  ["TopMetal1", 1427.58, 750.00],
  ["TopMetal1", 1427.58, 850.00],
  ["TopMetal1", 1427.58, 950.00],
  ["TopMetal1", 1427.58, 1050.00],
  ["TopMetal1", 1427.58, 1150.00],
  ["TopMetal1", 1427.58, 1250.00],
  ["TopMetal1", 1503.18, 50.00],
  ["TopMetal1", 1503.18, 150.00],
  ["TopMetal1", 1503.18, 250.00],
  ["TopMetal1", 1503.18, 350.00],
  ["TopMetal1", 1503.18, 450.00],
  ["TopMetal1", 1503.18, 550.00],
  ["TopMetal1", 1503.18, 650.00],
  ["TopMetal1", 1503.18, 750.00],
  ["TopMetal1", 1503.18, 850.00],
  ["TopMetal1", 1503.18, 950.00],
  ["TopMetal1", 1503.18, 1050.00],
  ["TopMetal1", 1503.18, 1150.00],
  ["TopMetal1", 1503.18, 1250.00],
  ["TopMetal1", 1578.78, 50.00],
  ["TopMetal1", 1578.78, 150.00],
  ["TopMetal1", 1578.78, 250.00],
  ["TopMetal1", 1578.78, 350.00],
  ["TopMetal1", 1578.78, 450.00],
  ["TopMetal1", 1578.78, 550.00],
  ["TopMetal1", 1578.78, 650.00],
  ["TopMetal1", 1578.78, 750.00],
  ["TopMetal1", 1578.78, 850.00],
  ["TopMetal1", 1578.78, 950.00],
  ["TopMetal1", 1578.78, 1050.00],
  ["TopMetal1", 1578.78, 1150.00],
  ["TopMetal1", 1578.78, 1250.00],
  ["TopMetal1", 1654.38, 50.00],
  ["TopMetal1", 1654.38, 150.00],
  ["TopMetal1", 1654.38, 250.00],
  ["TopMetal1", 1654.38, 350.00],
  ["TopMetal1", 1654.38, 450.00],
  ["TopMetal1", 1654.38, 550.00],
  ["TopMetal1", 1654.38, 650.00],
  ["TopMetal1", 1654.38, 750.00],
  ["TopMetal1", 1654.38, 850.00],
  ["TopMetal1", 1654.38, 950.00],
  ["TopMetal1", 1654.38, 1050.00],
  ["TopMetal1", 1654.38, 1150.00],
  ["TopMetal1", 1654.38, 1250.00],
  ["TopMetal1", 1729.98, 50.00],
  ["TopMetal1", 1729.98, 150.00],
  ["TopMetal1", 1729.98, 250.00],
  ["TopMetal1", 1729.98, 350.00],
  ["TopMetal1", 1729.98, 450.00],
  ["TopMetal1", 1729.98, 550.00],
  ["TopMetal1", 1729.98, 650.00],
  ["TopMetal1", 1729.98, 750.00],
  ["TopMetal1", 1729.98, 850.00],
  ["TopMetal1", 1729.98, 950.00],
  ["TopMetal1", 1729.98, 1050.00],
  ["TopMetal1", 1729.98, 1150.00],
  ["TopMetal1", 1729.98, 1250.00],
  ["TopMetal1", 1805.58, 50.00],
  ["TopMetal1", 1805.58, 150.00],
  ["TopMetal1", 1805.58, 250.00],
  ["TopMetal1", 1805.58, 350.00],
  ["TopMetal1", 1805.58, 450.00],
  ["TopMetal1", 1805.58, 550.00],
  ["TopMetal1", 1805.58, 650.00],
  ["TopMetal1", 1805.58, 750.00],
  ["TopMetal1", 1805.58, 850.00],
  ["TopMetal1", 1805.58, 950.00],
  ["TopMetal1", 1805.58, 1050.00],
  ["TopMetal1", 1805.58, 1150.00],
  ["TopMetal1", 1805.58, 1250.00],
  ["TopMetal1", 1881.18, 50.00],
  ["TopMetal1", 1881.18, 150.00],
  ["TopMetal1", 1881.18, 250.00],
  ["TopMetal1", 1881.18, 350.00],
  ["TopMetal1", 1881.18, 450.00],
  ["TopMetal1", 1881.18, 550.00],
  ["TopMetal1", 1881.18, 650.00],
  ["TopMetal1", 1881.18, 750.00],
  ["TopMetal1", 1881.18, 850.00],
  ["TopMetal1", 1881.18, 950.00],
  ["TopMetal1", 1881.18, 1050.00],
  ["TopMetal1", 1881.18, 1150.00],
  ["TopMetal1", 1881.18, 1250.00],
]
sources.VSS = [
  ["TopMetal1", 28.98, 100.00],
  ["TopMetal1", 28.98, 200.00],
  ["TopMetal1", 28.98, 300.00],
  ["TopMetal1", 28.98, 400.00],
  ["TopMetal1", 28.98, 500.00],
  ["TopMetal1", 28.98, 600.00],
  ["TopMetal1", 28.98, 700.00],
  ["TopMetal1", 28.98, 800.00],
  ["TopMetal1", 28.98, 900.00],
  ["TopMetal1", 28.98, 1000.00],
  ["TopMetal1", 28.98, 1100.00],
  ["TopMetal1", 28.98, 1200.00],
  ["TopMetal1", 104.58, 100.00],
  ["TopMetal1", 104.58, 200.00],
  ["TopMetal1", 104.58, 300.00],
  ["TopMetal1", 104.58, 400.00],
  ["TopMetal1", 104.58, 500.00],
  ["TopMetal1", 104.58, 600.00],
  ["TopMetal1", 104.58, 700.00],
  ["TopMetal1", 104.58, 800.00],
  ["TopMetal1", 104.58, 900.00],
  ["TopMetal1", 104.58, 1000.00],
  ["TopMetal1", 104.58, 1100.00],
  ["TopMetal1", 104.58, 1200.00],
  ["TopMetal1", 180.18, 100.00],
  ["TopMetal1", 180.18, 200.00],
  ["TopMetal1", 180.18, 300.00],
  ["TopMetal1", 180.18, 400.00],
  ["TopMetal1", 180.18, 500.00],
  ["TopMetal1", 180.18, 600.00],
  ["TopMetal1", 180.18, 700.00],
  ["TopMetal1", 180.18, 800.00],
  ["TopMetal1", 180.18, 900.00],
  ["TopMetal1", 180.18, 1000.00],
  ["TopMetal1", 180.18, 1100.00],
  ["TopMetal1", 180.18, 1200.00],
  ["TopMetal1", 255.78, 100.00],
  ["TopMetal1", 255.78, 200.00],
  ["TopMetal1", 255.78, 300.00],
  ["TopMetal1", 255.78, 400.00],
  ["TopMetal1", 255.78, 500.00],
  ["TopMetal1", 255.78, 600.00],
  ["TopMetal1", 255.78, 700.00],
  ["TopMetal1", 255.78, 800.00],
  ["TopMetal1", 255.78, 900.00],
  ["TopMetal1", 255.78, 1000.00],
  ["TopMetal1", 255.78, 1100.00],
  ["TopMetal1", 255.78, 1200.00],
  ["TopMetal1", 331.38, 100.00],
  ["TopMetal1", 331.38, 200.00],
  ["TopMetal1", 331.38, 300.00],
  ["TopMetal1", 331.38, 400.00],
  ["TopMetal1", 331.38, 500.00],
  ["TopMetal1", 331.38, 600.00],
  ["TopMetal1", 331.38, 700.00],
  ["TopMetal1", 331.38, 800.00],
  ["TopMetal1", 331.38, 900.00],
  ["TopMetal1", 331.38, 1000.00],
  ["TopMetal1", 331.38, 1100.00],
  ["TopMetal1", 331.38, 1200.00],
  ["TopMetal1", 406.98, 100.00],
  ["TopMetal1", 406.98, 200.00],
  ["TopMetal1", 406.98, 300.00],
  ["TopMetal1", 406.98, 400.00],
  ["TopMetal1", 406.98, 500.00],
  ["TopMetal1", 406.98, 600.00],
  ["TopMetal1", 406.98, 700.00],
  ["TopMetal1", 406.98, 800.00],
  ["TopMetal1", 406.98, 900.00],
  ["TopMetal1", 406.98, 1000.00],
  ["TopMetal1", 406.98, 1100.00],
  ["TopMetal1", 406.98, 1200.00],
  ["TopMetal1", 482.58, 100.00],
  ["TopMetal1", 482.58, 200.00],
  ["TopMetal1", 482.58, 300.00],
  ["TopMetal1", 482.58, 400.00],
  ["TopMetal1", 482.58, 500.00],
  ["TopMetal1", 482.58, 600.00],
  ["TopMetal1", 482.58, 700.00],
  ["TopMetal1", 482.58, 800.00],
  ["TopMetal1", 482.58, 900.00],
  ["TopMetal1", 482.58, 1000.00],
  ["TopMetal1", 482.58, 1100.00],
  ["TopMetal1", 482.58, 1200.00],
  ["TopMetal1", 558.18, 100.00],
  ["TopMetal1", 558.18, 200.00],
  ["TopMetal1", 558.18, 300.00],
  ["TopMetal1", 558.18, 400.00],
  ["TopMetal1", 558.18, 500.00],
  ["TopMetal1", 558.18, 600.00],
  ["TopMetal1", 558.18, 700.00],
  ["TopMetal1", 558.18, 800.00],
  ["TopMetal1", 558.18, 900.00],
  ["TopMetal1", 558.18, 1000.00],
  ["TopMetal1", 558.18, 1100.00],
  ["TopMetal1", 558.18, 1200.00],
  ["TopMetal1", 633.78, 100.00],
  ["TopMetal1", 633.78, 200.00],
  ["TopMetal1", 633.78, 300.00],
  ["TopMetal1", 633.78, 400.00],
  ["TopMetal1", 633.78, 500.00],
  ["TopMetal1", 633.78, 600.00],
  ["TopMetal1", 633.78, 700.00],
  ["TopMetal1", 633.78, 800.00],
  ["TopMetal1", 633.78, 900.00],
  ["TopMetal1", 633.78, 1000.00],
  ["TopMetal1", 633.78, 1100.00],
  ["TopMetal1", 633.78, 1200.00],
  ["TopMetal1", 709.38, 100.00],
  ["TopMetal1", 709.38, 200.00],
  ["TopMetal1", 709.38, 300.00],
  ["TopMetal1", 709.38, 400.00],
  ["TopMetal1", 709.38, 500.00],
  ["TopMetal1", 709.38, 600.00],
  ["TopMetal1", 709.38, 700.00],
  ["TopMetal1", 709.38, 800.00],
  ["TopMetal1", 709.38, 900.00],
  ["TopMetal1", 709.38, 1000.00],
  ["TopMetal1", 709.38, 1100.00],
  ["TopMetal1", 709.38, 1200.00],
  ["TopMetal1", 784.98, 100.00],
  ["TopMetal1", 784.98, 200.00],
  ["TopMetal1", 784.98, 300.00],
  ["TopMetal1", 784.98, 400.00],
  ["TopMetal1", 784.98, 500.00],
  ["TopMetal1", 784.98, 600.00],
  ["TopMetal1", 784.98, 700.00],
  ["TopMetal1", 784.98, 800.00],
  ["TopMetal1", 784.98, 900.00],
  ["TopMetal1", 784.98, 1000.00],
  ["TopMetal1", 784.98, 1100.00],
  ["TopMetal1", 784.98, 1200.00],
  ["TopMetal1", 860.58, 100.00],
  ["TopMetal1", 860.58, 200.00],
  ["TopMetal1", 860.58, 300.00],
  ["TopMetal1", 860.58, 400.00],
  ["TopMetal1", 860.58, 500.00],
  ["TopMetal1", 860.58, 600.00],
  ["TopMetal1", 860.58, 700.00],
  ["TopMetal1", 860.58, 800.00],
  ["TopMetal1", 860.58, 900.00],
  ["TopMetal1", 860.58, 1000.00],
  ["TopMetal1", 860.58, 1100.00],
  ["TopMetal1", 860.58, 1200.00],
  ["TopMetal1", 936.18, 100.00],
  ["TopMetal1", 936.18, 200.00],
  ["TopMetal1", 936.18, 300.00],
  ["TopMetal1", 936.18, 400.00],
  ["TopMetal1", 936.18, 500.00],
  ["TopMetal1", 936.18, 600.00],
  ["TopMetal1", 936.18, 700.00],
  ["TopMetal1", 936.18, 800.00],
  ["TopMetal1", 936.18, 900.00],
  ["TopMetal1", 936.18, 1000.00],
  ["TopMetal1", 936.18, 1100.00],
  ["TopMetal1", 936.18, 1200.00],
  ["TopMetal1", 1011.78, 100.00],
  ["TopMetal1", 1011.78, 200.00],
  ["TopMetal1", 1011.78, 300.00],
  ["TopMetal1", 1011.78, 400.00],
  ["TopMetal1", 1011.78, 500.00],
  ["TopMetal1", 1011.78, 600.00],
  ["TopMetal1", 1011.78, 700.00],
  ["TopMetal1", 1011.78, 800.00],
  ["TopMetal1", 1011.78, 900.00],
  ["TopMetal1", 1011.78, 1000.00],
  ["TopMetal1", 1011.78, 1100.00],
  ["TopMetal1", 1011.78, 1200.00],
  ["TopMetal1", 1087.38, 100.00],
  ["TopMetal1", 1087.38, 200.00],
  ["TopMetal1", 1087.38, 300.00],
  ["TopMetal1", 1087.38, 400.00],
  ["TopMetal1", 1087.38, 500.00],
  ["TopMetal1", 1087.38, 600.00],
  ["TopMetal1", 1087.38, 700.00],
  ["TopMetal1", 1087.38, 800.00],
  ["TopMetal1", 1087.38, 900.00],
  ["TopMetal1", 1087.38, 1000.00],
  ["TopMetal1", 1087.38, 1100.00],
  ["TopMetal1", 1087.38, 1200.00],
  ["TopMetal1", 1162.98, 100.00],
  ["TopMetal1", 1162.98, 200.00],
  ["TopMetal1", 1162.98, 300.00],
  ["TopMetal1", 1162.98, 400.00],
  ["TopMetal1", 1162.98, 500.00],
  ["TopMetal1", 1162.98, 600.00],
  ["TopMetal1", 1162.98, 700.00],
  ["TopMetal1", 1162.98, 800.00],
  ["TopMetal1", 1162.98, 900.00],
  ["TopMetal1", 1162.98, 1000.00],
  ["TopMetal1", 1162.98, 1100.00],
  ["TopMetal1", 1162.98, 1200.00],
  ["TopMetal1", 1238.58, 100.00],
  ["TopMetal1", 1238.58, 200.00],
  ["TopMetal1", 1238.58, 300.00],
  ["TopMetal1", 1238.58, 400.00],
  ["TopMetal1", 1238.58, 500.00],
  ["TopMetal1", 1238.58, 600.00],
  ["TopMetal1", 1238.58, 700.00],
  ["TopMetal1", 1238.58, 800.00],
  ["TopMetal1", 1238.58, 900.00],
  ["TopMetal1", 1238.58, 1000.00],
  ["TopMetal1", 1238.58, 1100.00],
  ["TopMetal1", 1238.58, 1200.00],
  ["TopMetal1", 1314.18, 100.00],
  ["TopMetal1", 1314.18, 200.00],
  ["TopMetal1", 1314.18, 300.00],
  ["TopMetal1", 1314.18, 400.00],
  ["TopMetal1", 1314.18, 500.00],
  ["TopMetal1", 1314.18, 600.00],
  ["TopMetal1", 1314.18, 700.00],
  ["TopMetal1", 1314.18, 800.00],
  ["TopMetal1", 1314.18, 900.00],
  ["TopMetal1", 1314.18, 1000.00],
  ["TopMetal1", 1314.18, 1100.00],
  ["TopMetal1", 1314.18, 1200.00],
  ["TopMetal1", 1389.78, 100.00],
  ["TopMetal1", 1389.78, 200.00],
  ["TopMetal1", 1389.78, 300.00],
  ["TopMetal1", 1389.78, 400.00],
  ["TopMetal1", 1389.78, 500.00],
  ["TopMetal1", 1389.78, 600.00],
  ["TopMetal1", 1389.78, 700.00],
  ["TopMetal1", 1389.78, 800.00],
  ["TopMetal1", 1389.78, 900.00],
  ["TopMetal1", 1389.78, 1000.00],
  ["TopMetal1", 1389.78, 1100.00],
  ["TopMetal1", 1389.78, 1200.00],
  ["TopMetal1", 1465.38, 100.00],
  ["TopMetal1", 1465.38, 200.00],
  ["TopMetal1", 1465.38, 300.00],
  ["TopMetal1", 1465.38, 400.00],
  ["TopMetal1", 1465.38, 500.00],
  ["TopMetal1", 1465.38, 600.00],
  ["TopMetal1", 1465.38, 700.00],
  ["TopMetal1", 1465.38, 800.00],
  ["TopMetal1", 1465.38, 900.00],
  ["TopMetal1", 1465.38, 1000.00],
  ["TopMetal1", 1465.38, 1100.00],
  ["TopMetal1", 1465.38, 1200.00],
  ["TopMetal1", 1540.98, 100.00],
  ["TopMetal1", 1540.98, 200.00],
  ["TopMetal1", 1540.98, 300.00],
  ["TopMetal1", 1540.98, 400.00],
  ["TopMetal1", 1540.98, 500.00],
  ["TopMetal1", 1540.98, 600.00],
  ["TopMetal1", 1540.98, 700.00],
  ["TopMetal1", 1540.98, 800.00],
  ["TopMetal1", 1540.98, 900.00],
  ["TopMetal1", 1540.98, 1000.00],
  ["TopMetal1", 1540.98, 1100.00],
  ["TopMetal1", 1540.98, 1200.00],
  ["TopMetal1", 1616.58, 100.00],
  ["TopMetal1", 1616.58, 200.00],
  ["TopMetal1", 1616.58, 300.00],
  ["TopMetal1", 1616.58, 400.00],
  ["TopMetal1", 1616.58, 500.00],
  ["TopMetal1", 1616.58, 600.00],
  ["TopMetal1", 1616.58, 700.00],
  ["TopMetal1", 1616.58, 800.00],
  ["TopMetal1", 1616.58, 900.00],
  ["TopMetal1", 1616.58, 1000.00],
  ["TopMetal1", 1616.58, 1100.00],
  ["TopMetal1", 1616.58, 1200.00],
  ["TopMetal1", 1692.18, 100.00],
  ["TopMetal1", 1692.18, 200.00],
  ["TopMetal1", 1692.18, 300.00],
  ["TopMetal1", 1692.18, 400.00],
  ["TopMetal1", 1692.18, 500.00],
  ["TopMetal1", 1692.18, 600.00],
  ["TopMetal1", 1692.18, 700.00],
  ["TopMetal1", 1692.18, 800.00],
  ["TopMetal1", 1692.18, 900.00],
  ["TopMetal1", 1692.18, 1000.00],
  ["TopMetal1", 1692.18, 1100.00],
  ["TopMetal1", 1692.18, 1200.00],
  ["TopMetal1", 1767.78, 100.00],
  ["TopMetal1", 1767.78, 200.00],
  ["TopMetal1", 1767.78, 300.00],
  ["TopMetal1", 1767.78, 400.00],
  ["TopMetal1", 1767.78, 500.00],
  ["TopMetal1", 1767.78, 600.00],
  ["TopMetal1", 1767.78, 700.00],
  ["TopMetal1", 1767.78, 800.00],
  ["TopMetal1", 1767.78, 900.00],
  ["TopMetal1", 1767.78, 1000.00],
  ["TopMetal1", 1767.78, 1100.00],
  ["TopMetal1", 1767.78, 1200.00],
  ["TopMetal1", 1843.38, 100.00],
  ["TopMetal1", 1843.38, 200.00],
  ["TopMetal1", 1843.38, 300.00],
  ["TopMetal1", 1843.38, 400.00],
  ["TopMetal1", 1843.38, 500.00],
  ["TopMetal1", 1843.38, 600.00],
  ["TopMetal1", 1843.38, 700.00],
  ["TopMetal1", 1843.38, 800.00],
  ["TopMetal1", 1843.38, 900.00],
  ["TopMetal1", 1843.38, 1000.00],
  ["TopMetal1", 1843.38, 1100.00],
  ["TopMetal1", 1843.38, 1200.00],
]
