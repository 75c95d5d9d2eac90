# pda: synthesis and layout through detailed placement, checks and equivalence

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

TOP := pda
DATA_WIDTH ?= 12
PARAMETERS = DATA_WIDTH=$(DATA_WIDTH)
RTL ?= $(sort $(wildcard rtl/*.sv))
RESETS := rst_core_n rst_fe_n

PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM := RM_IHPSG13_2P_256x32_c2_bm_bist

BUILD := build
KIT := $(BUILD)/kit
RESULTS := $(BUILD)/pda
REPORTS := $(RESULTS)/reports
STAMPS := $(RESULTS)/stamps

# kit views, graded
CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
SRAM_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C
KIT_VIEWS := $(foreach corner,$(CORNERS),$(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_$(corner).lib) \
  $(foreach corner,$(SRAM_CORNERS),$(KIT_REF)/sg13g2_sram/lib/$(SRAM)_$(corner).lib)
SLOW_LIBS := $(KIT)/sg13g2_stdcell_slow_1p08V_125C.lib $(KIT)/$(SRAM)_slow_1p08V_125C.lib
FAST_LIBS := $(KIT)/sg13g2_stdcell_fast_1p32V_m40C.lib $(KIT)/$(SRAM)_fast_1p32V_m55C.lib
# The layout takes the technology and cell LEF of the open flow's platform, which sign-off reads it with.
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
LEFS := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(KIT_REF)/sg13g2_sram/lef/$(SRAM).lef
RC := $(PLATFORM)/setRC.tcl

# Scan flops come from scan replacement and clock gates from the RTL. Latches, three-state drivers, the
# signal holder and delay cells have no place in the logic; the layout may still use delay cells for hold.
DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_*
SYNTH_DONT_USE := $(DONT_USE) sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_dlygate*

SDC := constraints/func.sdc
FLOW_LIB := flow/lib.tcl flow/pda/setup.tcl

export FLOW_HOME
export FLOW_RESULTS := $(RESULTS)
export FLOW_REPORTS := $(REPORTS)
export FLOW_LIBS := $(SLOW_LIBS)
export FLOW_FAST_LIBS := $(FAST_LIBS)
export FLOW_LEFS := $(LEFS)
export FLOW_SDC := $(SDC)
export FLOW_RC := $(RC)
export FLOW_DONT_USE := $(DONT_USE)

.PHONY: ci all kit synth floorplan place cts ci-flow floorplan-check floorplan-check-fault equivalence early signoff clean FORCE
all: place

# A stage is redone when the content of its inputs changes, not their dates. Its stamp holds the hashes of
# its inputs and its settings, and is rewritten only when these differ: $(call stamp,files,settings)
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

# grade
$(STAMPS)/kit.sum: FORCE
	$(call stamp,flow/grade.py $(KIT_VIEWS),)

$(KIT)/grade.txt: $(STAMPS)/kit.sum
	@mkdir -p $(KIT)
	python3 flow/grade.py --out $(KIT) --max-transition 1.0 $(KIT_VIEWS) | tee $@.new
	@mv $@.new $@

kit: $(KIT)/grade.txt

# synthesis
$(STAMPS)/synth.sum: $(KIT)/grade.txt FORCE
	$(call stamp,$(RTL) tools/synth.tcl tools/tools.mk $(SDC) $(SLOW_LIBS) $(LEFS),$(PARAMETERS) $(RESETS) $(SYNTH_DONT_USE) $(TOOL_VERSIONS) $(GATESYN_THREADS))

$(RESULTS)/1_synth.v: $(STAMPS)/synth.sum
	@mkdir -p $(RESULTS)/synth $(REPORTS)
	SYNTH_TOP=$(TOP) SYNTH_RESETS="$(RESETS)" SYNTH_RTL="$(RTL)" SYNTH_PARAMETERS="$(PARAMETERS)" SYNTH_LIBS="$(SLOW_LIBS)" \
	SYNTH_LEFS="$(LEFS)" SYNTH_SDC=$(SDC) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_THREADS=$(GATESYN_THREADS) \
	SIGNOFF_SDC_DIR=/opt/signoff SYNTH_OUT=$(RESULTS)/synth \
	$(call synthesize,$(RESULTS)/synth/synth.log)
	python3 flow/cell_count.py $(RESULTS)/synth/cells.rpt | tee $(REPORTS)/synth_cells.txt
	cp $(RESULTS)/synth/$(TOP).v $@

synth: $(RESULTS)/1_synth.v

# layout stages: $(call stage_rule,number_name,script,input,extra files)
define stage_rule
$(STAMPS)/$(1).sum: $(3) FORCE
	$$(call stamp,$(3) $(2) $(FLOW_LIB) $(SDC) $(SLOW_LIBS) $(LEFS) $(RC) tools/tools.mk $(4),$(DONT_USE) $(TOOL_VERSIONS) $(LAYPNR_THREADS))

$(RESULTS)/$(1).odb: $(STAMPS)/$(1).sum
	@mkdir -p $(REPORTS)
	FLOW_NETLIST=$(RESULTS)/1_synth.v FLOW_INPUT=$(basename $(notdir $(3))) $$(call layout,$(2),$(REPORTS)/$(1).log)
endef

$(eval $(call stage_rule,2_floorplan,flow/pda/floorplan.tcl,$(RESULTS)/1_synth.v))
$(eval $(call stage_rule,3_scan,flow/pda/scan.tcl,$(RESULTS)/2_floorplan.odb))
$(eval $(call stage_rule,4_place_global,flow/pda/place_global.tcl,$(RESULTS)/3_scan.odb))
$(eval $(call stage_rule,5_scan_stitch,flow/pda/scan_stitch.tcl,$(RESULTS)/4_place_global.odb))
$(eval $(call stage_rule,6_place_detail,flow/pda/place_detail.tcl,$(RESULTS)/5_scan_stitch.odb,flow/pda/report.tcl))

# From the clock tree on, stages repair at the slow and fast corners.
CORNER_FLOW := flow/pda/setup_corners.tcl $(FAST_LIBS)
$(eval $(call stage_rule,7_cts,flow/pda/clock.tcl,$(RESULTS)/6_place_detail.odb,$(CORNER_FLOW)))

floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/6_place_detail.odb
cts: $(RESULTS)/7_cts.odb

# CI: through global placement, with the flow's own checks
ci-flow: $(RESULTS)/4_place_global.odb
	FLOW_INPUT=4_place_global $(call layout,flow/pda/checks.tcl,$(REPORTS)/ci_checks_func.log)
	FLOW_INPUT=4_place_global FLOW_SDC=constraints/shift.sdc $(call layout,flow/pda/checks.tcl,$(REPORTS)/ci_checks_shift.log)
	@tail -qn 1 $(REPORTS)/ci_checks_func.log $(REPORTS)/ci_checks_shift.log

floorplan-check: $(RESULTS)/6_place_detail.odb
	FLOW_CHECK_DB=$< $(call layout,flow/check_floorplan.tcl,$(REPORTS)/floorplan_check.log)
	@grep -h 'FAIL\|floorplan check' $(REPORTS)/floorplan_check.log

# The check must fail on a placed design with an SRAM turned and moved.
floorplan-check-fault: $(RESULTS)/6_place_detail.odb
	@mkdir -p $(RESULTS)/faults
	FLOW_CHECK_DB=$< FLOW_FAULT_DB=$(RESULTS)/faults/turned.odb \
	  $(call layout,flow/turn_macro.tcl,$(RESULTS)/faults/turn.log)
	FLOW_CHECK_DB=$(RESULTS)/faults/turned.odb $(call layout_fails,flow/check_floorplan.tcl,$(RESULTS)/faults/check.log)
	@grep -h 'FAIL\|floorplan check' $(RESULTS)/faults/check.log

# equivalence of the last netlist, stitched and placed, with the RTL
EQUIV := $(RESULTS)/equivalence
equivalence: $(RESULTS)/6_place_detail.odb
	@rm -rf $(EQUIV) && mkdir -p $(EQUIV)/in
	$(call write_reference,$(EQUIV)/in/reference.v,$(EQUIV)/reference.log)
	FLOW_INPUT=6_place_detail FLOW_NETLIST_OUT=$(EQUIV)/in/netlist.v \
	  $(call layout,flow/pda/netlist_for_equivalence.tcl,$(EQUIV)/netlist.log)
	cp -r $(RESULTS)/synth/stages $(EQUIV)/in/stages
	cp $(SLOW_LIBS) $(EQUIV)/in/
	$(call write_equivalence_job,$(EQUIV)/job.yaml)
	$(call prove,$(EQUIV),equivalence.log)
	@tail -n 3 $(EQUIV)/equivalence.log

# sign-off
early: $(RESULTS)/6_place_detail.odb
	signoff run signoff/pda.toml --early $(RESULTS)/6_place_detail.def --out $(BUILD)/signoff-early

signoff:
	signoff run signoff/pda.toml

clean:
	rm -rf $(RESULTS) $(KIT)

FORCE:

# the checks of every landing
ci:
	tests/ci.sh
