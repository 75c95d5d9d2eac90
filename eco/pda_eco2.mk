# Release 1.6: the core's guard against a stored level of 3 (release 1.3's patched copy with the patches of
# eco/upset_level) at 133 MHz, with release 1.5's spare cells, as a layout of its own on release 1.3's outline
# and pins, built into build/pda_eco2

RELEASE_SRC := $(BUILD)/eco2/src

RESULTS := $(BUILD)/pda_eco2
REPORTS := $(RESULTS)/reports
STAMPS := $(RESULTS)/stamps
SIGNOFF_CONFIG := signoff/pda_eco2.toml
EARLY_OUT := $(BUILD)/signoff-early-pda_eco2
RTL := $(addprefix $(RELEASE_SRC)/,$(sort $(wildcard rtl/*.sv)))
CHECKS := $(BUILD)/checks-pda_eco2
SIGNOFF_OUT := $(BUILD)/signoff/pda_eco2
UTILIZATION_BAND := no

# settings of the layout stages, each in its stage's stamp
# floorplan: every signal pin where releases 1.3 to 1.5 have it, taken from release 1.2's floorplan
PINS_DEF := $(BUILD)/pda/2_floorplan.def
export FLOW_PINS_DEF := $(PINS_DEF)
SETTINGS_2_floorplan := FLOW_PINS_DEF=$(PINS_DEF)
INPUTS_2_floorplan := $(PINS_DEF)
# spare cells after global placement, as release 1.5
export FLOW_SPARES := 1
# clock trunk: nets still without a corridor after balancing are planned again ahead of the others
export FLOW_TRUNK_REPLAN := 1
SETTINGS_7_trunk := FLOW_TRUNK_REPLAN=$(FLOW_TRUNK_REPLAN)

$(STAMPS)/synth.sum: $(RELEASE_SRC)/design.json

# hand-off: release 1.6's views in build/handoff, timed on the kit's cell Liberty as sign-off times this layout
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_CELL_LIBS := $(KIT_REF)/sg13g2_stdcell/lib
