# Power of release 1.6 by group, by unit and for the spares, from the power run of its sign-off:
# make power-breakdown, or with POWER_SIGNOFF set to another sign-off folder of the same configuration.

POWER_SIGNOFF ?= $(BUILD)/signoff/pda_eco2
POWER_OUT ?= $(BUILD)/power/pda_eco2

.PHONY: power-breakdown
power-breakdown:
	@test -f $(POWER_SIGNOFF)/power/instances.tsv \
	  || { echo "no power run in $(POWER_SIGNOFF): make eco2-signoff first"; exit 1; }
	@mkdir -p $(POWER_OUT)
	POWER_SIGNOFF=$(POWER_SIGNOFF) POWER_CLOCK_PINS=$(POWER_OUT)/clock_pins.tsv POWER_GATES=$(POWER_OUT)/gates.tsv \
	  openroad -no_splash -threads 1 -exit flow/power_clock_pins.tcl > $(POWER_OUT)/clock_pins.log 2>&1 \
	  || { tail -n 20 $(POWER_OUT)/clock_pins.log; exit 1; }
	python3 flow/power_breakdown.py $(POWER_SIGNOFF) --clock-pins $(POWER_OUT)/clock_pins.tsv \
	  --gates $(POWER_OUT)/gates.tsv --out $(POWER_OUT)

# Register banks of release 1.6's RTL that share one load enable, the candidates for gates of their own
.PHONY: power-banks
power-banks: eco2-src
	@mkdir -p $(POWER_OUT)/banks
	python3 flow/power_banks.py $(ECO2_SRC)/design.json --lib $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	  --lib $(KIT_REF)/sg13g2_sram/lib/$(SRAM)_typ_1p20V_25C.lib --out $(POWER_OUT)/banks

# Share of each candidate bank's open cycles in which its load enable is low, on the workload run that gives
# sign-off's activity (the same seed, clocks and cases)
POWER_MODELS := $(KIT_REF)/sg13g2_sram/verilog/$(SRAM).v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  -v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v -v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v

.PHONY: power-duty
power-duty: eco2-src
	@mkdir -p $(POWER_OUT)/duty
	echo $(sort $(wildcard $(ECO2_SRC)/rtl/*.sv)) $(POWER_MODELS) $(ECO2_SRC)/tb/pda_tb.sv spare/power_duty.sv \
	  > $(POWER_OUT)/duty/files.f
	$(call simulate_four_state,$(POWER_OUT)/duty/files.f,pda_tb,-DFUNCTIONAL +test=workload \
	  +cases=$(ECO2_SRC)/tests/cases +period_ns=7.518,$(POWER_OUT)/duty/duty.log) \
	  || { tail -n 20 $(POWER_OUT)/duty/duty.log; exit 1; }
	@tail -n 1 $(POWER_OUT)/duty/duty.log | grep -q "^DUTY" && grep -q "^BENCH PASS" $(POWER_OUT)/duty/duty.log \
	  || { echo "the workload run did not pass"; exit 1; }
	@grep "^DUTY" $(POWER_OUT)/duty/duty.log
