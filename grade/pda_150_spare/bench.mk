# Release 1.7's own simulation runs, reached as make pda_150_spare-TARGET

BENCH_MODELS := $(KIT_REF)/sg13g2_sram/verilog/$(SRAM).v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  -v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v -v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v

# File lists and runs of a source copy, from its design description. A copy of another copy still names
# the folder it came from, which is moved to the copy: python3 -c '$(BENCH_INPUTS)' copy out
BENCH_INPUTS = import json, sys; copy, out = sys.argv[1:3]; \
  design = json.load(open(copy + "/design.json")); \
  named = design["bench"]["files"][0].rsplit("/tb/", 1)[0]; \
  moved = lambda text: text.replace(named + "/", copy + "/"); \
  open(out + "/rtl.f", "w").write(" ".join(moved(name) for name in design["files"]) + "\n"); \
  open(out + "/bench.f", "w").write(" ".join(moved(name) for name in design["bench"]["files"]) + "\n"); \
  open(out + "/runs.txt", "w").write("".join(moved(run) + "\n" for run in design["bench"]["plusargs"]))

# a run passes when the simulator exits cleanly, no line reports an error or BENCH FAIL, and the last line
# is BENCH PASS
bench_passed = ! grep -q "BENCH FAIL\|ERROR" $(1) && tail -n 1 $(1) | grep -qx "BENCH PASS"

# Every run of a copy, or those of the tests named, each with its clk_fe offsets:
# $(call bench_simulate,copy,run folder,tests)
define bench_simulate
	@rm -rf $(2) && mkdir -p $(2)
	python3 -c '$(BENCH_INPUTS)' $(1) $(2)
	echo $$(cat $(2)/rtl.f) $(BENCH_MODELS) $$(cat $(2)/bench.f) > $(2)/files.f
	@failed=0; \
	while read -r run <&3; do \
	  test=$${run%% *}; test=$${test#+test=}; \
	  if [ -n "$(strip $(3))" ] && ! echo " $(strip $(3)) " | grep -q " $$test "; then continue; fi; \
	  log=$(2)/$$test.log; SECONDS=0; \
	  if $(call simulate_four_state,$(2)/files.f,pda_tb,-DFUNCTIONAL $$run,$$log) && $(call bench_passed,$$log); then \
	    echo "PASS $$test, $$SECONDS s"; \
	  else \
	    grep -m 3 "BENCH FAIL\|ERROR" $$log; echo "FAIL $$test, see $$log"; failed=1; \
	  fi; \
	  grep -h "clk_fe offset [0-9.]* ns: hit\|alone.*clk_fe offset" $$log | sed 's/^note [^:]*: /  /'; \
	done 3< $(2)/runs.txt; \
	exit $$failed
endef

.PHONY: bench-offsets bench-rel14

# The twelve runs of the grade's copy. The four-state simulator starts every flop and memory unknown, not
# random, so reset_random runs here from that start and not from the random one that sign-off gives it.
bench-offsets: src
	$(call bench_simulate,$(GRADE_SRC),$(RESULTS)/bench-offsets,)

# The new cases on release 1.4's sources: a copy of its grade copy with release 1.7's bench patch alone,
# so that the RTL is release 1.4's.
REL14_SRC ?= $(BUILD)/pda_150/src
REL14_OUT := $(RESULTS)/bench-rel14
REL14_TESTS := reset_core reset_fe reset_both reset_random

bench-rel14:
	@test -f $(REL14_SRC)/design.json || { echo "$(REL14_SRC) is missing: run make pda_150-src"; exit 1; }
	@rm -rf $(REL14_OUT) && mkdir -p $(REL14_OUT)
	cp -r $(REL14_SRC) $(REL14_OUT)/src
	patch -s -d $(REL14_OUT)/src -p1 --no-backup-if-mismatch < grade/pda_150_spare/tb.patch
	$(call bench_simulate,$(REL14_OUT)/src,$(REL14_OUT)/runs,$(REL14_TESTS))


# Forced-upset test of release 1.6 at the grade's clocks
#
# The testbench, vectors and scripts of eco/upset_level are used as they are, except that the testbench's
# copy here runs clk_core at 6.666 ns: it sets the period in a localparam and reads no plusarg or define
# for it, so grade/pda_150_spare/upset/clocks.patch changes that one line in the copy.

GRADE_UPSET := $(RESULTS)/upset
GRADE_UPSET_DIR := eco/upset_level
GRADE_UPSET_BENCH := $(GRADE_UPSET)/bench/upset_tb.sv
GRADE_UPSET_CASES := $(GRADE_UPSET_DIR)/cases
GRADE_UPSET_WALL_S ?= 900

grade_upset_empty :=
grade_upset_space := $(grade_upset_empty) $(grade_upset_empty)
grade_upset_comma := ,
GRADE_UPSET_SCENARIOS := $(subst $(grade_upset_space),$(grade_upset_comma),$(sort $(patsubst $(GRADE_UPSET_CASES)/%.in.hex,%,\
  $(wildcard $(GRADE_UPSET_CASES)/upset_*.in.hex))))

# $(call grade_upset_judge,folder,simulator status,judge options)
grade_upset_judge = python3 $(GRADE_UPSET_DIR)/judge.py $(1)/upset.log --scenarios $(GRADE_UPSET_SCENARIOS) \
  --status $(2) $(3)

# $(call grade_upset_four_state,file list,log)
grade_upset_four_state = timeout $(GRADE_UPSET_WALL_S) $(call simulate_four_state,$(1),upset_tb,-DFUNCTIONAL \
  +incdir+$(GRADE_UPSET_DIR) +cases=$(GRADE_UPSET_CASES) +scenarios=$(GRADE_UPSET_SCENARIOS),$(2))

.PHONY: upset upset-netlist upset-mutants

$(GRADE_UPSET_BENCH): $(GRADE_UPSET_DIR)/upset_tb.sv grade/pda_150_spare/upset/clocks.patch
	@rm -rf $(GRADE_UPSET)/bench && mkdir -p $(GRADE_UPSET)/bench/eco/upset_level
	cp $< $(GRADE_UPSET)/bench/eco/upset_level/
	patch -s -d $(GRADE_UPSET)/bench -p1 --no-backup-if-mismatch < grade/pda_150_spare/upset/clocks.patch
	grep -q 'CORE_PERIOD_NS = 6.666;' $(GRADE_UPSET)/bench/eco/upset_level/upset_tb.sv
	mv $(GRADE_UPSET)/bench/eco/upset_level/upset_tb.sv $@

upset: src $(GRADE_UPSET_BENCH)
	@rm -rf $(GRADE_UPSET)/rtl && mkdir -p $(GRADE_UPSET)/rtl
	@echo $(sort $(wildcard $(GRADE_SRC)/rtl/*.sv)) $(BENCH_MODELS) $(GRADE_UPSET_BENCH) > $(GRADE_UPSET)/rtl/files.f
	@status=0; $(call grade_upset_four_state,$(GRADE_UPSET)/rtl/files.f,$(GRADE_UPSET)/rtl/upset.log) || status=$$?; \
	  $(call grade_upset_judge,$(GRADE_UPSET)/rtl,$$status,--expect pass)

# A netlist, NETLIST=path, held in functional mode, with EXPECT=pass or fail. The forced and watched
# registers are found by name in the netlist, and a missing one stops the run.
NETLIST ?=
EXPECT ?= pass
GRADE_UPSET_NETLIST_RUN = $(GRADE_UPSET)/netlist/$(subst /,_,$(patsubst $(BUILD)/%,%,$(basename $(NETLIST))))

upset-netlist: $(GRADE_UPSET_BENCH)
	@test -n "$(NETLIST)" || { echo "upset-netlist: give NETLIST=path"; exit 1; }
	@test -f "$(NETLIST)" || { echo "upset-netlist: no netlist $(NETLIST)"; exit 1; }
	@case "$(EXPECT)" in pass | fail) ;; *) echo "upset-netlist: EXPECT is pass or fail"; exit 1 ;; esac
	@rm -rf $(GRADE_UPSET_NETLIST_RUN) && mkdir -p $(GRADE_UPSET_NETLIST_RUN)
	python3 $(GRADE_UPSET_DIR)/probes.py $(NETLIST) $(GRADE_UPSET_NETLIST_RUN)/probes.svh > $(GRADE_UPSET_NETLIST_RUN)/probes.txt
	@echo $(NETLIST) $(BENCH_MODELS) $(GRADE_UPSET_BENCH) > $(GRADE_UPSET_NETLIST_RUN)/files.f
	@status=0; timeout $(GRADE_UPSET_WALL_S) $(call simulate_netlist,$(GRADE_UPSET_NETLIST_RUN)/files.f,upset_tb,-DFUNCTIONAL \
	  -DUPSET_NETLIST +incdir+$(GRADE_UPSET_NETLIST_RUN) +cases=$(GRADE_UPSET_CASES) +scenarios=$(GRADE_UPSET_SCENARIOS),\
	  $(GRADE_UPSET_NETLIST_RUN)/upset.log) || status=$$?; \
	  $(call grade_upset_judge,$(GRADE_UPSET_NETLIST_RUN),$$status,--expect $(EXPECT) --label $(NETLIST))

# release 1.6's hand-made mutants of the guard in copies of the grade's RTL; fails if one survives
upset-mutants: src $(GRADE_UPSET_BENCH)
	@rm -rf $(GRADE_UPSET)/mutants && mkdir -p $(GRADE_UPSET)/mutants
	python3 $(GRADE_UPSET_DIR)/mutants.py --rtl $(GRADE_SRC)/rtl --out $(GRADE_UPSET)/mutants
	@survivors=0; for mutant in $$(cat $(GRADE_UPSET)/mutants/list); do \
	  run=$(GRADE_UPSET)/mutants/$$mutant; \
	  echo $$(ls $$run/*.sv | sort) $(BENCH_MODELS) $(GRADE_UPSET_BENCH) > $$run/files.f; \
	  status=0; $(call grade_upset_four_state,$$run/files.f,$$run/upset.log) || status=$$?; \
	  $(call grade_upset_judge,$$run,$$status,--expect caught --label $$mutant) > $$run/judge.txt; \
	  verdict=$$?; tail -n 1 $$run/judge.txt; \
	  if [ $$verdict -ne 0 ]; then survivors=$$((survivors + 1)); fi; \
	done; \
	echo "mutants: $$survivors survived"; test $$survivors -eq 0
