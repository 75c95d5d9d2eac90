# Fewest masks for a metal fix: release 1.6's mapping routed again in the scratch session on release 1.5's
# base, with the signal layers limited to Metal1 up to Metal2, then Metal3, Metal4 and Metal5. The first top
# layer that routes with no violation and no antenna violation is spliced, streamed and compared with release
# 1.5's GDS, and its mask count is the figure. A trial only: release 1.6's signed-off layout is not touched.
#
#   make eco2-masks-trial       every step's figures in build/eco2/trial/summary.txt

ECO2_TRIAL := $(ECO2)/trial
ECO2_TRIAL_LAYERS := Metal2 Metal3 Metal4 Metal5

.PHONY: eco2-masks-trial
eco2-masks-trial: $(ECO2)/eco_metal.def
	@rm -rf $(ECO2_TRIAL) && mkdir -p $(ECO2_TRIAL)
	@for top in $(ECO2_TRIAL_LAYERS); do \
	  run=$(ECO2_TRIAL)/$$top; mkdir -p $$run/reports $$run/final; \
	  FLOW_RESULTS=$$run FLOW_REPORTS=$$run/reports FLOW_INPUT_DEF=$(ECO2)/eco_metal.def FLOW_NETS=$(ECO2)/eco_metal_nets.txt \
	    FLOW_TOP_LAYER=$$top $(call layout,flow/pda/eco_metal_route_layers.tcl,$$run/reports/route.log); \
	  line=$$(grep "^trial Metal1-$$top: [0-9]* routing violations, [0-9]* antenna violations$$" $$run/reports/route.log) || \
	    { echo "Metal1-$$top: no trial line in $$run/reports/route.log"; exit 1; }; \
	  echo "$$line" | tee -a $(ECO2_TRIAL)/summary.txt; \
	  drc=$$(echo "$$line" | cut -d' ' -f3); antennas=$$(echo "$$line" | cut -d' ' -f6); \
	  if [ "$$drc" -eq 0 ] && [ "$$antennas" -eq 0 ]; then \
	    python3 flow/eco_splice.py --layout $(ECO2)/eco_metal.def --routed $$run/eco_metal_routed.def \
	      --nets $(ECO2)/eco_metal_nets.txt --out $$run/final/pda.def || exit 1; \
	    klayout -zz -r flow/stream_gds.py -rd def_file=$$run/final/pda.def -rd out=$$run/final/pda.gds \
	      -rd lyt=$(PLATFORM)/sg13g2.lyt -rd layer_map=$(LAYER_MAP) -rd lefs="$(LEFS)" -rd gds="$(CELL_GDS)" \
	      > $$run/reports/gds.log 2>&1 || { tail -n 20 $$run/reports/gds.log; exit 1; }; \
	    $(MAKE) -s masks MASK_GDS=$$run/final/pda.gds MASK_OUT=$$run/masks > $$run/reports/masks.log 2>&1; \
	    cat $$run/masks/mask_layers.txt | sed -n '/^Layer/,$$p' | tee -a $(ECO2_TRIAL)/summary.txt; \
	    exit 0; \
	  fi; \
	done; echo "no top layer up to Metal5 routed clean" | tee -a $(ECO2_TRIAL)/summary.txt; exit 1
