# Release 1.7: the 150 MHz grade with release 1.6's function and release 1.5's spare cells, timed on the
# kit's cell Liberty in the flow and in sign-off, built into build/pda_150_spare

GRADE_PATCHES := grade/pda_150/tb.patch $(sort $(wildcard grade/pda_150_spare/*.patch))
RELEASE_SRC := $(BUILD)/eco2/src

RESULTS := $(BUILD)/pda_150_spare
GRADE_SRC := $(RESULTS)/src
REPORTS := $(RESULTS)/reports
STAMPS := $(RESULTS)/stamps
CONSTRAINTS := constraints/pda_150
SDC := $(CONSTRAINTS)/func.sdc
SIGNOFF_CONFIG := signoff/pda_150_spare.toml
EARLY_OUT := $(BUILD)/signoff-early-pda_150_spare
RTL := $(addprefix $(GRADE_SRC)/,$(sort $(wildcard rtl/*.sv)))
CHECKS := $(BUILD)/checks-pda_150_spare
SIGNOFF_OUT := $(BUILD)/signoff/pda_150_spare
UTILIZATION_BAND := no

# settings of the layout stages, each in its stage's stamp
# floorplan: every signal pin where releases 1.3 to 1.6 have it, taken from release 1.2's floorplan
PINS_DEF := $(BUILD)/pda/2_floorplan.def
export FLOW_PINS_DEF := $(PINS_DEF)
SETTINGS_2_floorplan := FLOW_PINS_DEF=$(PINS_DEF)
INPUTS_2_floorplan := $(PINS_DEF)
# spare cells after global placement, as release 1.5
export FLOW_SPARES := 1
# clock tree: core SRAM clock pins fed two buffers above the registers' depth, as release 1.4
export FLOW_SRAM_CLOCK_ADVANCE := 2
SETTINGS_7_cts := FLOW_SRAM_CLOCK_ADVANCE=$(FLOW_SRAM_CLOCK_ADVANCE)
# clock trunk: nets still without a corridor after balancing are planned again ahead of the others
export FLOW_TRUNK_REPLAN := 1
SETTINGS_7_trunk := FLOW_TRUNK_REPLAN=$(FLOW_TRUNK_REPLAN)

# sources
# Release 1.6's patched copy, which the release build writes (make eco2-src), with the grade's locked bench
# patch and then release 1.7's own patches in grade/pda_150_spare.
$(STAMPS)/src.sum: FORCE
	@test -f $(RELEASE_SRC)/design.json || { echo "$(RELEASE_SRC) is missing: run make eco2-src"; exit 1; }
	$(call stamp,$(addprefix $(RELEASE_SRC)/,design.json rtl/*.sv tb/* model/*.py tests/cases/* tests/test_model.py) $(GRADE_PATCHES) grade/design.py grade/pda_150_spare.mk,)

$(GRADE_SRC)/design.json: $(STAMPS)/src.sum
	rm -rf $(GRADE_SRC) && mkdir -p $(GRADE_SRC)
	cp -r $(RELEASE_SRC)/. $(GRADE_SRC)/
	for patch in $(GRADE_PATCHES); do \
	  patch -s -d $(GRADE_SRC) -p1 --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	python3 grade/design.py --from $(RELEASE_SRC) --to $(GRADE_SRC) --clock clk_core --period 6.666 --sdc $(SDC)

$(STAMPS)/synth.sum: $(GRADE_SRC)/design.json

.PHONY: src
src: $(GRADE_SRC)/design.json

# Sign-off of release 1.7: the command, the own checks and the spare check on its final layout, and the
# forced-upset test at the grade's clocks on its RTL, its synthesized and its final netlist, with release
# 1.6's mutants of the guard. Its frozen start is release 1.6's final DEF, which the top-level run of make
# rebuilds and checks first.
.PHONY: signoff-grade-spare
signoff-grade-spare: final src
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT) || status=1; \
	OWN_CHECKS_OUT=$(CHECKS) OWN_CHECKS_EXTRA=spares signoff/own_checks.sh GRADE=$(GRADE) || status=1; \
	$(MAKE) -s upset upset-mutants || status=1; \
	$(MAKE) -s upset-netlist NETLIST=$(RESULTS)/1_synth.v EXPECT=pass || status=1; \
	$(MAKE) -s upset-netlist NETLIST=$(FINAL)/pda.v EXPECT=pass || status=1; \
	exit $$status

# hand-off: release 1.7's views, timed on the kit's cell Liberty as sign-off times this layout
HANDOFF_CELL_LIBS := $(KIT_REF)/sg13g2_stdcell/lib

# release 1.7's own bench runs: the forced-upset test at the grade's clocks and the new cases on release 1.4
-include grade/pda_150_spare/bench.mk
