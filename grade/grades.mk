# Speed grades, each built by a run of make of its own: make pda_150-TARGET is make GRADE=pda_150 TARGET.
# A grade's sources are release 1.3's patched copy and its pins are release 1.2's, so that copy and release
# 1.2's floorplan are made first.

GRADES := pda_150

$(addsuffix -%,$(GRADES)): eco1-src $(RESULTS)/2_floorplan.odb FORCE
	$(MAKE) GRADE=$(firstword $(subst -, ,$@)) $*

# The grade is a drop-in: its abstract has release 1.3's size and pins. Both hand-offs must have been
# written, and the check must fail on a copy with one pin moved by a site.
GRADE_LEF := $(BUILD)/handoff-pda_150/pda.lef
RELEASE_LEF := $(BUILD)/handoff/pda.lef

.PHONY: handoff-pins handoff-pins-fault
handoff-pins:
	python3 flow/handoff/same_pins.py $(RELEASE_LEF) $(GRADE_LEF)

handoff-pins-fault:
	@mkdir -p $(BUILD)/handoff-pda_150/work
	awk '/^  PIN clk_core/ {pin = 1} pin && /^ *RECT / && !done {$$2 += 0.48; $$4 += 0.48; done = 1} {print}' \
	  $(GRADE_LEF) > $(BUILD)/handoff-pda_150/work/moved_pin.lef
	! python3 flow/handoff/same_pins.py $(RELEASE_LEF) $(BUILD)/handoff-pda_150/work/moved_pin.lef
