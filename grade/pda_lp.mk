# Release 1.8: power recovery of the 133 MHz block, with release 1.6's function and release 1.5's spare
# cells, on the kit's cell Liberty in the flow and in sign-off, built into build/pda_lp

LP_PATCHES := $(sort $(wildcard grade/pda_lp/*.patch))
RELEASE_SRC := $(BUILD)/eco2/src

RESULTS := $(BUILD)/pda_lp
GRADE_SRC := $(RESULTS)/src
REPORTS := $(RESULTS)/reports
STAMPS := $(RESULTS)/stamps
CONSTRAINTS := constraints
SDC := $(CONSTRAINTS)/func.sdc
SIGNOFF_CONFIG := signoff/pda_lp.toml
EARLY_OUT := $(BUILD)/signoff-early-pda_lp
RTL := $(addprefix $(GRADE_SRC)/,$(sort $(wildcard rtl/*.sv)))
CHECKS := $(BUILD)/checks-pda_lp
SIGNOFF_OUT := $(BUILD)/signoff/pda_lp
UTILIZATION_BAND := no

# settings of the layout stages, each in its stage's stamp
# floorplan: every signal pin where releases 1.3 to 1.6 have it, taken from release 1.2's floorplan
PINS_DEF := $(BUILD)/pda/2_floorplan.def
export FLOW_PINS_DEF := $(PINS_DEF)
SETTINGS_2_floorplan := FLOW_PINS_DEF=$(PINS_DEF)
INPUTS_2_floorplan := $(PINS_DEF)
# spare cells after global placement, as release 1.5
export FLOW_SPARES := 1

# sources
# Release 1.6's patched copy, which the release build writes (make eco2-src), with release 1.8's own patches
# in grade/pda_lp. The core clock keeps its 7.518 ns.
$(STAMPS)/src.sum: FORCE
	@test -f $(RELEASE_SRC)/design.json || { echo "$(RELEASE_SRC) is missing: run make eco2-src"; exit 1; }
	$(call stamp,$(addprefix $(RELEASE_SRC)/,design.json rtl/*.sv tb/* model/*.py tests/cases/* tests/test_model.py) $(LP_PATCHES) grade/design.py grade/pda_lp.mk,)

$(GRADE_SRC)/design.json: $(STAMPS)/src.sum
	rm -rf $(GRADE_SRC) && mkdir -p $(GRADE_SRC)
	cp -r $(RELEASE_SRC)/. $(GRADE_SRC)/
	for patch in $(LP_PATCHES); do \
	  patch -s -d $(GRADE_SRC) -p1 --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	python3 grade/design.py --from $(RELEASE_SRC) --to $(GRADE_SRC) --clock clk_core --period 7.518 --sdc $(SDC)

$(STAMPS)/synth.sum: $(GRADE_SRC)/design.json

.PHONY: src
src: $(GRADE_SRC)/design.json

# hand-off: release 1.8's views, timed on the kit's cell Liberty as sign-off times this layout
HANDOFF_CELL_LIBS := $(KIT_REF)/sg13g2_stdcell/lib

# release 1.8's own bench runs: the bank gates against release 1.6's loads, and their planted fault
-include grade/pda_lp/bench.mk
