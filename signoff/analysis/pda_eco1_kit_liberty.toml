# Release 1.3 timed on the kit's cell Liberty, revision 0.1.4, at every corner (run 038), where its
# sign-off has the open flow's copies, revision 0.1.3. The kit's files, not the graded copies in build/kit,
# since the grade only lowers max_transition, which the SDC sets anyway together with the derates; run 038
# found the same figures with both. The SRAM keeps the kit's Liberty through its macro entry.
include = "signoff/pda_eco1.toml"

[[corner]]
name = "slow_1p08V_125C"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]
