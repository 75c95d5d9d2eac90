# pda: synthesis, layout to GDS with the ECO stage, the flow checks, equivalence and sign-off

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
KIT_STAMP := $(STAMPS)/kit.sum

# kit views, graded
CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
SRAM_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C
KIT_VIEWS := $(foreach corner,$(CORNERS),$(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_$(corner).lib) \
  $(foreach corner,$(SRAM_CORNERS),$(KIT_REF)/sg13g2_sram/lib/$(SRAM)_$(corner).lib)
SLOW_LIBS := $(KIT)/sg13g2_stdcell_slow_1p08V_125C.lib $(KIT)/$(SRAM)_slow_1p08V_125C.lib
FAST_LIBS := $(KIT)/sg13g2_stdcell_fast_1p32V_m40C.lib $(KIT)/$(SRAM)_fast_1p32V_m55C.lib
TYP_LIBS := $(KIT)/sg13g2_stdcell_typ_1p20V_25C.lib $(KIT)/$(SRAM)_typ_1p20V_25C.lib
# The layout takes the technology and cell LEF of the open flow's platform, which sign-off reads it with.
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
LEFS := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(KIT_REF)/sg13g2_sram/lef/$(SRAM).lef
RC := $(PLATFORM)/setRC.tcl
RCX := $(PLATFORM)/rcx_patterns.rules

# Scan flops come from scan replacement and clock gates from the RTL. Latches, three-state drivers, the
# signal holder and delay cells have no place in the logic; the layout may still use delay cells for hold.
DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_*
SYNTH_DONT_USE := $(DONT_USE) sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_dlygate*

CONSTRAINTS := constraints
SDC := $(CONSTRAINTS)/func.sdc
SIGNOFF_CONFIG := signoff/pda.toml
EARLY_OUT := $(BUILD)/signoff-early
FLOW_LIB := flow/lib.tcl flow/pda/setup.tcl

# A speed grade, or the revision with spare cells, is built by the same rules into its own folder, from its
# own sources, constraints and settings: make GRADE=pda_150 TARGET, make GRADE=pda_spare TARGET. Its file,
# in grade/ or spare/, resets the variables above.
GRADE ?=
ifneq ($(GRADE),)
include $(firstword $(wildcard grade/$(GRADE).mk spare/$(GRADE).mk eco/$(GRADE).mk) grade/$(GRADE).mk)
endif

export FLOW_HOME
export FLOW_RESULTS := $(RESULTS)
export FLOW_REPORTS := $(REPORTS)
export FLOW_LIBS := $(SLOW_LIBS)
export FLOW_FAST_LIBS := $(FAST_LIBS)
export FLOW_TYP_LIBS := $(TYP_LIBS)
export FLOW_LEFS := $(LEFS)
export FLOW_SDC := $(SDC)
export FLOW_RC := $(RC)
export FLOW_DONT_USE := $(DONT_USE)
export FLOW_RCX := $(RCX)
export FLOW_MODES := $(CONSTRAINTS)/func.sdc $(CONSTRAINTS)/shift.sdc

.PHONY: ci all kit synth floorplan place cts trunk route-global route eco final power-sources trunk-check trunk-check-fault ci-flow floorplan-check floorplan-check-fault equivalence early signoff clean FORCE
all: place

# A stage is redone when the content of its inputs changes, not their dates. Its stamp holds the hashes of
# its inputs and its settings, and is rewritten only when these differ: $(call stamp,files,settings)
# The new hashes go to a file of the shell's own and replace the stamp by a rename, so that two makes that
# check a finished stage at once never remove each other's file.
define stamp
	@mkdir -p $(@D)
	@new=$@.$$$$.new; { sha256sum $(1); echo '$(2)'; } > $$new || { rm -f $$new; exit 1; }; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$(notdir $@): inputs changed"; fi
endef

# grade
$(KIT_STAMP): FORCE
	$(call stamp,flow/grade.py $(KIT_VIEWS),)

$(KIT)/grade.txt: $(KIT_STAMP)
	@mkdir -p $(KIT)
	python3 flow/grade.py --out $(KIT) --max-transition 1.0 $(KIT_VIEWS) | tee $@.new
	@mv $@.new $@

kit: $(KIT)/grade.txt

# synthesis
$(STAMPS)/synth.sum: $(KIT)/grade.txt FORCE
	$(call stamp,$(RTL) tools/synth.tcl tools/tools.mk $(SDC) $(SLOW_LIBS) $(LEFS),$(PARAMETERS) $(RESETS) $(SYNTH_DONT_USE) $(TOOL_VERSIONS) $(SYNTH_THREADS))

$(RESULTS)/1_synth.v: $(STAMPS)/synth.sum
	@mkdir -p $(RESULTS)/synth $(REPORTS)
	SYNTH_TOP=$(TOP) SYNTH_RESETS="$(RESETS)" SYNTH_RTL="$(RTL)" SYNTH_PARAMETERS="$(PARAMETERS)" SYNTH_LIBS="$(SLOW_LIBS)" \
	SYNTH_LEFS="$(LEFS)" SYNTH_SDC=$(SDC) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_THREADS=$(SYNTH_THREADS) \
	SIGNOFF_SDC_DIR=/opt/signoff SYNTH_OUT=$(RESULTS)/synth \
	$(call synthesize,$(RESULTS)/synth/synth.log)
	python3 flow/cell_count.py $(RESULTS)/synth/cells.rpt | tee $(REPORTS)/synth_cells.txt
	cp $(RESULTS)/synth/$(TOP).v $@

synth: $(RESULTS)/1_synth.v

# layout stages: $(call stage_rule,number_name,script,input,extra files)
define stage_rule
$(STAMPS)/$(1).sum: $(3) FORCE
	$$(call stamp,$(3) $(2) $(FLOW_LIB) $(SDC) $(SLOW_LIBS) $(LEFS) $(RC) tools/tools.mk $(4)$(if $(INPUTS_$(1)), $(INPUTS_$(1))),$(DONT_USE) $(TOOL_VERSIONS) $(LAYOUT_THREADS)$(if $(SETTINGS_$(1)), $(SETTINGS_$(1))))

$(RESULTS)/$(1).odb: $(STAMPS)/$(1).sum
	@mkdir -p $(REPORTS)
	FLOW_NETLIST=$(RESULTS)/1_synth.v FLOW_INPUT=$(basename $(notdir $(3))) $$(call layout,$(2),$(REPORTS)/$(1).log)
endef

$(eval $(call stage_rule,2_floorplan,flow/pda/floorplan.tcl,$(RESULTS)/1_synth.v))
$(eval $(call stage_rule,3_scan,flow/pda/scan.tcl,$(RESULTS)/2_floorplan.odb))
$(eval $(call stage_rule,4_place_global,flow/pda/place_global.tcl,$(RESULTS)/3_scan.odb))
# Spare cells, where a build sets FLOW_SPARES, stand between global placement and scan stitching.
STITCH_FROM := $(if $(FLOW_SPARES),4_spares,4_place_global)
$(eval $(call stage_rule,4_spares,flow/pda/spares.tcl,$(RESULTS)/4_place_global.odb))
$(eval $(call stage_rule,5_scan_stitch,flow/pda/scan_stitch.tcl,$(RESULTS)/$(STITCH_FROM).odb))
$(eval $(call stage_rule,6_place_detail,flow/pda/place_detail.tcl,$(RESULTS)/5_scan_stitch.odb,flow/pda/report.tcl))

# From the clock tree on, stages repair at the slow and fast corners, and each is timed in both modes at all
# three corners.
CORNER_FLOW := flow/pda/setup_corners.tcl $(FAST_LIBS) $(CONSTRAINTS)/shift.sdc
MODES := func shift
TIMING_CORNERS := slow typ fast

# Parasitics of a routed stage at each corner, extracted from its DEF as sign-off extracts the final layout.
$(RESULTS)/spef/%.slow.spef $(RESULTS)/spef/%.typ.spef $(RESULTS)/spef/%.fast.spef: $(RESULTS)/%.odb flow/pda/extract.tcl
	@mkdir -p $(@D) $(REPORTS)
	FLOW_INPUT=$* openroad -no_splash -exit flow/pda/extract.tcl > $(REPORTS)/$*_extract.log 2>&1 || { tail -n 20 $(REPORTS)/$*_extract.log; exit 1; }

corner_parasitics = $(foreach corner,$(TIMING_CORNERS),$(RESULTS)/spef/$(1).$(corner).spef)

# timing of a stage: $(call timing_rule,number_name,parasitics). A routed stage's port budgets are read as
# sign-off reads them, by sign-off's timer from the stage's DEF, which adds about 25 s a mode and corner.
define timing_rule
$(REPORTS)/$(1)_timing.txt: $(RESULTS)/$(1).odb flow/pda/timing.tcl flow/lib.tcl flow/signoff_sdc.tcl $(foreach mode,$(MODES),$(CONSTRAINTS)/$(mode).sdc) \
  $(if $(filter extracted,$(2)),$(call corner_parasitics,$(1)))
	@rm -f $$@.new
	@for mode in $(MODES); do for corner in $(TIMING_CORNERS); do \
	  FLOW_INPUT=$(1) FLOW_SDC=$(CONSTRAINTS)/$$$$mode.sdc FLOW_CORNER=$$$$corner FLOW_PARASITICS=$(2) \
	  $$(call layout,flow/pda/timing.tcl,$(REPORTS)/$(1)_timing_$$$${mode}_$$$$corner.log) || exit 1; \
	  tail -n 1 $(REPORTS)/$(1)_timing_$$$${mode}_$$$$corner.log >> $$@.new; done; done
	@mv $$@.new $$@
	@cat $$@
endef

$(eval $(call stage_rule,7_cts,flow/pda/clock.tcl,$(RESULTS)/6_place_detail.odb,$(CORNER_FLOW) flow/pda/clock_trees.tcl))
$(eval $(call timing_rule,7_cts,placement))
# The clock trunk is drawn on its own tracks before the router sees any signal.
$(eval $(call stage_rule,7_trunk,flow/pda/trunk.tcl,$(RESULTS)/7_cts.odb,$(CORNER_FLOW) flow/pda/clock_trees.tcl))
$(eval $(call stage_rule,8_route_global,flow/pda/route_global.tcl,$(RESULTS)/7_trunk.odb,$(CORNER_FLOW)))
$(eval $(call timing_rule,8_route_global,global_routing))
$(eval $(call stage_rule,9_route_detail,flow/pda/route_detail.tcl,$(RESULTS)/8_route_global.odb,$(CORNER_FLOW) flow/pda/trunk_hold.tcl))
$(eval $(call timing_rule,9_route_detail,extracted))

# The ECO runs on every new routed database; with nothing left to mend it only refills and saves. It repairs
# on the routed database's own extraction at each corner.
$(eval $(call stage_rule,9_eco,flow/pda/eco.tcl,$(RESULTS)/9_route_detail.odb,$(CORNER_FLOW) flow/pda/extract.tcl flow/pda/trunk_hold.tcl))
$(STAMPS)/9_eco.sum: $(call corner_parasitics,9_route_detail)
$(eval $(call timing_rule,9_eco,extracted))

# final views, GDS and picture
FINAL := $(RESULTS)/final
CELL_GDS := $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT_REF)/sg13g2_sram/gds/$(SRAM).gds
LAYER_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map

$(FINAL)/pda.def: $(RESULTS)/9_eco.odb flow/pda/final.tcl
	FLOW_INPUT=9_eco $(call layout,flow/pda/final.tcl,$(REPORTS)/10_final.log)

$(FINAL)/pda.gds: $(FINAL)/pda.def flow/stream_gds.py $(CELL_GDS)
	klayout -zz -r flow/stream_gds.py -rd def_file=$< -rd out=$@ -rd lyt=$(PLATFORM)/sg13g2.lyt \
	  -rd layer_map=$(LAYER_MAP) -rd lefs="$(LEFS)" -rd gds="$(CELL_GDS)" > $(REPORTS)/10_gds.log 2>&1 || { tail -n 20 $(REPORTS)/10_gds.log; exit 1; }
	@tail -n 1 $(REPORTS)/10_gds.log

$(FINAL)/pda.png: $(FINAL)/pda.def flow/pda/picture.tcl
	PICTURE_LEFS="$(LEFS)" PICTURE_DEF=$< PICTURE_OUT=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/pda/picture.tcl > $(REPORTS)/10_picture.log 2>&1 || { tail -n 20 $(REPORTS)/10_picture.log; exit 1; }

final: $(FINAL)/pda.gds $(FINAL)/pda.png $(REPORTS)/9_eco_timing.txt

# The feed points of sign-off's IR check, written into signoff/pda.toml from the final DEF's straps.
power-sources: $(FINAL)/pda.def
	python3 flow/power_sources.py $< --toml $(SIGNOFF_CONFIG)

# Trunk nets on Metal5 and TopMetal1 at the rule's width, and nothing else on TopMetal1; the check must fail
# on a trunk moved to Metal4.
trunk-check: $(FINAL)/pda.def
	python3 flow/trunk_wiring.py $< --out $(REPORTS)/clock_trunk_wiring.txt

trunk-check-fault: $(FINAL)/pda.def
	@mkdir -p $(RESULTS)/faults
	sed -e '/NONDEFAULTRULE clock_trunk/,/;/s/NEW TopMetal1/NEW Metal4/' $< > $(RESULTS)/faults/trunk_on_metal4.def
	! python3 flow/trunk_wiring.py $(RESULTS)/faults/trunk_on_metal4.def --out $(RESULTS)/faults/trunk_check.txt

floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/6_place_detail.odb
cts: $(RESULTS)/7_cts.odb $(REPORTS)/7_cts_timing.txt
trunk: $(RESULTS)/7_trunk.odb
route-global: $(RESULTS)/8_route_global.odb $(REPORTS)/8_route_global_timing.txt
route: $(RESULTS)/9_route_detail.odb $(REPORTS)/9_route_detail_timing.txt
eco: $(RESULTS)/9_eco.odb $(REPORTS)/9_eco_timing.txt

# CI: through global placement, with the flow's own checks
ci-flow: $(RESULTS)/4_place_global.odb
	FLOW_INPUT=4_place_global $(call layout,flow/pda/checks.tcl,$(REPORTS)/ci_checks_func.log)
	FLOW_INPUT=4_place_global FLOW_SDC=$(CONSTRAINTS)/shift.sdc $(call layout,flow/pda/checks.tcl,$(REPORTS)/ci_checks_shift.log)
	@tail -qn 1 $(REPORTS)/ci_checks_func.log $(REPORTS)/ci_checks_shift.log

floorplan-check: $(RESULTS)/6_place_detail.odb
	FLOW_CHECK_DB=$< $(call layout,flow/check_floorplan.tcl,$(REPORTS)/floorplan_check.log)
	@grep -h 'FAIL\|floorplan check' $(REPORTS)/floorplan_check.log

# The check must fail on a placed design with an SRAM turned and moved, and on one whose middle SRAMs abut.
floorplan-check-fault: $(RESULTS)/6_place_detail.odb
	@mkdir -p $(RESULTS)/faults
	FLOW_CHECK_DB=$< FLOW_FAULT_DB=$(RESULTS)/faults/turned.odb \
	  $(call layout,flow/turn_macro.tcl,$(RESULTS)/faults/turn.log)
	FLOW_CHECK_DB=$(RESULTS)/faults/turned.odb $(call layout_fails,flow/check_floorplan.tcl,$(RESULTS)/faults/check.log)
	@grep -h 'FAIL\|floorplan check' $(RESULTS)/faults/check.log
	FLOW_CHECK_DB=$< FLOW_FAULT_DB=$(RESULTS)/faults/abutted.odb \
	  $(call layout,flow/abut_macros.tcl,$(RESULTS)/faults/abut.log)
	FLOW_CHECK_DB=$(RESULTS)/faults/abutted.odb $(call layout_fails,flow/check_floorplan.tcl,$(RESULTS)/faults/check_abutted.log)
	@grep -h 'FAIL: .*one row apart' $(RESULTS)/faults/check_abutted.log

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
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/6_place_detail.def --out $(EARLY_OUT)

clean:
	rm -rf $(RESULTS) $(KIT)

FORCE:

# the checks of every landing
ci:
	tests/ci.sh

# Clock figures of the final layout at each corner, for the run records: insertion delay, skew and the worst
# clock transition per clock, on the flow's own extraction.
CORNER_LIBS_slow = $(SLOW_LIBS)
CORNER_LIBS_typ = $(TYP_LIBS)
CORNER_LIBS_fast = $(FAST_LIBS)
.PHONY: report-clocks
report-clocks: $(REPORTS)/9_eco_timing.txt
	$(foreach corner,$(TIMING_CORNERS),FLOW_LIBS="$(CORNER_LIBS_$(corner))" FLOW_CHECK_DB=$(RESULTS)/9_eco.odb \
	  FLOW_CHECK_SPEF=$(RESULTS)/spef/9_eco.$(corner).spef FLOW_REPORT=$(REPORTS)/clock_corners_$(corner).txt \
	  $(call layout,flow/report_clock_corners.tcl,$(REPORTS)/clock_corners_$(corner).log) && ) true
	@for corner in $(TIMING_CORNERS); do echo "$$corner"; cat $(REPORTS)/clock_corners_$$corner.txt; done

# own sign-off checks
# Each reads the newest layout, the final DEF unless CHECK_LAYOUT names another, and writes a log under
# $(CHECKS) whose PASS and FAIL lines carry the keys of signoff/pending. signoff/own_checks.sh runs them all.
CHECKS ?= $(BUILD)/checks
CHECK_LAYOUT ?= $(FINAL)/pda.def
UTILIZATION_DB ?= $(FINAL)/pda.odb
RCX_RULES := $(PLATFORM)/rcx_patterns.rules
CHECK_FAULTS := $(CHECKS)/faults
OWN_CHECKS := check-clocks check-clock-layers check-top-layers check-utilization check-scan-shift check-macro-gaps
CHECK_GDS ?= $(FINAL)/pda.gds
KIT_DRC := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc
SIGNOFF_CORES ?= 4
SIGNOFF_OUT ?= $(BUILD)/signoff/pda
# --release for the releases that are handed off
SIGNOFF_FLAGS ?=

.PHONY: own-checks own-checks-faults $(OWN_CHECKS) $(addsuffix -fault,$(OWN_CHECKS))

check-clocks: $(CHECK_LAYOUT)
	@mkdir -p $(CHECKS)
	FLOW_CHECK_DB=$< FLOW_RCX_RULES=$(RCX_RULES) FLOW_CHECK_SPEF=$(CHECKS)/clocks.spef \
	  $(call layout,flow/check_clocks.tcl,$(CHECKS)/clocks.log)
	@grep '^PASS\|^FAIL' $(CHECKS)/clocks.log

check-clock-layers: $(CHECK_LAYOUT)
	@mkdir -p $(CHECKS)
	FLOW_CHECK_DB=$< $(call layout,flow/check_clock_layers.tcl,$(CHECKS)/clock-layers.log)
	@grep '^PASS\|^FAIL' $(CHECKS)/clock-layers.log

check-top-layers: $(CHECK_LAYOUT)
	@mkdir -p $(CHECKS)
	FLOW_CHECK_DB=$< $(call layout,flow/check_top_layers.tcl,$(CHECKS)/top-layers.log)
	@grep '^PASS\|^FAIL' $(CHECKS)/top-layers.log

# Utilization is the floorplan check's: the cells that synthesis gave and the SRAMs, without the layout's
# buffers and delay cells, within 2 points of 52%. Every release is measured on its final database, or on
# UTILIZATION_DB: the same layout then gives one figure whichever release it belongs to. The floorplan
# check's other items, and the band at detailed placement, are left to its own target.
# A speed grade on a frozen outline sets UTILIZATION_BAND to no: its figure is then reported, not judged.
UTILIZATION_BAND ?= yes
ifeq ($(UTILIZATION_BAND),yes)
floorplan_utilization = figure=$$(grep -m 1 '^utilization ' $(1) | sed 's/^utilization //') && \
  if grep -q '^ok: utilization' $(1); then verdict=PASS; elif grep -q '^FAIL: utilization' $(1); then verdict=FAIL; else exit 1; fi && \
  echo "$$verdict utilization $$figure, against 52% within 2 points" > $(2) && cat $(2)
else
floorplan_utilization = figure=$$(grep -m 1 '^utilization ' $(1) | sed 's/^utilization //') && test -n "$$figure" && \
  echo "PASS utilization $$figure, reported on the frozen outline" > $(2) && cat $(2)
endif

check-utilization: $(UTILIZATION_DB)
	@mkdir -p $(CHECKS)
	-FLOW_CHECK_DB=$< $(call layout,flow/check_floorplan.tcl,$(CHECKS)/floorplan.log)
	@$(call floorplan_utilization,$(CHECKS)/floorplan.log,$(CHECKS)/utilization.log)
	@grep -q '^PASS' $(CHECKS)/utilization.log

# Scan shift on the layout's netlist. The chains' lengths and clocks are those that stitching recorded.
SCAN_SIM := $(CHECKS)/scan
SCAN_MODELS := $(KIT_REF)/sg13g2_sram/verilog/$(SRAM).v $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  -v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v -v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v
scan_chains = $$(sed -n 's/^chain \([0-9]\): \(clk_[a-z]*\), \([0-9]*\) flops.*/+length\1=\3 +clock\1=\2/p' $(REPORTS)/scan_chains.txt) \
  +flops=$$(grep -c '^ *sg13g2_sdfrbp' $(1))
scan_shift = echo $(1) $(SCAN_MODELS) tb/scan_shift_tb.sv > $(2:.log=.f) && \
  $(call simulate_netlist,$(2:.log=.f),scan_shift_tb,-DFUNCTIONAL $(call scan_chains,$(1)),$(2))

check-scan-shift: $(CHECK_LAYOUT) $(RESULTS)/5_scan_stitch.odb
	@mkdir -p $(SCAN_SIM)
	FLOW_CHECK_DB=$< FLOW_NETLIST_OUT=$(SCAN_SIM)/pda.v $(call layout,flow/write_check_netlist.tcl,$(SCAN_SIM)/netlist.log)
	@$(call scan_shift,$(SCAN_SIM)/pda.v,$(CHECKS)/scan-shift.log) || { tail -n 15 $(CHECKS)/scan-shift.log; exit 1; }
	@grep '^chain\|^PASS' $(CHECKS)/scan-shift.log

# The kit's main deck and extra rules on the space between macros that stand within 20 um of each other, which
# sign-off's drc, reading each macro as a black box, does not judge (signoff/pending).
macro_gaps = klayout -zz -r flow/check_macro_gaps.py -rd gds=$(1) -rd macros=$(SRAM) -rd out=$(2) \
  -rd main=$(KIT_DRC)/ihp-sg13g2.drc -rd extra=$(KIT_DRC)/rule_decks/sg13g2_maximal.drc -rd threads=4 > $(2).log 2>&1

check-macro-gaps: $(CHECK_GDS)
	@mkdir -p $(CHECKS)
	-$(call macro_gaps,$<,$(CHECKS)/macro-gaps)
	@grep '^PASS\|^FAIL' $(CHECKS)/macro-gaps.log
	@grep -q '^PASS macro_gaps' $(CHECKS)/macro-gaps.log

# own checks' faults: each check must fail on a damaged copy, with the key named
check-clocks-fault: $(CHECK_LAYOUT)
	@mkdir -p $(CHECK_FAULTS)
	FLOW_CHECK_DB=$< FLOW_FAULT_DB=$(CHECK_FAULTS)/slow_clock_pin.odb \
	  $(call layout,flow/slow_clock_pin.tcl,$(CHECK_FAULTS)/slow_clock_pin.log)
	FLOW_CHECK_DB=$(CHECK_FAULTS)/slow_clock_pin.odb FLOW_RCX_RULES=$(RCX_RULES) FLOW_CHECK_SPEF=$(CHECK_FAULTS)/clocks.spef \
	  $(call layout_fails,flow/check_clocks.tcl,$(CHECK_FAULTS)/clocks.log)
	@grep '^FAIL clock_insertion_core' $(CHECK_FAULTS)/clocks.log

$(CHECK_FAULTS)/misrouted.odb: $(CHECK_LAYOUT) FORCE
	@mkdir -p $(CHECK_FAULTS)
	FLOW_CHECK_DB=$< FLOW_FAULT_DB=$@ $(call layout,flow/misroute.tcl,$(CHECK_FAULTS)/misroute.log)

$(CHECK_FAULTS)/gate_net_low.odb: $(CHECK_LAYOUT) FORCE
	@mkdir -p $(CHECK_FAULTS)
	FLOW_CHECK_DB=$< FLOW_FAULT_DB=$@ $(call layout,flow/misroute_gate_net.tcl,$(CHECK_FAULTS)/gate_net_low.log)

# The net with the detour must show a share below 100%, and so must the net into a clock gate that the second
# copy routes at minimum width on Metal2 and Metal3.
check-clock-layers-fault: $(CHECK_FAULTS)/misrouted.odb $(CHECK_FAULTS)/gate_net_low.odb
	FLOW_CHECK_DB=$< $(call layout_fails,flow/check_clock_layers.tcl,$(CHECK_FAULTS)/clock-layers.log)
	@net=$$(sed -n 's/^added .* on Metal3 to //p' $(CHECK_FAULTS)/misroute.log) && \
	  awk -v net="$$net" '$$1 == net && $$5 != "100.0%"' $(CHECK_FAULTS)/clock-layers.log | grep .
	@grep '^FAIL clock_layers' $(CHECK_FAULTS)/clock-layers.log
	FLOW_CHECK_DB=$(CHECK_FAULTS)/gate_net_low.odb \
	  $(call layout_fails,flow/check_clock_layers.tcl,$(CHECK_FAULTS)/clock-layers-gate-net.log)
	@net=$$(sed -n 's/^rerouted \([^ ]*\) at minimum width.*/\1/p' $(CHECK_FAULTS)/gate_net_low.log) && test -n "$$net" && \
	  awk -v net="$$net" '$$1 == net && $$5 != "100.0%"' $(CHECK_FAULTS)/clock-layers-gate-net.log | grep .
	@grep '^FAIL clock_layers' $(CHECK_FAULTS)/clock-layers-gate-net.log

check-top-layers-fault: $(CHECK_FAULTS)/misrouted.odb
	FLOW_CHECK_DB=$< $(call layout_fails,flow/check_top_layers.tcl,$(CHECK_FAULTS)/top-layers.log)
	@grep '^above.*TopMetal2' $(CHECK_FAULTS)/top-layers.log
	@grep '^FAIL top_layers' $(CHECK_FAULTS)/top-layers.log

check-utilization-fault: $(RESULTS)/6_place_detail.odb
	@mkdir -p $(CHECK_FAULTS)
	FLOW_CHECK_DB=$< FLOW_FAULT_DB=$(CHECK_FAULTS)/crowded.odb $(call layout,flow/crowd_core.tcl,$(CHECK_FAULTS)/crowd.log)
	FLOW_CHECK_DB=$(CHECK_FAULTS)/crowded.odb $(call layout_fails,flow/check_floorplan.tcl,$(CHECK_FAULTS)/floorplan.log)
	@$(call floorplan_utilization,$(CHECK_FAULTS)/floorplan.log,$(CHECK_FAULTS)/utilization.log)
	@grep -q '^FAIL utilization' $(CHECK_FAULTS)/utilization.log

# The broken copy has the scan inputs of two flops swapped.
check-scan-shift-fault: $(CHECK_LAYOUT) $(RESULTS)/5_scan_stitch.odb
	@mkdir -p $(CHECK_FAULTS)
	FLOW_CHECK_DB=$< FLOW_NETLIST_OUT=$(CHECK_FAULTS)/pda.v $(call layout,flow/write_check_netlist.tcl,$(CHECK_FAULTS)/netlist.log)
	python3 tb/swap_scan_inputs.py $(CHECK_FAULTS)/pda.v $(CHECK_FAULTS)/pda_swapped.v
	@! { $(call scan_shift,$(CHECK_FAULTS)/pda_swapped.v,$(CHECK_FAULTS)/scan-shift.log); }
	@grep '^FAIL' $(CHECK_FAULTS)/scan-shift.log

# The damaged copy has the middle SRAMs of each column moved against each other.
check-macro-gaps-fault: $(CHECK_GDS)
	@mkdir -p $(CHECK_FAULTS)
	klayout -zz -r flow/abut_macros_gds.py -rd gds=$< -rd macros=$(SRAM) -rd out=$(CHECK_FAULTS)/abutted.gds \
	  > $(CHECK_FAULTS)/abutted.log 2>&1 || { cat $(CHECK_FAULTS)/abutted.log; exit 1; }
	! $(call macro_gaps,$(CHECK_FAULTS)/abutted.gds,$(CHECK_FAULTS)/macro-gaps)
	@grep '^FAIL macro_gaps .*M2\.b .*NW\.b ' $(CHECK_FAULTS)/macro-gaps.log

own-checks:
	signoff/own_checks.sh

own-checks-faults: $(addsuffix -fault,$(OWN_CHECKS))

# Release build
# make signoff builds the current releases, 1.6 and 1.7, from synthesis to their signed-off DEFs, signs each
# off with its own checks, writes both hand-offs and checks them. Releases 1.2 to 1.5 and the metal fix that
# was release 1.6's earlier layout rebuild at commit 7862356, with the flow as it stood there. Each step below is a target with its real prerequisites, so one make
# runs what is independent side by side, and no two steps build in one folder: a step that reads a finished
# release's folder only checks its stamps. flow/step.py runs each step with its log, its wall time and the
# peak memory of its process tree in build/steps, and holds layouts and sign-offs to pools of slots, the
# critical path first.
# Pool sizes from run 049 on 15 cores and 47 GiB: one sign-off with -j 4 took 54 minutes, 4.1 cores and at most
# 11.9 GiB, one layout 10 to 15 minutes, about 2 cores and at most 4.0 GiB. Three sign-offs and two layouts
# then leave about 4 cores and 3 GiB, and once the layouts are done 11 GiB, for CI beside the build. A step
# also waits for its peak to be free before it starts.
SIGNOFF_LANES ?= 3
SIGNOFF_GIB ?= 12
LAYOUT_LANES ?= 2
LAYOUT_GIB ?= 4
RELEASE_JOBS ?= 24
STEPS := $(BUILD)/steps
SIGNOFF_ECO1_OUT ?= $(BUILD)/signoff/pda_eco1
ECO1_CHECKS := $(BUILD)/checks-eco1

# $(call plain_step,name), $(call layout_step,name,priority), $(call signoff_step,name,priority)
plain_step = python3 flow/step.py --dir $(STEPS) $(1) --
layout_step = python3 flow/step.py --dir $(STEPS) --pool $(STEPS)/pools/layout --slots $(LAYOUT_LANES) --priority $(2) \
  --memory $(LAYOUT_GIB) $(1) --
signoff_step = python3 flow/step.py --dir $(STEPS) --pool $(STEPS)/pools/signoff --slots $(SIGNOFF_LANES) --priority $(2) \
  --memory $(SIGNOFF_GIB) $(1) --

RELEASES := 1.6 1.7
RELEASE_STEPS := sources floorplan-1.2 $(addprefix layout-,$(RELEASES)) digests \
  $(addprefix signoff-,$(RELEASES)) $(addprefix handoff-,$(RELEASES)) handoff-checks

.PHONY: signoff release-steps $(addprefix step-,$(RELEASE_STEPS))
signoff:
	@rm -rf $(STEPS) && mkdir -p $(STEPS)
	@echo "release build from $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ', with changes'), $$(date -u '+%F %T') UTC"
	@status=0; $(MAKE) -k -j $(RELEASE_JOBS) release-steps || status=1; \
	python3 flow/steps.py $(STEPS) $(RELEASE_STEPS) --out $(STEPS)/summary.txt || status=1; \
	exit $$status

release-steps: $(addprefix step-,$(RELEASE_STEPS))

# sources and release 1.2's floorplan, whose pins and outline every later release keeps
step-sources:
	@$(call plain_step,sources) $(MAKE) kit eco1-src eco2-src
step-floorplan-1.2: step-sources
	@$(call layout_step,floorplan-1.2,9) $(MAKE) floorplan

# layouts, both on release 1.2's floorplan, which is the frozen start of both sign-offs
step-layout-1.6: step-floorplan-1.2
	@$(call layout_step,layout-1.6,8) $(MAKE) pda_eco2-final
step-layout-1.7: step-floorplan-1.2
	@$(call layout_step,layout-1.7,7) $(MAKE) pda_150_spare-final
step-digests: $(addprefix step-layout-,$(RELEASES))
	@$(call plain_step,digests) $(MAKE) -s release-digests-check release-digests-fault

# sign-offs with the release bars, each with its own checks
step-signoff-1.6: step-layout-1.6
	@$(call signoff_step,signoff-1.6,9) $(MAKE) eco2-signoff SIGNOFF_CORES=$(SIGNOFF_CORES) SIGNOFF_FLAGS=--release
step-signoff-1.7: step-layout-1.7
	@$(call signoff_step,signoff-1.7,8) $(MAKE) GRADE=pda_150_spare signoff-grade-spare SIGNOFF_CORES=$(SIGNOFF_CORES) \
	  SIGNOFF_FLAGS=--release

# hand-offs from the signed-off layouts, and their checks across releases
step-handoff-1.6: step-signoff-1.6
	@$(call plain_step,handoff-1.6) $(MAKE) -j 4 GRADE=pda_eco2 handoff sram-hold-fault
step-handoff-1.7: step-signoff-1.7
	@$(call plain_step,handoff-1.7) $(MAKE) -j 4 GRADE=pda_150_spare handoff sram-hold-fault
step-handoff-checks: $(addprefix step-handoff-,$(RELEASES))
	@$(call plain_step,handoff-checks) $(MAKE) handoff-pins handoff-pins-fault handoff-compare

# sign-off of release 1.2 and of release 1.3, the ECO on its database, with their own checks, and release 1.4
# judged a second time with its cells timed on the kit's cell Liberty, revision 0.1.4, which the grade's limits
# apply to (the analysis configuration of run 038; its miss stands in signoff/pending). None is part of the
# release build: at this commit the flow lays these releases out with the clock rule of the current ones, so
# the released layouts that they judge rebuild at commit 7862356.
.PHONY: signoff-1.2 signoff-1.3 signoff-1.4-kit-liberty
signoff-1.2:
	@status=0; \
	signoff run signoff/pda.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT) || status=1; \
	signoff/own_checks.sh || status=1; \
	exit $$status

signoff-1.3:
	@status=0; \
	signoff run signoff/pda_eco1.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_ECO1_OUT) || status=1; \
	OWN_CHECKS_OUT=$(ECO1_CHECKS) signoff/own_checks.sh CHECK_LAYOUT=$(BUILD)/eco1/final/pda.def \
	  UTILIZATION_DB=$(BUILD)/eco1/final/pda.odb CHECK_GDS=$(BUILD)/eco1/final/pda.gds || status=1; \
	exit $$status

signoff-1.4-kit-liberty:
	signoff run signoff/analysis/pda_150_kit_liberty.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/pda_150_kit_liberty

# Each current release must rebuild to the DEF that was signed off: release 1.6 and release 1.7 each by its
# own run of make, from release 1.6's sources and on release 1.2's floorplan. The digest is the first 12 hex
# digits of the final DEF's SHA-256.
RELEASE_1_6_DEF := $(BUILD)/pda_eco2/final/pda.def:999f82ab166f
RELEASE_1_7_DEF := $(BUILD)/pda_150_spare/final/pda.def:054faa817bb3
RELEASE_DIGESTS := $(RELEASE_1_6_DEF) $(RELEASE_1_7_DEF)
digest_check = for entry in $(1); do \
	  file=$${entry%%:*}; expected=$${entry\#\#*:}; \
	  found=$$(sha256sum $$file | cut -c1-12) || exit 1; \
	  if [ "$$found" = "$$expected" ]; then echo "PASS $$file $$found"; else echo "FAIL $$file $$found, signed off $$expected"; status=1; fi; \
	done

.PHONY: release-digests release-digests-check release-digests-fault
release-digests:
	$(MAKE) pda_eco2-final pda_150_spare-final
	@$(MAKE) -s release-digests-check

# the digests of built releases only, or of DIGESTS=file:digest
DIGESTS ?= $(RELEASE_DIGESTS)
release-digests-check:
	@status=0; $(call digest_check,$(DIGESTS)); exit $$status

# The check must fail on a copy of each release's DEF with one line changed.
release-digests-fault:
	@mkdir -p $(RESULTS)/faults
	@for entry in $(RELEASE_DIGESTS); do \
	  file=$${entry%%:*}; expected=$${entry##*:}; copy=$(RESULTS)/faults/digest_$$expected.def; \
	  sed '0,/^DIEAREA/s/^DIEAREA/DIEAREA /' $$file > $$copy || exit 1; \
	  if ( status=0; $(call digest_check,$$copy:$$expected); exit $$status ); then \
	    echo "the digest check passed a changed copy of $$file"; exit 1; fi; \
	done

# hand-off views
# What a chip team reads, written from the final routed database into $(HANDOFF). The SPEF is sign-off's
# extraction of the same layout, so make signoff must have judged the final DEF first. The timing views use
# the cell Liberty that sign-off reads (the platform's copies, or the kit's where a build signs off on them),
# graded as the flow's are, and each corner is written in a session of its own: with several corners loaded,
# the fast model gets the slow clock-to-output.
# The 133 MHz hand-off in build/handoff is release 1.6's, written by its own run of make (make handoff is
# make GRADE=pda_eco2 handoff) and timed on the kit's cell Liberty as sign-off times it; release 1.7's goes to
# build/handoff-pda_150_spare. A grade's run writes the grade's views into build/handoff-GRADE. RELEASE=1.5,
# 1.3 or 1.2 writes an earlier release's views from the layout that this commit's flow gives it, which is
# not the released one (those rebuild at commit 7862356).
RELEASE ?= 1.6
HANDOFF_CELL_LIBS ?= $(PLATFORM)/lib
ifneq ($(GRADE),)
HANDOFF := $(or $(HANDOFF_DIR),$(BUILD)/handoff-$(GRADE))
HANDOFF_FINAL := $(FINAL)
HANDOFF_SIGNOFF := $(SIGNOFF_OUT)
else ifeq ($(RELEASE),1.6)
HANDOFF := $(BUILD)/handoff
else ifeq ($(RELEASE),1.5)
HANDOFF := $(BUILD)/handoff-1.5
else ifeq ($(RELEASE),1.3)
HANDOFF := $(BUILD)/handoff-1.3
HANDOFF_FINAL := $(BUILD)/eco1/final
HANDOFF_SIGNOFF := $(SIGNOFF_ECO1_OUT)
else ifeq ($(RELEASE),1.2)
HANDOFF := $(BUILD)/handoff-1.2
HANDOFF_FINAL := $(FINAL)
HANDOFF_SIGNOFF := $(SIGNOFF_OUT)
else
$(error RELEASE is 1.6, 1.5, 1.3 or 1.2, not $(RELEASE))
endif
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_REPORTS := $(HANDOFF)/reports
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
corner_of = $(filter $(1)_%,$(CORNERS))
sram_corner_of = $(filter $(1)_%,$(SRAM_CORNERS))
role_of = $(if $(filter typ,$(1)),typical,$(1))
HANDOFF_LIB_VIEWS := $(foreach corner,$(CORNERS),$(HANDOFF_CELL_LIBS)/sg13g2_stdcell_$(corner).lib) \
  $(foreach corner,$(SRAM_CORNERS),$(KIT_REF)/sg13g2_sram/lib/$(SRAM)_$(corner).lib)
handoff_libs = $(HANDOFF_WORK)/lib/sg13g2_stdcell_$(call corner_of,$(1)).lib $(HANDOFF_WORK)/lib/$(SRAM)_$(call sram_corner_of,$(1)).lib
HANDOFF_MODELS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/pda_$(call corner_of,$(corner)).lib)
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/,pda.gds pda.def pda.lef pda.v pda_lvs.v) $(HANDOFF_MODELS) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/pda_$(call corner_of,$(corner)).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/pda_$(mode).sdc)
HANDOFF_SESSION := flow/lib.tcl flow/handoff/session.tcl $(HANDOFF_WORK)/lib/grade.txt

.PHONY: handoff

$(HANDOFF_REPORTS)/signoff.txt: $(HANDOFF_FINAL)/pda.def flow/handoff/same_layout.py $(wildcard $(HANDOFF_SIGNOFF)/report.json)
	@mkdir -p $(@D)
	python3 flow/handoff/same_layout.py --report $(HANDOFF_SIGNOFF)/report.json --def $(HANDOFF_FINAL)/pda.def | tee $@.new
	@mv $@.new $@

$(HANDOFF)/pda.gds: $(HANDOFF_FINAL)/pda.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/pda.def: $(HANDOFF_FINAL)/pda.def
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/pda_%.spef: $(HANDOFF_REPORTS)/signoff.txt
	cp $(HANDOFF_SIGNOFF)/parasitics/$*.spef $@

# The final stage writes its database beside the DEF.
$(HANDOFF_WORK)/abstract.lef $(HANDOFF)/pda.v $(HANDOFF)/pda_lvs.v &: $(HANDOFF_FINAL)/pda.def flow/lib.tcl flow/handoff/abstract.tcl
	@mkdir -p $(HANDOFF_WORK)
	HANDOFF_DB=$(HANDOFF_FINAL)/pda.odb HANDOFF_ABSTRACT=$(HANDOFF_WORK)/abstract.lef HANDOFF_NETLIST=$(HANDOFF)/pda.v \
	  HANDOFF_LVS_NETLIST=$(HANDOFF)/pda_lvs.v $(call layout,flow/handoff/abstract.tcl,$(HANDOFF_WORK)/abstract.log)

$(HANDOFF)/pda.lef: $(HANDOFF_WORK)/abstract.lef flow/handoff/clear_pins.py
	python3 flow/handoff/clear_pins.py $< --tech $(PLATFORM)/lef/sg13g2_tech.lef --out $@

$(HANDOFF_WORK)/lib/grade.txt: flow/grade.py $(HANDOFF_LIB_VIEWS)
	@mkdir -p $(@D)
	python3 flow/grade.py --out $(@D) --max-transition 1.0 $(HANDOFF_LIB_VIEWS) > $@.new
	@mv $@.new $@

# write_timing_model counts the clock port's driving cell into every arc, so the models are written from a
# copy of the functional SDC without it.
$(HANDOFF_WORK)/model.sdc: $(CONSTRAINTS)/func.sdc
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

# timing views of one corner: $(call handoff_model_rule,corner)
define handoff_model_rule
$(HANDOFF)/pda_$(call corner_of,$(1)).lib: $(HANDOFF)/pda_$(call corner_of,$(1)).spef $(HANDOFF_WORK)/model.sdc $(HANDOFF_SESSION) flow/handoff/model.tcl
	HANDOFF_LIBS="$(call handoff_libs,$(1))" HANDOFF_DB=$(HANDOFF_FINAL)/pda.odb HANDOFF_SPEF=$$< \
	  HANDOFF_CORNER=$(call corner_of,$(1)) HANDOFF_ROLE=$(call role_of,$(1)) HANDOFF_SDC=$(HANDOFF_WORK)/model.sdc \
	  HANDOFF_OUT=$$@ $$(call layout,flow/handoff/model.tcl,$(HANDOFF_WORK)/model_$(1).log)
	@tail -n 1 $(HANDOFF_WORK)/model_$(1).log
endef

# constraints of one mode at one corner as the timer holds them: $(call handoff_constraints_rule,corner,mode)
define handoff_constraints_rule
$(addprefix $(HANDOFF_WORK)/$(2)_$(1).,sdc arrivals clocks) &: $(HANDOFF)/pda_$(call corner_of,$(1)).spef $(CONSTRAINTS)/$(2).sdc $(HANDOFF_SESSION) flow/handoff/constraints.tcl
	HANDOFF_LIBS="$(call handoff_libs,$(1))" HANDOFF_DB=$(HANDOFF_FINAL)/pda.odb HANDOFF_SPEF=$$< \
	  HANDOFF_CORNER=$(call corner_of,$(1)) HANDOFF_ROLE=$(call role_of,$(1)) HANDOFF_SDC=$(CONSTRAINTS)/$(2).sdc \
	  HANDOFF_OUT=$(HANDOFF_WORK)/$(2)_$(1) $$(call layout,flow/handoff/constraints.tcl,$(HANDOFF_WORK)/$(2)_$(1).log)
endef

# constraints of one mode at one corner as sign-off's timer holds them, with the port budgets as delays
# from the clock ports: $(call handoff_signoff_rule,corner,mode)
define handoff_signoff_rule
$(addprefix $(HANDOFF_WORK)/$(2)_$(1).signoff.,sdc arrivals) &: $(HANDOFF)/pda_$(call corner_of,$(1)).spef $(CONSTRAINTS)/$(2).sdc $(HANDOFF_WORK)/lib/grade.txt flow/lib.tcl flow/signoff_sdc.tcl
	FLOW_SIGNOFF_DEF=$(HANDOFF_FINAL)/pda.def FLOW_SIGNOFF_SPEF=$$< FLOW_SIGNOFF_LIBS="$(call handoff_libs,$(1))" \
	  FLOW_SIGNOFF_SDC=$(CONSTRAINTS)/$(2).sdc FLOW_SIGNOFF_OUT=$(HANDOFF_WORK)/$(2)_$(1).signoff \
	  openroad -no_splash -no_init -threads 1 -exit flow/signoff_sdc.tcl > $(HANDOFF_WORK)/$(2)_$(1).signoff.log 2>&1 || \
	  { tail -n 20 $(HANDOFF_WORK)/$(2)_$(1).signoff.log; exit 1; }
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_model_rule,$(corner))))
$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_constraints_rule,$(corner),$(mode)))))
$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_signoff_rule,$(corner),$(mode)))))

$(HANDOFF)/pda_%.sdc: $(foreach corner,$(HANDOFF_CORNERS),$(addprefix $(HANDOFF_WORK)/%_$(corner).signoff.,sdc arrivals)) \
    $(HANDOFF)/pda.v flow/handoff/standalone_sdc.py
	python3 flow/handoff/standalone_sdc.py --mode $* --netlist $(HANDOFF)/pda.v --out $@ \
	  $(foreach corner,$(HANDOFF_CORNERS),--$(call role_of,$(corner)) $(addprefix $(HANDOFF_WORK)/$*_$(corner).signoff.,sdc arrivals))

$(HANDOFF_REPORTS)/clocks.txt: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/func_$(corner).clocks)
	@mkdir -p $(@D)
	@{ printf '%-9s %-16s %9s %7s %8s %7s\n' clock corner registers mean earliest latest; cat $^; } > $@
	@cat $@

$(HANDOFF_REPORTS)/pin_map.rst $(HANDOFF_REPORTS)/pin_map_bits.rst &: $(HANDOFF)/pda.def flow/handoff/pin_map.py
	@mkdir -p $(HANDOFF_REPORTS)
	python3 flow/handoff/pin_map.py $< --out $(HANDOFF_REPORTS)/pin_map.rst --full $(HANDOFF_REPORTS)/pin_map_bits.rst

# Each view read back once: the layout views by the router, the GDS by KLayout, the rest by the timer. The
# netlist is timed in the functional mode at every corner, and in shift at the slow one.
HANDOFF_TIMED := func_slow func_typ func_fast shift_slow
handoff_timer = sta -no_splash -exit flow/handoff/read_timing.tcl > $(1) 2>&1 || { tail -n 20 $(1); exit 1; }

$(HANDOFF_WORK)/read_layout.txt: $(HANDOFF)/pda.lef $(HANDOFF)/pda.def flow/lib.tcl flow/handoff/read_layout.tcl
	HANDOFF_LEFS="$(LEFS)" HANDOFF_LEF=$(HANDOFF)/pda.lef HANDOFF_DEF=$(HANDOFF)/pda.def \
	  $(call layout,flow/handoff/read_layout.tcl,$(HANDOFF_WORK)/read_layout.log)
	grep '^LEF:\|^DEF:' $(HANDOFF_WORK)/read_layout.log > $@

$(HANDOFF_WORK)/read_gds.txt: $(HANDOFF)/pda.gds flow/handoff/read_gds.py
	klayout -b -r flow/handoff/read_gds.py -rd gds=$< > $(HANDOFF_WORK)/read_gds.log 2>&1 || \
	  { tail -n 20 $(HANDOFF_WORK)/read_gds.log; exit 1; }
	grep '^GDS:' $(HANDOFF_WORK)/read_gds.log > $@

$(HANDOFF_WORK)/read_models.txt: $(HANDOFF_MODELS) flow/handoff/read_timing.tcl
	HANDOFF_MODELS="$(HANDOFF_MODELS)" $(call handoff_timer,$(HANDOFF_WORK)/read_models.log)
	grep '^Liberty:' $(HANDOFF_WORK)/read_models.log > $@

$(HANDOFF_WORK)/read_lvs.txt: $(HANDOFF)/pda_lvs.v $(HANDOFF_WORK)/lib/grade.txt flow/handoff/read_timing.tcl
	HANDOFF_LIBS="$(call handoff_libs,typ)" HANDOFF_LVS_NETLIST=$< $(call handoff_timer,$(HANDOFF_WORK)/read_lvs.log)
	grep '^LVS netlist' $(HANDOFF_WORK)/read_lvs.log > $@

# the netlist, one corner's SPEF and one mode's SDC in the timer: $(call handoff_timed_rule,corner,mode)
define handoff_timed_rule
$(HANDOFF_WORK)/read_$(2)_$(1).txt: $(HANDOFF)/pda.v $(HANDOFF)/pda_$(call corner_of,$(1)).spef $(HANDOFF)/pda_$(2).sdc $(HANDOFF_WORK)/lib/grade.txt flow/handoff/read_timing.tcl
	HANDOFF_LIBS="$(call handoff_libs,$(1))" HANDOFF_NETLIST=$(HANDOFF)/pda.v HANDOFF_SPEF=$(HANDOFF)/pda_$(call corner_of,$(1)).spef \
	  HANDOFF_ROLE=$(call role_of,$(1)) HANDOFF_SDC=$(HANDOFF)/pda_$(2).sdc $$(call handoff_timer,$(HANDOFF_WORK)/read_$(2)_$(1).log)
	grep '^netlist' $(HANDOFF_WORK)/read_$(2)_$(1).log > $$@
endef

$(foreach run,$(HANDOFF_TIMED),$(eval $(call handoff_timed_rule,$(lastword $(subst _, ,$(run))),$(firstword $(subst _, ,$(run))))))

HANDOFF_READ := $(addprefix $(HANDOFF_WORK)/read_,layout.txt gds.txt models.txt lvs.txt $(addsuffix .txt,$(HANDOFF_TIMED)))

# hold of every path into an SRAM input, at the fast and slow corners of sign-off's extraction
$(HANDOFF_REPORTS)/sram_hold_%.txt: $(HANDOFF)/pda_%.spef $(CONSTRAINTS)/func.sdc $(HANDOFF_SESSION) flow/handoff/sram_hold.tcl
	@mkdir -p $(@D)
	HANDOFF_LIBS="$(call handoff_libs,$(firstword $(subst _, ,$*)))" HANDOFF_DB=$(HANDOFF_FINAL)/pda.odb HANDOFF_SPEF=$< \
	  HANDOFF_CORNER=$* HANDOFF_ROLE=$(call role_of,$(firstword $(subst _, ,$*))) HANDOFF_SDC=$(CONSTRAINTS)/func.sdc \
	  HANDOFF_OUT=$@ $(call layout,flow/handoff/sram_hold.tcl,$(HANDOFF_WORK)/sram_hold_$*.log)
	@tail -n 1 $@

HANDOFF_SRAM_HOLD := $(foreach corner,fast slow,$(HANDOFF_REPORTS)/sram_hold_$(call corner_of,$(corner)).txt)

.PHONY: sram-hold sram-hold-fault
sram-hold: $(HANDOFF_SRAM_HOLD)

# The report must fail where 0.5 ns more hold is asked at the fast corner.
sram-hold-fault: $(HANDOFF)/pda_$(call corner_of,fast).spef $(CONSTRAINTS)/func.sdc $(HANDOFF_SESSION) flow/handoff/sram_hold.tcl
	@mkdir -p $(HANDOFF_WORK)/faults
	{ cat $(CONSTRAINTS)/func.sdc; echo 'set_clock_uncertainty -hold 0.5 [all_clocks]'; } > $(HANDOFF_WORK)/faults/hold_more.sdc
	HANDOFF_LIBS="$(call handoff_libs,fast)" HANDOFF_DB=$(HANDOFF_FINAL)/pda.odb HANDOFF_SPEF=$< \
	  HANDOFF_CORNER=$(call corner_of,fast) HANDOFF_ROLE=fast HANDOFF_SDC=$(HANDOFF_WORK)/faults/hold_more.sdc \
	  HANDOFF_OUT=$(HANDOFF_WORK)/faults/sram_hold.txt \
	  $(call layout_fails,flow/handoff/sram_hold.tcl,$(HANDOFF_WORK)/faults/sram_hold.log)
	grep '^FAIL sram_hold' $(HANDOFF_WORK)/faults/sram_hold.txt

$(HANDOFF)/SHA256SUMS: $(HANDOFF_VIEWS)
	cd $(HANDOFF) && sha256sum $(notdir $(HANDOFF_VIEWS)) > SHA256SUMS

ifeq ($(GRADE)$(RELEASE),1.5)
handoff:
	$(MAKE) GRADE=pda_spare handoff
else ifeq ($(GRADE)$(RELEASE),1.6)
handoff:
	$(MAKE) GRADE=pda_eco2 handoff
else
handoff: $(HANDOFF)/SHA256SUMS $(HANDOFF_READ) $(HANDOFF_REPORTS)/clocks.txt $(HANDOFF_REPORTS)/pin_map.rst $(HANDOFF_SRAM_HOLD)
	@cat $(HANDOFF_READ) | tee $(HANDOFF_REPORTS)/read_back.txt
endif

# What moved in the timing views from release 1.6 to release 1.7, the same function on the 150 MHz grade's
# clocks: both hand-offs must have been written. Earlier pairs, from release 1.2 on, compare at commit 7862356.
.PHONY: handoff-compare
handoff-compare:
	@for pair in handoff:handoff-pda_150_spare; do \
	  old=$${pair%%:*}; new=$${pair##*:}; \
	  for corner in $(foreach corner,$(HANDOFF_CORNERS),$(call corner_of,$(corner))); do \
	    echo "$$old to $$new, $$corner"; python3 flow/handoff/compare_models.py $(BUILD)/$$old/pda_$$corner.lib \
      $(BUILD)/$$new/pda_$$corner.lib || exit 1; done; done

# The release builds' own files; a grade's run of make leaves them out.
ifeq ($(GRADE),)
include eco/eco1.mk
include eco/eco2.mk
include grade/grades.mk
include spare/spare.mk
include spare/power.mk
endif
ifneq ($(FLOW_SPARES),)
include spare/checks.mk
endif
include flow/handoff/masks.mk
ifeq ($(GRADE),)
include eco/masks_trial.mk
endif
