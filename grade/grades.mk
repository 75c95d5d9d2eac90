# Speed grades, each built by a run of make of its own: make pda_150-TARGET is make GRADE=pda_150 TARGET.
# A grade's sources are release 1.3's patched copy and its pins are release 1.2's, so that copy and release
# 1.2's floorplan are made first.

GRADES := pda_150

$(addsuffix -%,$(GRADES)): eco1-src $(RESULTS)/2_floorplan.odb FORCE
	$(MAKE) GRADE=$(firstword $(subst -, ,$@)) $*

# The grade and releases 1.5 and 1.6 are drop-ins: each abstract has release 1.3's size and pins. The
# hand-offs must have been written, and the check must fail on a copy of release 1.6's with one pin moved by
# a site.
RELEASE_LEF := $(BUILD)/handoff-1.3/pda.lef
DROP_IN_LEFS := $(BUILD)/handoff-pda_150/pda.lef $(BUILD)/handoff-1.5/pda.lef $(BUILD)/handoff/pda.lef

.PHONY: handoff-pins handoff-pins-fault
handoff-pins:
	for lef in $(DROP_IN_LEFS); do python3 flow/handoff/same_pins.py $(RELEASE_LEF) $$lef || exit 1; done

handoff-pins-fault:
	@mkdir -p $(BUILD)/handoff/work
	awk '/^  PIN clk_core/ {pin = 1} pin && /^ *RECT / && !done {$$2 += 0.48; $$4 += 0.48; done = 1} {print}' \
	  $(BUILD)/handoff/pda.lef > $(BUILD)/handoff/work/moved_pin.lef
	! python3 flow/handoff/same_pins.py $(RELEASE_LEF) $(BUILD)/handoff/work/moved_pin.lef
