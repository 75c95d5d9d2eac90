# Spare check, for a build that inserts spares: every rule by kind on the layout, where a metal fix's
# used spares (SPARE_USED) are exempt, and its failure on three damaged copies. A placed layout has no
# clock tree yet, so its check is run with --placed, which skips the CLK leaf rule and says so.

SPARE_LEFS := $(addprefix --lef ,$(LEFS))
SPARE_USED ?=
SPARE_CHECK_OPTIONS ?= $(if $(SPARE_USED),--used $(SPARE_USED))

# $(1): the damaged copy; $(2): the line that its report must hold (no commas)
spare_fault = if python3 flow/check_spares.py $(CHECK_FAULTS)/spares/$(1).def $(SPARE_LEFS) $(SPARE_CHECK_OPTIONS) \
    --out $(CHECK_FAULTS)/spares/$(1).txt > $(CHECK_FAULTS)/spares/$(1).log 2>&1; then \
    echo "$(1): the spare check passed the damaged copy"; exit 1; fi; \
  grep -q '$(2)' $(CHECK_FAULTS)/spares/$(1).txt || \
    { echo "$(1): the spare check failed on another rule: $$(tail -n 1 $(CHECK_FAULTS)/spares/$(1).log)"; exit 1; }; \
  echo "$(1): $$(tail -n 1 $(CHECK_FAULTS)/spares/$(1).log)"

.PHONY: check-spares check-spares-fault
check-spares: $(CHECK_LAYOUT)
	@mkdir -p $(CHECKS)
	@python3 flow/check_spares.py $< $(SPARE_LEFS) $(SPARE_CHECK_OPTIONS) --out $(CHECKS)/spares.txt \
	  > $(CHECKS)/spares.run.log 2>&1; status=$$?; verdict=$$(tail -n 1 $(CHECKS)/spares.run.log); \
	  if [ $$status -eq 0 ]; then echo "PASS spares $$verdict"; else echo "FAIL spares $$verdict"; fi \
	  > $(CHECKS)/spares.log; cat $(CHECKS)/spares.log; exit $$status

# Each damaged copy must fail on the very rule that its damage breaks.
check-spares-fault: $(CHECK_LAYOUT)
	@mkdir -p $(CHECK_FAULTS)/spares
	python3 flow/spare_faults.py $< --out-dir $(CHECK_FAULTS)/spares
	@$(call spare_fault,output_connected,^  \[logic output\] spare_[0-9]*_[a-z0-9]*_[0-9]*: output .* on net )
	@$(call spare_fault,tie_overloaded,^  \[tie loads\] spare_[0-9]*_tielo_[0-9]*: 9 loads)
	@$(call spare_fault,cluster_missing,^  \[clusters\] cluster [0-9]* has no cells)

# the spare map of the hand-off
$(HANDOFF_REPORTS)/spare_map.rst: $(FINAL)/pda.def $(REPORTS)/spares.txt flow/handoff/spare_map.py
	@mkdir -p $(@D)
	python3 flow/handoff/spare_map.py $< --clusters $(REPORTS)/spares.txt --out $@

handoff: $(HANDOFF_REPORTS)/spare_map.rst
