# EQUIVALENCE
# eqcheck proves the last netlist of each level's flow equal to its RTL. This file
# is read before the Makefile names the levels, so the paths that the rules need
# are set here.
EQUIV_PART_DIR := build/equiv/vlrb_part
EQUIV_TOP_DIR := build/equiv/vlrb_top
EQUIV_TOP_B0_DIR := build/equiv/vlrb_top_b0
EQUIV_PART_FROM ?= final
EQUIV_TOP_FROM ?= final
EQUIV_BUDGET ?= 300

.PHONY: equiv equiv-part equiv-top equiv-top-b0
equiv: equiv-part equiv-top

# SYNTHESIS WITH STAGES
# The checker is guided by the inner stages of a synthesis of the same sources
# with the same settings. The flow's own run writes none, so synthesis runs again
# here and writes them into the checker's input folder. The stages do not change
# the netlist, which is compared with the flow's as a note.
$(EQUIV_PART_DIR)/synth.hash: FORCE
	@$(call hash_inputs,$@,$(PART_RTL) $(PART_SDC_ALL) tools/synth.tcl,$(LIB_SLOW) $(SYNTH_DONT_USE) $(PART_PARAMETERS))

$(EQUIV_PART_DIR)/synth.v: $(EQUIV_PART_DIR)/synth.hash
	@rm -rf $(EQUIV_PART_DIR)/check/in/stages
	@$(call run_synthesis,$(EQUIV_PART_DIR)/logs/synth.log,SYNTH_TOP=$(PART) SYNTH_FILES='$(PART_RTL)' \
		SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_SDC=$(PART_SDC_FUNC) SYNTH_LIBS='$(LIB_SLOW)' SYNTH_LEFS='$(LEF_FILES)' \
		SYNTH_PARAMETERS='$(PART_PARAMETERS)' SYNTH_NETLIST=$@ SYNTH_REPORTS=$(EQUIV_PART_DIR)/reports \
		SYNTH_STAGES=$(EQUIV_PART_DIR)/check/in/stages)

# The partition's views are read as files here and not made, so that this check
# never rebuilds a partition view.
$(EQUIV_TOP_DIR)/synth.hash: FORCE
	@$(call hash_inputs,$@,$(TOP_RTL) $(TOP_SDC_ALL) tools/synth.tcl $(PART_VIEW_LEF) $(PART_VIEW_SLOW),$(TOP_LIB_SLOW) $(DONT_USE))

$(EQUIV_TOP_DIR)/synth.v: $(EQUIV_TOP_DIR)/synth.hash
	@rm -rf $(EQUIV_TOP_DIR)/check/in/stages
	@$(call run_synthesis,$(EQUIV_TOP_DIR)/logs/synth.log,SYNTH_TOP=$(TOP) SYNTH_FILES='$(TOP_RTL)' \
		SYNTH_SDC=$(TOP_SDC_FUNC) SYNTH_LIBS='$(TOP_LIB_SLOW)' SYNTH_LEFS='$(TOP_LEF_FILES)' \
		SYNTH_BLACKBOXES=$(TOP_BLOCK) SYNTH_DONT_USE='$(TOP_SYNTH_DONT_USE)' SYNTH_NETLIST=$@ \
		SYNTH_REPORTS=$(EQUIV_TOP_DIR)/reports SYNTH_STAGES=$(EQUIV_TOP_DIR)/check/in/stages)

# B0 has A0's RTL and settings, and its own checker folder, so that both proofs
# keep their inputs.
$(EQUIV_TOP_B0_DIR)/synth.hash: FORCE
	@$(call hash_inputs,$@,$(TOP_RTL) $(TOP_SDC_ALL) tools/synth.tcl $(PART_VIEW_LEF) $(PART_VIEW_SLOW),$(TOP_LIB_SLOW) $(DONT_USE))

$(EQUIV_TOP_B0_DIR)/synth.v: $(EQUIV_TOP_B0_DIR)/synth.hash
	@rm -rf $(EQUIV_TOP_B0_DIR)/check/in/stages
	@$(call run_synthesis,$(EQUIV_TOP_B0_DIR)/logs/synth.log,SYNTH_TOP=$(TOP) SYNTH_FILES='$(TOP_RTL)' \
		SYNTH_SDC=$(TOP_SDC_FUNC) SYNTH_LIBS='$(TOP_LIB_SLOW)' SYNTH_LEFS='$(TOP_LEF_FILES)' \
		SYNTH_BLACKBOXES=$(TOP_BLOCK) SYNTH_DONT_USE='$(TOP_SYNTH_DONT_USE)' SYNTH_NETLIST=$@ \
		SYNTH_REPORTS=$(EQUIV_TOP_B0_DIR)/reports SYNTH_STAGES=$(EQUIV_TOP_B0_DIR)/check/in/stages)

# NETLIST
# $(call equiv_netlist,DIR,DATABASE) writes DIR/netlist.v from a stage's database.
equiv_netlist = $(call run_layout,flow/write_netlist.tcl,$(1)/logs/netlist.log, \
	PLATFORM_DIR='$(PLATFORM_DIR)' BUILD_DIR=$(1) NETLIST_DATABASE=$(2) NETLIST_FILE=$(1)/netlist.v)

# PROOF
# $(call equiv_prove,DIR,TOP,LIBS,REFERENCE OPTIONS AND SOURCES,CLOCKS,FLOW NETLIST)
# The reference leaves out scan_out, and the job drops it from a copy of the
# netlist, so the chains are compared in the functional mode only, with scan_en
# held low. The checker refuses paths through the build link and runs in the real
# folder. Only exit 0 with an equivalent verdict passes, and exit 2 (no answer) fails.
equiv_prove = echo 'equivalence: $(2)'; \
	work=$$(readlink -f $(1))/check; mkdir -p $$work/in; \
	cmp -s $(1)/synth.v $(6) && echo '$(2): the stages come from a netlist equal to $(6)' \
		|| echo '$(2): note: the stages come from a netlist that differs from $(6)'; \
	$(SYNTH_EXE) ref --top $(2) $(addprefix --lib ,$(3)) $(4) --remove-port scan_out \
		-o $$work/in/ref.v --findings $$work/in/ref.findings > $(1)/logs/ref.log 2>&1 \
		|| { tail -n 20 $(1)/logs/ref.log; exit 1; }; \
	python3 tools/equiv_job.py --work $$work --top $(2) --netlist $(1)/netlist.v --drop-output scan_out \
		--lib $(3) $(addprefix --clock ,$(5)) --constant scan_en=0 --threads $(THREADS) --budget $(EQUIV_BUDGET); \
	rm -f $$work/report.json $$work/eqcheck.log; \
	start=$$SECONDS; status=0; \
	( cd $$work && timeout $$(($(EQUIV_BUDGET) + 120)) $(EQUIV_EXE) --config job.yaml > run.log 2>&1 ) || status=$$?; \
	verdict=$$(grep -h -m 1 'Verdict:' $$work/run.log | sed 's/^.*Verdict: //' || true); \
	echo "$(2): exit $$status after $$((SECONDS - start)) s: $${verdict:-no verdict}"; \
	if [ $$status -ne 0 ] || [[ "$$verdict" != 'EQUIVALENT (exit 0)'* ]]; then \
		echo "$(2): not proved, see $$work/run.log and report.json"; exit 1; \
	fi

equiv-part: build/vlrb_part/$(EQUIV_PART_FROM).odb $(EQUIV_PART_DIR)/synth.v
	@$(call equiv_netlist,$(EQUIV_PART_DIR),build/vlrb_part/$(EQUIV_PART_FROM).odb)
	@$(call equiv_prove,$(EQUIV_PART_DIR),$(PART),$(LIB_SLOW),$(addprefix -G ,$(PART_PARAMETERS)) $(PART_RTL),clk,$(PART_DIR)/synth.v)

equiv-top: build/vlrb_top/$(EQUIV_TOP_FROM).odb $(EQUIV_TOP_DIR)/synth.v
	@$(call equiv_netlist,$(EQUIV_TOP_DIR),build/vlrb_top/$(EQUIV_TOP_FROM).odb)
	@$(call equiv_prove,$(EQUIV_TOP_DIR),$(TOP),$(TOP_LIB_SLOW),--blackbox $(TOP_BLOCK) $(TOP_RTL),clk pclk,$(TOP_DIR)/synth.v)

equiv-top-b0: build/vlrb_top_b0/final.odb $(EQUIV_TOP_B0_DIR)/synth.v
	@$(call equiv_netlist,$(EQUIV_TOP_B0_DIR),build/vlrb_top_b0/final.odb)
	@$(call equiv_prove,$(EQUIV_TOP_B0_DIR),$(TOP),$(TOP_LIB_SLOW),--blackbox $(TOP_BLOCK) $(TOP_RTL),clk pclk,$(TOP_DIR)/synth.v)
