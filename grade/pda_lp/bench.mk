# Release 1.8's own simulation runs, reached as make pda_lp-TARGET

BANK_MODELS := $(KIT_REF)/sg13g2_sram/verilog/$(SRAM).v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  -v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v -v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v
BANK_BENCH := $(GRADE_SRC)/tb/pda_tb.sv $(GRADE_SRC)/tb/pda_checks.sv $(GRADE_SRC)/tb/pda_bank_checks.sv
BANK_OUT := $(RESULTS)/bank-gates
BANK_COUNT := 13

# Every run of the copy's bench on the RTL of a folder, with the bank checks and the gate and accumulator
# checks of tb/pda_checks.sv bound in. Each run's verdict goes to verdicts.txt as PASS or FAIL with its test
# name, and a failed run stops nothing by itself: $(call bank_runs,RTL folder,run folder)
define bank_runs
	@rm -rf $(2) && mkdir -p $(2)
	echo $(addprefix $(1)/,$(notdir $(RTL))) $(BANK_MODELS) $(BANK_BENCH) > $(2)/files.f
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	  $(GRADE_SRC)/design.json > $(2)/runs.txt
	@while read -r run <&3; do \
	  test=$${run%% *}; test=$${test#+test=}; log=$(2)/$$test.log; \
	  if $(call simulate_four_state,$(2)/files.f,pda_tb,-DFUNCTIONAL $$run,$$log) \
	      && grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL\|ERROR" $$log; then \
	    echo "PASS $$test"; \
	  else \
	    echo "FAIL $$test"; \
	  fi; \
	done 3< $(2)/runs.txt > $(2)/verdicts.txt
	@cat $(2)/verdicts.txt
endef

.PHONY: bank-gates bank-gates-fault

# Every run passes with the checks, and every one of the 13 checks sees its bank load at least once, so
# that none of them holds only because its bank never loads.
bank-gates: src
	$(call bank_runs,$(GRADE_SRC)/rtl,$(BANK_OUT)/clean)
	@! grep -q "^FAIL" $(BANK_OUT)/clean/verdicts.txt \
	  || { grep -h -m 3 "ERROR\|BENCH FAIL" $(BANK_OUT)/clean/*.log; echo "bank-gates: a run failed"; exit 1; }
	@cat $(BANK_OUT)/clean/*.log | sed -n 's/^BANK \(.*\): \([0-9]*\) loads$$/\1\t\2/p' \
	  | awk -F '\t' '{ loads[$$1] += $$2 } END { for (bank in loads) { printf "%-34s %9d loads\n", bank, loads[bank]; \
	    if (loads[bank] == 0) idle++ } if (length(loads) != $(BANK_COUNT) || idle) exit 1 }' | sort \
	  || { echo "bank-gates: not all $(BANK_COUNT) banks were checked with a load"; exit 1; }
	@echo "bank-gates: every run passes, and every bank gate opens exactly in its bank's load cycles"

# Two planted faults, each in a copy of the RTL: the bin count's gate without its clear term, the last word
# of a well-formed configuration packet, and the queue's gate open for the last word too, which the bench
# alone does not see. The target passes only when each copy fails a run on its own gate's check.
BANK_FAULT_CLEAR := $(BANK_OUT)/fault_clear_rtl
BANK_FAULT_OPEN := $(BANK_OUT)/fault_open_rtl

bank-gates-fault: src
	@rm -rf $(BANK_FAULT_CLEAR) $(BANK_FAULT_OPEN) && mkdir -p $(BANK_FAULT_CLEAR) $(BANK_FAULT_OPEN)
	cp $(RTL) $(BANK_FAULT_CLEAR)/
	cp $(RTL) $(BANK_FAULT_OPEN)/
	sed -i 's/ || (pop && config_word && word_last && well_formed));/);/' $(BANK_FAULT_CLEAR)/pda_ingest.sv
	sed -i 's/assign queue_load = send || (take && !m_axis_tlast);/assign queue_load = send || (take);/' \
	  $(BANK_FAULT_OPEN)/pda_output.sv
	@grep -q 'assign count_load = core_ok && (handover);' $(BANK_FAULT_CLEAR)/pda_ingest.sv \
	  && grep -q 'assign queue_load = send || (take);' $(BANK_FAULT_OPEN)/pda_output.sv \
	  || { echo "bank-gates-fault: a fault was not planted"; exit 1; }
	$(call bank_runs,$(BANK_FAULT_CLEAR),$(BANK_OUT)/fault_clear)
	$(call bank_runs,$(BANK_FAULT_OPEN),$(BANK_OUT)/fault_open)
	@status=0; \
	for fault in "fault_clear:u_ingest bin_index, drop_count: gate closed" "fault_open:u_output queue: gate open"; do \
	  folder=$(BANK_OUT)/$${fault%%:*}; message=$${fault#*:}; \
	  runs=$$(grep -l "$$message" $$folder/*.log | wc -l); \
	  if [ $$runs -gt 0 ]; then \
	    echo "bank-gates-fault: $${fault%%:*} caught in $$runs runs ($$message)"; \
	  else \
	    echo "bank-gates-fault: $${fault%%:*} not caught"; status=1; \
	  fi; \
	done; \
	exit $$status
