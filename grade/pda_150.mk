# pda at 150 MHz: release 1.3's sources, the grade's constraints and settings, built into build/pda_150

GRADE_PATCHES := $(wildcard grade/pda_150/*.patch)
RELEASE_SRC := $(BUILD)/eco1/src

RESULTS := $(BUILD)/pda_150
GRADE_SRC := $(RESULTS)/src
REPORTS := $(RESULTS)/reports
STAMPS := $(RESULTS)/stamps
CONSTRAINTS := constraints/pda_150
SDC := $(CONSTRAINTS)/func.sdc
SIGNOFF_CONFIG := signoff/pda_150.toml
EARLY_OUT := $(BUILD)/signoff-early-pda_150
RTL := $(addprefix $(GRADE_SRC)/,$(sort $(wildcard rtl/*.sv)))
CHECKS := $(BUILD)/checks-pda_150
SIGNOFF_OUT := $(BUILD)/signoff/pda_150
UTILIZATION_BAND := no

# settings of the layout stages, each in its stage's stamp
# floorplan: every signal pin where release 1.3 has it, taken from release 1.2's floorplan (the ECO kept them)
PINS_DEF := $(BUILD)/pda/2_floorplan.def
export FLOW_PINS_DEF := $(PINS_DEF)
SETTINGS_2_floorplan := FLOW_PINS_DEF=$(PINS_DEF)
INPUTS_2_floorplan := $(PINS_DEF)
# clock tree: core SRAM clock pins fed two buffers above the registers' depth
export FLOW_SRAM_CLOCK_ADVANCE := 2
SETTINGS_7_cts := FLOW_SRAM_CLOCK_ADVANCE=$(FLOW_SRAM_CLOCK_ADVANCE)

# sources
# The grade starts from release 1.3's patched copy, which the release build writes (make eco1-src), and adds
# its own patches in grade/pda_150, if any.
$(STAMPS)/src.sum: FORCE
	@test -f $(RELEASE_SRC)/design.json || { echo "$(RELEASE_SRC) is missing: run make eco1-src"; exit 1; }
	$(call stamp,$(addprefix $(RELEASE_SRC)/,design.json rtl/*.sv tb/* model/*.py tests/cases/* tests/test_model.py) $(GRADE_PATCHES) grade/design.py grade/pda_150.mk,)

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

# sign-off of the grade: the command and the own checks on its final layout
.PHONY: signoff-grade
signoff-grade: final src
	@status=0; \
	signoff run signoff/pda_150.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT) || status=1; \
	OWN_CHECKS_OUT=$(CHECKS) signoff/own_checks.sh GRADE=$(GRADE) || status=1; \
	exit $$status
