# Release 1.3, the first ECO on release 1.2's routed database: a configuration packet of level 3 is malformed.
#
# The committed rtl/, tb/, model/ and tests/cases/ stay as released. The change lives in eco/level3 as
# patches, which the rules below apply to a copy under $(ECO1_SRC); new and changed vectors come from the
# patched generator and are committed beside the patches.

ECO1 := $(BUILD)/eco1
ECO1_SRC := $(ECO1)/src
ECO1_DIR := eco/level3
# applied in this order; a patch that is not there yet is left out
ECO1_PATCHES := $(wildcard $(addprefix $(ECO1_DIR)/,rtl.patch model.patch tb.patch design.patch))
ECO1_VECTORS := $(wildcard $(ECO1_DIR)/cases/*.hex)
ECO1_BASE := $(RTL) $(sort $(wildcard tb/* model/*.py tests/cases/*)) tests/test_model.py design.json

.PHONY: eco1-src

$(STAMPS)/eco1_src.sum: FORCE
	$(call stamp,$(ECO1_BASE) $(ECO1_PATCHES) $(ECO1_VECTORS) eco/design.py eco/eco1.mk,)

# the patched copy: sources, bench, model and vectors, with its own design.json
$(ECO1_SRC)/design.json: $(STAMPS)/eco1_src.sum
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)/tests
	cp -r rtl tb model $(ECO1_SRC)/
	cp -r tests/cases tests/test_model.py $(ECO1_SRC)/tests/
	cp design.json $(ECO1_SRC)/design.json
	for patch in $(ECO1_PATCHES); do \
	  patch -s -d $(ECO1_SRC) -p1 --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	$(if $(ECO1_VECTORS),cp $(ECO1_VECTORS) $(ECO1_SRC)/tests/cases/)
	python3 eco/design.py --copy $(ECO1_SRC)

eco1-src: $(ECO1_SRC)/design.json

# synthesis of the patched RTL, as the release's: the netlist that the edit copies its logic from, and the
# one that sign-off proves the ECO's layout equal to
ECO1_RTL = $(addprefix $(ECO1_SRC)/,$(RTL))
ECO1_SYNTH := $(ECO1)/synth

$(STAMPS)/eco1_synth.sum: $(ECO1_SRC)/design.json $(KIT)/grade.txt FORCE
	$(call stamp,$(ECO1_RTL) tools/synth.tcl tools/tools.mk $(SDC) $(SLOW_LIBS) $(LEFS),$(PARAMETERS) $(RESETS) $(SYNTH_DONT_USE) $(TOOL_VERSIONS) $(SYNTH_THREADS))

$(ECO1_SYNTH)/pda.v: $(STAMPS)/eco1_synth.sum
	@mkdir -p $(ECO1_SYNTH)
	SYNTH_TOP=$(TOP) SYNTH_RESETS="$(RESETS)" SYNTH_RTL="$(ECO1_RTL)" SYNTH_PARAMETERS="$(PARAMETERS)" SYNTH_LIBS="$(SLOW_LIBS)" \
	SYNTH_LEFS="$(LEFS)" SYNTH_SDC=$(SDC) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_THREADS=$(SYNTH_THREADS) \
	SIGNOFF_SDC_DIR=/opt/signoff SYNTH_OUT=$(ECO1_SYNTH) \
	$(call synthesize,$(ECO1_SYNTH)/synth.log)

.PHONY: eco1-synth
eco1-synth: $(ECO1_SYNTH)/pda.v

# the logic patch: the changed registers' new logic, from the synthesized netlist onto the routed one
ECO1_REPORTS := $(ECO1)/reports
ECO1_PATCH := $(ECO1)/patch.tcl

$(STAMPS)/eco1_patch.sum: $(ECO1_SYNTH)/pda.v $(FINAL)/pda.v FORCE
	$(call stamp,$(ECO1_SYNTH)/pda.v $(FINAL)/pda.v flow/eco_patch.py $(SLOW_LIBS),)

$(ECO1_PATCH): $(STAMPS)/eco1_patch.sum
	@mkdir -p $(ECO1_REPORTS)
	python3 flow/eco_patch.py --old $(FINAL)/pda.v --new $(ECO1_SYNTH)/pda.v $(addprefix --lib ,$(SLOW_LIBS)) \
	  --inserted 'scan_out*' --out $(ECO1)/patch.json --tcl $@.new > $(ECO1_REPORTS)/patch.txt
	@cat $(ECO1_REPORTS)/patch.txt
	@mv $@.new $@

# the ECO stage on release 1.2's final database
ECO1_FLOW := $(FLOW_LIB) $(SDC) $(SLOW_LIBS) $(LEFS) $(RC) tools/tools.mk $(CORNER_FLOW) flow/pda/trunk_hold.tcl

$(STAMPS)/eco1_layout.sum: $(ECO1_PATCH) $(FINAL)/pda.def FORCE
	$(call stamp,$(ECO1_PATCH) $(FINAL)/pda.odb flow/pda/eco_functional.tcl $(ECO1_FLOW),$(DONT_USE) $(TOOL_VERSIONS) $(LAYOUT_THREADS))

$(ECO1)/eco_functional.odb: $(STAMPS)/eco1_layout.sum
	@mkdir -p $(ECO1_REPORTS)
	FLOW_RESULTS=$(ECO1) FLOW_REPORTS=$(ECO1_REPORTS) FLOW_START_DB=$(FINAL)/pda.odb FLOW_PATCH=$(ECO1_PATCH) \
	  $(call layout,flow/pda/eco_functional.tcl,$(ECO1_REPORTS)/eco_functional.log)

# extraction and timing of the ECO database at every corner in both modes
$(ECO1)/spef/eco_functional.slow.spef: $(ECO1)/eco_functional.odb flow/pda/extract.tcl
	FLOW_RESULTS=$(ECO1) FLOW_INPUT=eco_functional openroad -no_splash -exit flow/pda/extract.tcl \
	  > $(ECO1_REPORTS)/extract.log 2>&1 || { tail -n 20 $(ECO1_REPORTS)/extract.log; exit 1; }

$(ECO1_REPORTS)/eco_functional_timing.txt: $(ECO1)/spef/eco_functional.slow.spef flow/pda/timing.tcl $(foreach mode,$(MODES),constraints/$(mode).sdc)
	@rm -f $@.new
	@for mode in $(MODES); do for corner in $(TIMING_CORNERS); do \
	  FLOW_RESULTS=$(ECO1) FLOW_REPORTS=$(ECO1_REPORTS) FLOW_INPUT=eco_functional FLOW_SDC=constraints/$$mode.sdc \
	  FLOW_CORNER=$$corner FLOW_PARASITICS=extracted \
	  $(call layout,flow/pda/timing.tcl,$(ECO1_REPORTS)/eco_functional_timing_$${mode}_$$corner.log) || exit 1; \
	  tail -n 1 $(ECO1_REPORTS)/eco_functional_timing_$${mode}_$$corner.log >> $@.new; done; done
	@mv $@.new $@
	@cat $@

# final views of release 1.3
ECO1_FINAL := $(ECO1)/final

$(ECO1_FINAL)/pda.def: $(ECO1)/eco_functional.odb flow/pda/final.tcl
	FLOW_RESULTS=$(ECO1) FLOW_REPORTS=$(ECO1_REPORTS) FLOW_INPUT=eco_functional \
	  $(call layout,flow/pda/final.tcl,$(ECO1_REPORTS)/final.log)

$(ECO1_FINAL)/pda.gds: $(ECO1_FINAL)/pda.def flow/stream_gds.py $(CELL_GDS)
	klayout -zz -r flow/stream_gds.py -rd def_file=$< -rd out=$@ -rd lyt=$(PLATFORM)/sg13g2.lyt \
	  -rd layer_map=$(LAYER_MAP) -rd lefs="$(LEFS)" -rd gds="$(CELL_GDS)" > $(ECO1_REPORTS)/gds.log 2>&1 || { tail -n 20 $(ECO1_REPORTS)/gds.log; exit 1; }
	@tail -n 1 $(ECO1_REPORTS)/gds.log

$(ECO1_FINAL)/pda.png: $(ECO1_FINAL)/pda.def flow/pda/picture.tcl
	PICTURE_LEFS="$(LEFS)" PICTURE_DEF=$< PICTURE_OUT=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/pda/picture.tcl > $(ECO1_REPORTS)/picture.log 2>&1 || { tail -n 20 $(ECO1_REPORTS)/picture.log; exit 1; }

.PHONY: eco1 eco1-final
eco1: $(ECO1)/eco_functional.odb
eco1-final: $(ECO1_FINAL)/pda.gds $(ECO1_FINAL)/pda.png $(ECO1_REPORTS)/eco_functional_timing.txt \
  $(ECO1_REPORTS)/eco_functional_through.txt

# the worst setup and hold paths through the new cells, at the slow and fast corners
$(ECO1_REPORTS)/eco_functional_through.txt: $(ECO1)/spef/eco_functional.slow.spef flow/pda/timing_through.tcl constraints/func.sdc
	@rm -f $@.new
	@for corner in slow fast; do \
	  FLOW_RESULTS=$(ECO1) FLOW_REPORTS=$(ECO1_REPORTS) FLOW_INPUT=eco_functional FLOW_SDC=constraints/func.sdc \
	  FLOW_CORNER=$$corner FLOW_THROUGH='eco1_cell*' \
	  $(call layout,flow/pda/timing_through.tcl,$(ECO1_REPORTS)/eco_functional_through_$$corner.log) || exit 1; \
	  tail -n 1 $(ECO1_REPORTS)/eco_functional_through_$$corner.log >> $@.new; done
	@mv $@.new $@
	@cat $@

# The vectors of the patched copy, generated again in a scratch copy: each must equal the one of
# eco/level3/cases, or else the released one.
.PHONY: eco1-vectors
eco1-vectors: $(ECO1_SRC)/design.json
	rm -rf $(ECO1)/vectors && cp -r $(ECO1_SRC) $(ECO1)/vectors
	cd $(ECO1)/vectors && python3 model/gen_cases.py > generate.log
	@status=0; for file in $(ECO1)/vectors/tests/cases/*.hex; do \
	  name=$$(basename $$file); \
	  if [ -f $(ECO1_DIR)/cases/$$name ]; then expected=$(ECO1_DIR)/cases/$$name; else expected=tests/cases/$$name; fi; \
	  if cmp -s $$file $$expected; then echo "same  $$name as $$expected"; else echo "DIFF  $$name against $$expected"; status=1; fi; \
	done; exit $$status
