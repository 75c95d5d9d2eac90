# Release 1.6: the core's guard against a stored level of 3.
#
# rtl/, tb/, model/, tests/cases/ and release 1.3's patches stay as released. The change is the patch set in
# eco/upset_level, applied on top of release 1.3's patched copy into $(ECO2_SRC). Release 1.6's layout is
# built from that copy by its own run of make (eco/pda_eco2.mk, make pda_eco2-TARGET).

ECO2 := $(BUILD)/eco2
ECO2_SRC := $(ECO2)/src
ECO2_DIR := eco/upset_level
ECO2_PATCHES := $(wildcard $(addprefix $(ECO2_DIR)/,rtl.patch model.patch tb.patch))
ECO2_VECTORS := $(wildcard $(ECO2_DIR)/cases/*.hex)
ECO2_STAMPS := $(ECO2)/stamps

.PHONY: eco2-src

$(ECO2_STAMPS)/src.sum: $(ECO1_SRC)/design.json FORCE
	$(call stamp,$(shell find $(ECO1_SRC) -type f -not -name '*.pyc' | sort) design.json $(ECO2_PATCHES) $(ECO2_VECTORS) eco/design.py eco/eco2.mk,)

# the patched copy: release 1.3's copy, the patches of eco/upset_level, and the design description moved
$(ECO2_SRC)/design.json: $(ECO2_STAMPS)/src.sum
	rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	cp -r $(ECO1_SRC)/rtl $(ECO1_SRC)/tb $(ECO1_SRC)/model $(ECO1_SRC)/tests $(ECO2_SRC)/
	find $(ECO2_SRC) -name __pycache__ -prune -exec rm -rf {} +
	cp design.json $(ECO2_SRC)/design.json
	for patch in $(ECO2_PATCHES); do \
	  patch -s -d $(ECO2_SRC) -p1 --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	$(if $(ECO2_VECTORS),cp $(ECO2_VECTORS) $(ECO2_SRC)/tests/cases/)
	python3 eco/design.py --copy $(ECO2_SRC)

eco2-src: $(ECO2_SRC)/design.json

# The metal fix on release 1.5's final database, which must be the signed-off one: release 1.6's earlier
# layout. Neither the release build nor CI runs it. It needs release 1.5's released layout, which this
# commit's flow no longer gives (its clock rule changed), so it runs at commit 7862356, where release 1.5
# rebuilds to its digest.
ECO2_BASE := $(BUILD)/pda_spare
ECO2_REPORTS := $(ECO2)/reports
ECO2_FINAL := $(ECO2)/final
ECO2_BASE_DIGEST := 09cb6f32e49e

$(ECO2_STAMPS)/base.sum: FORCE
	@$(MAKE) -s pda_spare-final
	@status=0; $(call digest_check,$(ECO2_BASE)/final/pda.def:$(ECO2_BASE_DIGEST)); exit $$status
	$(call stamp,$(ECO2_BASE)/final/pda.def $(ECO2_BASE)/final/pda.odb $(ECO2_BASE)/final/pda.v,)

# the cone on spare cells, chosen by script from the netlist and placement
$(ECO2_STAMPS)/map.sum: $(ECO2_STAMPS)/base.sum FORCE
	$(call stamp,$(ECO2_BASE)/final/pda.v $(ECO2_BASE)/final/pda.def flow/eco_spares.py,)

$(ECO2)/edits.tcl: $(ECO2_STAMPS)/map.sum
	@mkdir -p $(ECO2_REPORTS)
	python3 flow/eco_spares.py --netlist $(ECO2_BASE)/final/pda.v --def $(ECO2_BASE)/final/pda.def \
	  --tcl $@.new --json $(ECO2)/edits.json --used $(ECO2)/used_spares.txt > $(ECO2_REPORTS)/eco_spares.txt
	@cat $(ECO2_REPORTS)/eco_spares.txt
	@mv $@.new $@

# connections on the database, the changed nets unrouted, and the netlist that equivalence proves
$(ECO2_STAMPS)/metal.sum: $(ECO2)/edits.tcl FORCE
	$(call stamp,$(ECO2)/edits.tcl $(ECO2_BASE)/final/pda.odb flow/pda/eco_metal.tcl $(FLOW_LIB) $(SLOW_LIBS),$(TOOL_VERSIONS) $(LAYOUT_THREADS))

$(ECO2)/eco_metal.def: $(ECO2_STAMPS)/metal.sum
	FLOW_RESULTS=$(ECO2) FLOW_REPORTS=$(ECO2_REPORTS) FLOW_START_DB=$(ECO2_BASE)/final/pda.odb FLOW_EDITS=$(ECO2)/edits.tcl \
	  $(call layout,flow/pda/eco_metal.tcl,$(ECO2_REPORTS)/eco_metal.log)

$(ECO2)/mapped/pda.v: $(ECO2)/eco_metal.def

# the changed nets routed in a scratch session, then spliced into the layout
$(ECO2_STAMPS)/route.sum: $(ECO2)/eco_metal.def FORCE
	$(call stamp,$(ECO2)/eco_metal.def $(ECO2)/eco_metal_nets.txt flow/pda/eco_metal_route.tcl $(FLOW_LIB) $(LEFS),$(TOOL_VERSIONS) $(LAYOUT_THREADS))

$(ECO2)/eco_metal_routed.def: $(ECO2_STAMPS)/route.sum
	FLOW_RESULTS=$(ECO2) FLOW_REPORTS=$(ECO2_REPORTS) FLOW_INPUT_DEF=$(ECO2)/eco_metal.def FLOW_NETS=$(ECO2)/eco_metal_nets.txt \
	  $(call layout,flow/pda/eco_metal_route.tcl,$(ECO2_REPORTS)/eco_metal_route.log)
	@grep -h 'violations = \|antenna violations\|held as special' $(ECO2_REPORTS)/eco_metal_route.log | tail -n 3

$(ECO2_FINAL)/pda.def: $(ECO2)/eco_metal_routed.def flow/eco_splice.py
	@mkdir -p $(ECO2_FINAL)
	python3 flow/eco_splice.py --layout $(ECO2)/eco_metal.def --routed $< --nets $(ECO2)/eco_metal_nets.txt --out $@.new
	@mv $@.new $@

$(ECO2_FINAL)/pda.odb: $(ECO2_FINAL)/pda.def flow/pda/eco_metal_final.tcl
	FLOW_RESULTS=$(ECO2) FLOW_REPORTS=$(ECO2_REPORTS) FLOW_INPUT_DEF=$< \
	  $(call layout,flow/pda/eco_metal_final.tcl,$(ECO2_REPORTS)/final.log)

$(ECO2_FINAL)/pda.gds: $(ECO2_FINAL)/pda.def flow/stream_gds.py $(CELL_GDS)
	klayout -zz -r flow/stream_gds.py -rd def_file=$< -rd out=$@ -rd lyt=$(PLATFORM)/sg13g2.lyt \
	  -rd layer_map=$(LAYER_MAP) -rd lefs="$(LEFS)" -rd gds="$(CELL_GDS)" > $(ECO2_REPORTS)/gds.log 2>&1 || { tail -n 20 $(ECO2_REPORTS)/gds.log; exit 1; }
	@tail -n 1 $(ECO2_REPORTS)/gds.log

$(ECO2_FINAL)/pda.png: $(ECO2_FINAL)/pda.def flow/pda/picture.tcl
	PICTURE_LEFS="$(LEFS)" PICTURE_DEF=$< PICTURE_OUT=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/pda/picture.tcl > $(ECO2_REPORTS)/picture.log 2>&1 || { tail -n 20 $(ECO2_REPORTS)/picture.log; exit 1; }

.PHONY: eco2 eco2-final eco2-equivalence eco2-early eco2-masks eco2-masks-fault
eco2: $(ECO2_FINAL)/pda.def
eco2-final: $(ECO2_FINAL)/pda.gds $(ECO2_FINAL)/pda.png $(ECO2_FINAL)/pda.odb $(ECO2_SRC)/design.json

# equivalence of the fix's netlist with the patched RTL: $(call eco2_prove,results folder,base synthesis)
define eco2_prove
	@rm -rf $(1)/equivalence && mkdir -p $(1)/equivalence/in
	$(call write_reference,$(1)/equivalence/in/reference.v,$(1)/equivalence/reference.log)
	FLOW_RESULTS=$(1) FLOW_REPORTS=$(1)/reports FLOW_INPUT=eco_metal FLOW_NETLIST_OUT=$(1)/equivalence/in/netlist.v \
	  $(call layout,flow/pda/netlist_for_equivalence.tcl,$(1)/equivalence/netlist.log)
	cp -r $(2)/stages $(1)/equivalence/in/stages
	cp $(SLOW_LIBS) $(1)/equivalence/in/
	$(call write_equivalence_job,$(1)/equivalence/job.yaml)
	$(call prove,$(1)/equivalence,equivalence.log)
	@tail -n 1 $(1)/equivalence/equivalence.log
endef

eco2-equivalence: $(ECO2)/mapped/pda.v $(ECO2_SRC)/design.json
	$(call eco2_prove,$(ECO2),$(ECO2_BASE)/synth)

# The same mapping and proof on release 1.5's placed design, where the spares already stand: what CI runs
# before any routing.
ECO2_PLACED := $(ECO2)/placed

eco2-early: $(ECO2_SRC)/design.json
	@test -f $(ECO2_BASE)/6_place_detail.odb || { echo "eco2-early: make pda_spare-place first"; exit 1; }
	@rm -rf $(ECO2_PLACED) && mkdir -p $(ECO2_PLACED)/reports
	FLOW_RESULTS=$(ECO2_BASE) FLOW_REPORTS=$(ECO2_PLACED)/reports FLOW_INPUT=6_place_detail FLOW_NETLIST_OUT=$(ECO2_PLACED)/base.v \
	  $(call layout,flow/pda/netlist_for_equivalence.tcl,$(ECO2_PLACED)/reports/base_netlist.log)
	python3 flow/eco_spares.py --netlist $(ECO2_PLACED)/base.v --def $(ECO2_BASE)/6_place_detail.def \
	  --tcl $(ECO2_PLACED)/edits.tcl --json $(ECO2_PLACED)/edits.json --used $(ECO2_PLACED)/used_spares.txt
	FLOW_RESULTS=$(ECO2_PLACED) FLOW_REPORTS=$(ECO2_PLACED)/reports FLOW_START_DB=$(ECO2_BASE)/6_place_detail.odb \
	  FLOW_EDITS=$(ECO2_PLACED)/edits.tcl $(call layout,flow/pda/eco_metal.tcl,$(ECO2_PLACED)/reports/eco_metal.log)
	$(call eco2_prove,$(ECO2_PLACED),$(ECO2_BASE)/synth)

eco2-equivalence eco2-early: RTL = $(addprefix $(ECO2_SRC)/,$(sort $(wildcard rtl/*.sv)))


# Forced-upset test of the guard, with its vectors
#
# The testbench eco/upset_level/upset_tb.sv forces the level field of a stored descriptor to 3 until the core
# has taken the bank, and compares the result packets with the model's. It reaches inside the design, so it
# is the project's own and not part of the locked bench. Every run writes below $(UPSET).

UPSET := $(ECO2)/upset
UPSET_BENCH := $(ECO2_DIR)/upset_tb.sv
UPSET_CASES := $(ECO2_DIR)/cases
UPSET_MODELS := $(KIT_REF)/sg13g2_sram/verilog/$(SRAM).v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  -v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v -v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v
UPSET_WALL_S ?= 900

# the scenarios are the upset cases, NAME,NAME
upset_empty :=
upset_space := $(upset_empty) $(upset_empty)
upset_comma := ,
UPSET_SCENARIOS := $(subst $(upset_space),$(upset_comma),$(sort $(patsubst $(UPSET_CASES)/%.in.hex,%,\
  $(wildcard $(UPSET_CASES)/upset_*.in.hex))))

# A run that times out, crashes or leaves a scenario without a verdict fails whatever is expected.
# $(call upset_judge,folder,simulator status,judge options)
upset_judge = python3 $(ECO2_DIR)/judge.py $(1)/upset.log --scenarios $(UPSET_SCENARIOS) --status $(2) $(3)

# $(call upset_rtl,RTL folder,run folder,judge options)
define upset_rtl
	@rm -rf $(2) && mkdir -p $(2)
	@echo $(sort $(wildcard $(1)/*.sv)) $(UPSET_MODELS) $(UPSET_BENCH) > $(2)/files.f
	@status=0; timeout $(UPSET_WALL_S) $(call simulate_four_state,$(2)/files.f,upset_tb,-DFUNCTIONAL \
	  +incdir+$(ECO2_DIR) +cases=$(UPSET_CASES) +scenarios=$(UPSET_SCENARIOS),$(2)/upset.log) || status=$$?; \
	  $(call upset_judge,$(2),$$status,$(3))
endef

.PHONY: eco2-upset eco2-upset-base eco2-upset-netlist eco2-upset-mutants eco2-vectors

eco2-upset: $(ECO2_SRC)/design.json
	$(call upset_rtl,$(ECO2_SRC)/rtl,$(UPSET)/rtl,--expect pass)

# Release 1.5's RTL lets the stored level reach the units, so every upset must fail with a unit started at
# level 3, while the run without an upset passes.
eco2-upset-base: $(ECO1_SRC)/design.json
	$(call upset_rtl,$(ECO1_SRC)/rtl,$(UPSET)/base,--expect fail --reason "unit starts at level 3")

# A netlist, NETLIST=path, held in functional mode, with EXPECT=pass or fail. The forced and watched registers
# are found by name in the netlist, and a missing one stops the run.
NETLIST ?=
EXPECT ?= pass
UPSET_NETLIST_RUN = $(UPSET)/netlist/$(subst /,_,$(patsubst $(BUILD)/%,%,$(basename $(NETLIST))))

eco2-upset-netlist:
	@test -n "$(NETLIST)" || { echo "eco2-upset-netlist: give NETLIST=path"; exit 1; }
	@test -f "$(NETLIST)" || { echo "eco2-upset-netlist: no netlist $(NETLIST)"; exit 1; }
	@case "$(EXPECT)" in pass | fail) ;; *) echo "eco2-upset-netlist: EXPECT is pass or fail"; exit 1 ;; esac
	@rm -rf $(UPSET_NETLIST_RUN) && mkdir -p $(UPSET_NETLIST_RUN)
	python3 $(ECO2_DIR)/probes.py $(NETLIST) $(UPSET_NETLIST_RUN)/probes.svh > $(UPSET_NETLIST_RUN)/probes.txt
	@echo $(NETLIST) $(UPSET_MODELS) $(UPSET_BENCH) > $(UPSET_NETLIST_RUN)/files.f
	@status=0; timeout $(UPSET_WALL_S) $(call simulate_netlist,$(UPSET_NETLIST_RUN)/files.f,upset_tb,-DFUNCTIONAL \
	  -DUPSET_NETLIST +incdir+$(UPSET_NETLIST_RUN) +cases=$(UPSET_CASES) +scenarios=$(UPSET_SCENARIOS),\
	  $(UPSET_NETLIST_RUN)/upset.log) || status=$$?; \
	  $(call upset_judge,$(UPSET_NETLIST_RUN),$$status,--expect $(EXPECT) --label $(NETLIST))

# Hand-made mutants of the guard in copies of release 1.6's RTL. The target fails if one survives.
eco2-upset-mutants: $(ECO2_SRC)/design.json
	@rm -rf $(UPSET)/mutants && mkdir -p $(UPSET)/mutants
	python3 $(ECO2_DIR)/mutants.py --rtl $(ECO2_SRC)/rtl --out $(UPSET)/mutants
	@survivors=0; for mutant in $$(cat $(UPSET)/mutants/list); do \
	  run=$(UPSET)/mutants/$$mutant; \
	  echo $$(ls $$run/*.sv | sort) $(UPSET_MODELS) $(UPSET_BENCH) > $$run/files.f; \
	  status=0; timeout $(UPSET_WALL_S) $(call simulate_four_state,$$run/files.f,upset_tb,-DFUNCTIONAL \
	    +incdir+$(ECO2_DIR) +cases=$(UPSET_CASES) +scenarios=$(UPSET_SCENARIOS),$$run/upset.log) || status=$$?; \
	  $(call upset_judge,$$run,$$status,--expect caught --label $$mutant) > $$run/judge.txt; \
	  verdict=$$?; tail -n 1 $$run/judge.txt; \
	  if [ $$verdict -ne 0 ]; then survivors=$$((survivors + 1)); fi; \
	done; \
	echo "mutants: $$survivors survived"; test $$survivors -eq 0

# The patched copy's vectors generated again from a copy without them. Each must equal the committed one of
# eco/upset_level/cases, else of eco/level3/cases, else the released one, and every committed upset vector
# must come out of the generator.
eco2-vectors: $(ECO2_SRC)/design.json
	rm -rf $(UPSET)/vectors && mkdir -p $(UPSET)/vectors
	cp -r $(ECO2_SRC)/model $(ECO2_SRC)/tests $(UPSET)/vectors/
	rm -f $(UPSET)/vectors/tests/cases/*.hex
	cd $(UPSET)/vectors && python3 model/gen_cases.py > generate.log
	@status=0; for file in $(UPSET)/vectors/tests/cases/*.hex; do \
	  name=$$(basename $$file); \
	  expected=tests/cases/$$name; \
	  if [ -f $(ECO1_DIR)/cases/$$name ]; then expected=$(ECO1_DIR)/cases/$$name; fi; \
	  if [ -f $(ECO2_DIR)/cases/$$name ]; then expected=$(ECO2_DIR)/cases/$$name; fi; \
	  if cmp -s $$file $$expected; then echo "same  $$name as $$expected"; else echo "DIFF  $$name against $$expected"; status=1; fi; \
	done; \
	for file in $(ECO2_VECTORS); do \
	  test -f $(UPSET)/vectors/tests/cases/$$(basename $$file) || { echo "MISSING  $$file is not generated"; status=1; }; \
	done; exit $$status

# the masks the fix needs: release 1.6's GDS against release 1.5's, no layer below Metal1
eco2-masks: $(ECO2_FINAL)/pda.gds
	$(MAKE) -s masks MASK_GDS=$< MASK_OUT=$(ECO2)/masks

eco2-masks-fault: $(ECO2_FINAL)/pda.gds
	$(MAKE) -s masks-fault MASK_GDS=$< MASK_OUT=$(ECO2)/masks

# sign-off of release 1.6: the command, the own checks with the spare check, and the forced-upset test on the
# RTL, on release 1.5's RTL (which must fail) and on the synthesized and final netlists
RELEASE_1_6 := $(BUILD)/pda_eco2

.PHONY: eco2-signoff
eco2-signoff: pda_eco2-final
	@status=0; \
	signoff run signoff/pda_eco2.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/pda_eco2 || status=1; \
	OWN_CHECKS_OUT=$(BUILD)/checks-pda_eco2 OWN_CHECKS_EXTRA=spares signoff/own_checks.sh GRADE=pda_eco2 || status=1; \
	$(MAKE) -s eco2-upset eco2-upset-base eco2-upset-mutants || status=1; \
	$(MAKE) -s eco2-upset-netlist NETLIST=$(RELEASE_1_6)/1_synth.v EXPECT=pass || status=1; \
	$(MAKE) -s eco2-upset-netlist NETLIST=$(RELEASE_1_6)/final/pda.v EXPECT=pass || status=1; \
	exit $$status

# Release 1.6's layout, built by a run of make of its own: make pda_eco2-TARGET is make GRADE=pda_eco2 TARGET.
pda_eco2-%: eco2-src $(RESULTS)/2_floorplan.odb FORCE
	$(MAKE) GRADE=pda_eco2 $*
