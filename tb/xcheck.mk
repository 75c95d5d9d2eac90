# Four-state reset check of pda, run from the repository root:
#   make -f tb/xcheck.mk            no control output is unknown after reset
#   make -f tb/xcheck.mk selftest   the same check must fail on a copy of the RTL
#                                   whose m_axis_tvalid flop has no reset

include tools/tools.mk

ifeq ($(value simulate_four_state),)
$(error tools/tools.mk defines no simulate_four_state)
endif

XCHECK_DIR := build/bench/xcheck
KIT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
KIT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
MODELS := $(KIT_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(KIT_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  -v $(KIT_CELLS)/sg13g2_stdcell.v -v $(KIT_CELLS)/sg13g2_udp.v
RTL := $(wildcard rtl/*.sv)

# a run passes when the simulator exits cleanly, its last line is BENCH PASS and
# no line says BENCH FAIL
bench_passed = ! grep -q "BENCH FAIL" $(1) && tail -n 1 $(1) | grep -qx "BENCH PASS"

.PHONY: xcheck selftest

xcheck:
	mkdir -p $(XCHECK_DIR)
	echo $(RTL) $(MODELS) tb/pda_tb.sv > $(XCHECK_DIR)/design.f
	@if $(call simulate_four_state,$(XCHECK_DIR)/design.f,pda_tb,-DFUNCTIONAL +test=xcheck,$(XCHECK_DIR)/xcheck.log) \
	    && $(call bench_passed,$(XCHECK_DIR)/xcheck.log); then \
	  echo "xcheck: no unknown control output after reset"; \
	else \
	  tail -n 5 $(XCHECK_DIR)/xcheck.log; echo "xcheck: FAILED, see $(XCHECK_DIR)/xcheck.log"; exit 1; \
	fi

# The copy wraps the reset of m_axis_tvalid in a define, which the run sets.
selftest:
	mkdir -p $(XCHECK_DIR)/bad_rtl
	cp $(RTL) $(XCHECK_DIR)/bad_rtl/
	awk '/if \(!rst_n\)/ { armed = 1 } \
	  armed && /m_axis_tvalid <= 1.b0;/ { print "`ifndef XCHECK_NO_RESET"; print; print "`endif"; armed = 0; done = 1; next } \
	  { print } END { exit !done }' rtl/pda_output.sv > $(XCHECK_DIR)/bad_rtl/pda_output.sv
	echo $(addprefix $(XCHECK_DIR)/bad_rtl/,$(notdir $(RTL))) $(MODELS) tb/pda_tb.sv > $(XCHECK_DIR)/bad.f
	@if $(call simulate_four_state,$(XCHECK_DIR)/bad.f,pda_tb,-DFUNCTIONAL -DXCHECK_NO_RESET +test=xcheck,$(XCHECK_DIR)/selftest.log) \
	    && $(call bench_passed,$(XCHECK_DIR)/selftest.log); then \
	  echo "selftest: the check missed a flop without reset"; exit 1; \
	else \
	  grep -m 3 "BENCH FAIL" $(XCHECK_DIR)/selftest.log; echo "selftest: the check failed on the bad copy, as it must"; \
	fi
