# Masks of a metal-only change: the GDS layers that differ from the released layout's, none below Metal1.
#
#   make masks MASK_GDS=G [MASK_BASE_GDS=B] [MASK_OUT=D]

MASK_BASE_GDS ?= $(BUILD)/pda_spare/final/pda.gds
MASK_GDS ?=
MASK_OUT ?= $(BUILD)/masks
MASK_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech
MASK_LAYERS := python3 flow/handoff/mask_layers.py --map $(MASK_KIT)/sg13g2.map --properties $(MASK_KIT)/sg13g2.lyp
mask_gds_given = @test -n "$(MASK_GDS)" || { echo "$@: MASK_GDS must name the changed layout's GDS"; exit 1; }

.PHONY: masks masks-fault

# Both targets run on every call. A failed comparison still leaves its table, which must not pass as up to
# date on the next call, and the moved-cell copy must follow whichever MASK_GDS is given.
masks:
	$(mask_gds_given)
	@mkdir -p $(MASK_OUT)
	$(MASK_LAYERS) $(MASK_BASE_GDS) $(MASK_GDS) --out $(MASK_OUT)/mask_layers.txt

# The comparison must fail on the changed layout with one standard cell moved by a site, naming the base layers.
masks-fault:
	$(mask_gds_given)
	@mkdir -p $(MASK_OUT)/faults
	rm -f $(MASK_OUT)/faults/moved_cell.gds $(MASK_OUT)/faults/mask_layers.txt
	python3 flow/handoff/mask_faults.py $(MASK_GDS) --lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
	  --out $(MASK_OUT)/faults/moved_cell.gds
	! $(MASK_LAYERS) $(MASK_BASE_GDS) $(MASK_OUT)/faults/moved_cell.gds --out $(MASK_OUT)/faults/mask_layers.txt
	tail -n 1 $(MASK_OUT)/faults/mask_layers.txt | grep '^FAIL: .* below Metal1'
