# Tools of the flow, their options and how each step calls them

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# Thread counts under neutral names: the Makefile's stamps hold their values, so a build made with other
# counts is redone.
SYNTH_THREADS ?= 2
LAYOUT_THREADS ?= 8
EQCHECK_THREADS ?= 2
EQCHECK_WALL_S ?= 1800

TOOL_VERSIONS = $(shell for tool in $(GATESYN) $(LAYPNR) $(EQCHECK); do $$tool --version 2>&1 | tail -1; done)

# synthesis: $(call synthesize,log)
synthesize = $(GATESYN) tools/synth.tcl > $(1) 2>&1 || { tail -n 30 $(1); exit 1; }

# reference for equivalence: $(call write_reference,out,log)
write_reference = $(GATESYN) ref --top $(TOP) $(addprefix -G ,$(PARAMETERS)) --remove-port scan_out \
  $(addprefix --lib ,$(SLOW_LIBS)) -o $(1) $(RTL) > $(2) 2>&1

# layout stage: $(call layout,script,log)
layout = $(LAYPNR) -threads $(LAYOUT_THREADS) -no_splash -exit $(1) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }

# layout run that must fail, for the checks' own tests: $(call layout_fails,script,log)
layout_fails = $(LAYPNR) -threads $(LAYOUT_THREADS) -no_splash -exit $(1) > $(2) 2>&1; test $$? -ne 0

# equivalence: $(call prove,folder,log), run in the folder's real path with the inputs below it
prove = cd $$(realpath $(1)) && $(EQCHECK) --config job.yaml > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }

# four-state simulation from the repository root: $(call simulate_four_state,file list,top,options,log)
simulate_four_state = $(POPPY) sim -f $(1) --top $(2) $(3) > $(4) 2>&1

# equivalence job from its template: $(call write_equivalence_job,out)
write_equivalence_job = sed -e 's|@TOP@|$(TOP)|' -e "s|@LIBS@|$(foreach lib,$(SLOW_LIBS),'in/$(notdir $(lib))',)|" -e 's|,]|]|' \
  -e 's|@WALL@|$(EQCHECK_WALL_S)|' -e 's|@THREADS@|$(EQCHECK_THREADS)|' tools/eqcheck/job.yaml.in > $(1)

# gate-level simulation from X, with the kit's cell models and without their timing:
# $(call simulate_netlist,file list,top,options,log)
POPPY_THREADS ?= 2
simulate_netlist = $(POPPY) sim -f $(1) --top $(2) --threads $(POPPY_THREADS) --timescale 1ns/10ps -nospecify $(3) > $(4) 2>&1
