# pda with spare cells: release 1.3's sources and constraints, a new layout on release 1.3's outline and pins,
# built into build/pda_spare

RELEASE_SRC := $(BUILD)/eco1/src

RESULTS := $(BUILD)/pda_spare
REPORTS := $(RESULTS)/reports
STAMPS := $(RESULTS)/stamps
SIGNOFF_CONFIG := signoff/pda_spare.toml
EARLY_OUT := $(BUILD)/signoff-early-pda_spare
RTL := $(addprefix $(RELEASE_SRC)/,$(sort $(wildcard rtl/*.sv)))
CHECKS := $(BUILD)/checks-pda_spare
SIGNOFF_OUT := $(BUILD)/signoff/pda_spare
UTILIZATION_BAND := no

# settings of the layout stages, each in its stage's stamp
# floorplan: every signal pin where release 1.3 has it, taken from release 1.2's floorplan (the ECO kept them)
PINS_DEF := $(BUILD)/pda/2_floorplan.def
export FLOW_PINS_DEF := $(PINS_DEF)
SETTINGS_2_floorplan := FLOW_PINS_DEF=$(PINS_DEF)
INPUTS_2_floorplan := $(PINS_DEF)
# spare cells after global placement
export FLOW_SPARES := 1

$(STAMPS)/synth.sum: $(RELEASE_SRC)/design.json

# sign-off of the spare revision: the command, the own checks and the spare check on its final layout
.PHONY: signoff-spare
signoff-spare: final
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT) || status=1; \
	OWN_CHECKS_OUT=$(CHECKS) OWN_CHECKS_EXTRA=spares signoff/own_checks.sh GRADE=$(GRADE) || status=1; \
	exit $$status

# hand-off: release 1.5's views, timed on the kit's cell Liberty as sign-off times this layout
HANDOFF_DIR := $(BUILD)/handoff-1.5
HANDOFF_CELL_LIBS := $(KIT_REF)/sg13g2_stdcell/lib
