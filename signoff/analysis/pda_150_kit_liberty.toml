# Analysis, not a release: release 1.4 (the 150 MHz grade, signoff/pda_150.toml, build/pda_150/final/pda.def)
# timed with the kit's current cell Liberty, revision 0.1.4, at every corner (run 038). Sign-off's default for
# ihp-sg13g2 is the open flow's platform copies, revision 0.1.3, which time cells 4 to 6% faster than the views
# that synthesis and layout use (run 016).
#
# Which files: the kit's own, under $PDK_ROOT/ihp-sg13g2/libs.ref, not the graded copies in build/kit.
# - flow/grade.py changes nothing in a view but max_transition (200 lines a corner, 2.5074 to 1.0 ns);
#   every table is the same, so delays, checks and slacks are the same with either file. Run 038 timed
#   release 1.4 with both and found every figure and every slack, electrical and sdc item equal.
# - The grade's limits are not in the Liberty: the SDC sets them, and sign-off reads the SDC after the
#   Liberty, whichever Liberty that is. constraints/pda_150/func.sdc and shift.sdc set the derates (late 1.113
#   on cells, 1.05 on nets, early 0.95 on both, at every corner and in both modes) and set_max_transition 1.0
#   ns on the design and 0.5 ns on clock paths. The sdc check holds them to the 5% derate bar and to
#   max_slew_ns = 1.0 of the limits file, and the electrical check takes the tighter of the Liberty's and the
#   SDC's limit on each pin, which is the SDC's 1.0 / 0.5 ns with either file.
# - A file under $PDK_ROOT counts as the kit's to sign-off, so the corners check still judges its role and
#   supply from its name. A copy under build/ is taken as "the project's own ... as given" (the supply item
#   drops out), and sign-off would rest on a file that the flow's script writes.
# The SRAM keeps the kit's Liberty through its [[macro]] entry (the kit's sg13g2_sram views): lib replaces
# the cells' files alone. Names, roles and RC are the defaults: slow with max RC, typical nominal, fast min.
include = "signoff/pda_150.toml"

[[corner]]
name = "slow_1p08V_125C"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]
