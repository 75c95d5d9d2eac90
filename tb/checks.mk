# Testbench runs with the gate and accumulator checks of tb/pda_checks.sv bound in, from the repository root:
#   make -f tb/checks.mk            every run passes with the checks
#   make -f tb/checks.mk selftest   each check fails on a copy of the RTL that breaks it

include tools/tools.mk

ifeq ($(value simulate_four_state),)
$(error tools/tools.mk defines no simulate_four_state)
endif

CHECKS_DIR := build/bench/checks
KIT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
KIT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
MODELS := $(KIT_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(KIT_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  -v $(KIT_CELLS)/sg13g2_stdcell.v -v $(KIT_CELLS)/sg13g2_udp.v
RTL := $(wildcard rtl/*.sv)
BENCH := tb/pda_tb.sv tb/pda_checks.sv

# the runs that design.json lists, by their test names
RUNS := $(shell python3 -c 'import json; print(" ".join(p.split()[0].removeprefix("+test=") \
  for p in json.load(open("design.json"))["bench"]["plusargs"]))')
ifeq ($(strip $(RUNS)),)
$(error no testbench runs found in design.json)
endif

# a run passes when the simulator exits cleanly, no line reports an error or
# BENCH FAIL, and the last line is BENCH PASS
bench_passed = ! grep -q "BENCH FAIL\|ERROR" $(1) && tail -n 1 $(1) | grep -qx "BENCH PASS"

.PHONY: checks selftest

checks:
	mkdir -p $(CHECKS_DIR)
	echo $(RTL) $(MODELS) $(BENCH) > $(CHECKS_DIR)/design.f
	@failed=0; \
	for run in $(RUNS); do \
	  log=$(CHECKS_DIR)/$$run.log; \
	  if $(call simulate_four_state,$(CHECKS_DIR)/design.f,pda_tb,-DFUNCTIONAL +test=$$run,$$log) \
	      && $(call bench_passed,$$log); then \
	    echo "PASS $$run"; \
	  else \
	    grep -m 3 "ERROR\|BENCH FAIL" $$log; echo "FAIL $$run, see $$log"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# Two broken copies, each run where it shows: the clock of one start-value
# gate inverted (the run tone) and an accumulation started for every dropped
# bin (the run malformed). Each must fail on its own check's message.
selftest:
	mkdir -p $(CHECKS_DIR)/gate_rtl $(CHECKS_DIR)/sum_rtl
	cp $(RTL) $(CHECKS_DIR)/gate_rtl/
	cp $(RTL) $(CHECKS_DIR)/sum_rtl/
	awk '/g_start_value/ { armed = 1 } \
	  armed && /\.clk +\(clk\),/ { sub(/\(clk\)/, "((s == 3) ? ~clk : clk)"); armed = 0; done = 1 } \
	  { print } END { exit !done }' rtl/pda_refit.sv > $(CHECKS_DIR)/gate_rtl/pda_refit.sv
	awk '{ print } /state <= bin_last \? LAST_ACC : IDLE;/ && !done { print "              acc_start <= 1'"'"'b1;"; done = 1 } \
	  END { exit !done }' rtl/pda_control.sv > $(CHECKS_DIR)/sum_rtl/pda_control.sv
	echo $(addprefix $(CHECKS_DIR)/gate_rtl/,$(notdir $(RTL))) $(MODELS) $(BENCH) > $(CHECKS_DIR)/gate.f
	echo $(addprefix $(CHECKS_DIR)/sum_rtl/,$(notdir $(RTL))) $(MODELS) $(BENCH) > $(CHECKS_DIR)/sum.f
	@$(call simulate_four_state,$(CHECKS_DIR)/gate.f,pda_tb,-DFUNCTIONAL +test=tone,$(CHECKS_DIR)/selftest_gate.log); \
	if grep -q "gated clock rose while clk_core was low" $(CHECKS_DIR)/selftest_gate.log; then \
	  echo "selftest: the gate check failed on the inverted clock, as it must"; \
	else \
	  echo "selftest: the gate check missed the inverted clock"; exit 1; \
	fi
	@$(call simulate_four_state,$(CHECKS_DIR)/sum.f,pda_tb,-DFUNCTIONAL +test=malformed,$(CHECKS_DIR)/selftest_sum.log); \
	if grep -q "accumulation stopped after" $(CHECKS_DIR)/selftest_sum.log; then \
	  echo "selftest: the accumulator check failed on the extra accumulation, as it must"; \
	else \
	  echo "selftest: the accumulator check missed the extra accumulation"; exit 1; \
	fi
