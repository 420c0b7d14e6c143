# SYNTHESIS, PLACE AND ROUTE, EQUIVALENCE
SYNTH_EXE := gatesyn
PNR_EXE := laypnr
EQUIV_EXE := eqcheck

THREADS ?= 8

# $(call run_synthesis,LOG,VARIABLES) runs tools/synth.tcl, which takes its inputs
# from the SYNTH_* words in VARIABLES. The log is kept whole and its tail shown on failure.
run_synthesis = echo 'synthesis: $(1)'; mkdir -p $(dir $(1)) && \
	env SYNTH_THREADS=$(THREADS) $(2) \
	$(SYNTH_EXE) tools/synth.tcl > $(1) 2>&1 || { tail -n 40 $(1); exit 1; }; \
	grep -h -E 'FLOW-04[0-2]' $(1)

# $(call run_layout,SCRIPT,LOG,VARIABLES) runs one place-and-route session on a flow script.
run_layout = echo 'layout: $(1) -> $(2)'; mkdir -p $(dir $(2)) && \
	env LAYOUT_HOOKS=tools/layout_hooks.tcl $(3) $(PNR_EXE) -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1 \
	|| { tail -n 40 $(2); exit 1; }

# The version line of each tool, for the run records.
tool_versions = $(SYNTH_EXE) --version; $(PNR_EXE) --version; $(EQUIV_EXE) --version

include tools/equiv.mk
