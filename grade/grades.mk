# Speed grades, each built by a run of make of its own: make pda_150-TARGET is make GRADE=pda_150 TARGET.
# Release 1.4's sources are release 1.3's patched copy and release 1.7's are release 1.6's, and the pins of
# both are release 1.2's, so the copy and release 1.2's floorplan are made first. Release 1.2's floorplan is
# also release 1.7's frozen start.

pda_150-%: eco1-src $(RESULTS)/2_floorplan.odb FORCE
	$(MAKE) GRADE=pda_150 $*

pda_150_spare-%: eco2-src $(RESULTS)/2_floorplan.odb FORCE
	$(MAKE) GRADE=pda_150_spare $*


# Release 1.8 is built like release 1.7, from release 1.6's copy and on release 1.2's pins. Its sources and bench runs need only the copy.
PDA_LP_SOURCE_TARGETS := pda_lp-src pda_lp-bank-gates pda_lp-bank-gates-fault

$(PDA_LP_SOURCE_TARGETS): eco2-src FORCE
	$(MAKE) GRADE=pda_lp $(patsubst pda_lp-%,%,$@)

pda_lp-%: eco2-src $(RESULTS)/2_floorplan.odb FORCE
	$(MAKE) GRADE=pda_lp $*


# Releases 1.6 and 1.7 are drop-ins with release 1.3's size and pins: the sign-off of release 1.6 holds its
# pins, pin order and outline to release 1.2's floorplan, which releases 1.3 to 1.5 keep, and so does that
# of release 1.7. The hand-offs must have been written: release 1.7's abstract must equal
# release 1.6's, and the check must fail on a copy of each with one pin moved by a site.
RELEASE_LEF := $(BUILD)/handoff/pda.lef
DROP_IN_LEFS := $(BUILD)/handoff-pda_150_spare/pda.lef
MOVED_PIN_LEFS := $(BUILD)/handoff/pda.lef $(BUILD)/handoff-pda_150_spare/pda.lef

.PHONY: handoff-pins handoff-pins-fault
handoff-pins:
	for lef in $(DROP_IN_LEFS); do python3 flow/handoff/same_pins.py $(RELEASE_LEF) $$lef || exit 1; done

handoff-pins-fault:
	@for lef in $(MOVED_PIN_LEFS); do \
	  mkdir -p $$(dirname $$lef)/work; copy=$$(dirname $$lef)/work/moved_pin.lef; \
	  awk '/^  PIN clk_core/ {pin = 1} pin && /^ *RECT / && !done {$$2 += 0.48; $$4 += 0.48; done = 1} {print}' \
	    $$lef > $$copy || exit 1; \
	  if python3 flow/handoff/same_pins.py $(RELEASE_LEF) $$copy; then echo "the pin check passed $$copy"; exit 1; fi; \
	done
