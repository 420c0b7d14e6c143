# B0 PIN-MOVE TRIAL
# The trial reads the A0 stage as it stands and never rebuilds it.
B0_TRIAL_FROM ?= final
B0_TRIAL_DIR := build/b0_trial
B0_TRIAL_START ?= build/vlrb_top/$(B0_TRIAL_FROM).odb
B0_SDC_FUNC := constraints/vlrb_top_b0.func.sdc
B0_CHANGE_LIMIT_PCT := 5

B0_TRIAL_ENV = PLATFORM_DIR='$(PLATFORM_DIR)' LEF_FILES='$(TOP_LEF_FILES)' LIB_SLOW='$(TOP_LIB_SLOW)' \
	DONT_USE='$(DONT_USE)' BUILD_DIR=$(B0_TRIAL_DIR) DESIGN=vlrb_top FLOW_DIR=flow \
	SDC_FUNC=$(B0_SDC_FUNC) B0_TRIAL_FROM=$(B0_TRIAL_FROM) B0_TRIAL_START=$(B0_TRIAL_START) \
	B0_CHANGE_LIMIT_PCT=$(B0_CHANGE_LIMIT_PCT)

.PHONY: top-b0-trial top-b0-trial-fails
top-b0-trial:
	@test -r $(B0_TRIAL_START) || { echo "b0 trial: no A0 stage $(B0_TRIAL_START)"; exit 1; }
	@$(call run_layout,flow/vlrb_top/b0_trial.tcl,$(B0_TRIAL_DIR)/logs/b0_trial_$(B0_TRIAL_FROM).log,$(B0_TRIAL_ENV))
	@cat $(B0_TRIAL_DIR)/reports/b0_trial_$(B0_TRIAL_FROM).txt

# The change count must pass a trial at the limit and fail one cell over it and
# a list with a line cut short.
B0_CASES_DIR := $(B0_TRIAL_DIR)/cases
top-b0-trial-fails:
	@tclsh tests/cases/b0_change_lists.tcl $(B0_CASES_DIR)
	@missed=0; \
	for case in at_limit:0:'change_limit within 5 of 5' over_limit:1:'change_limit exceeded 6 of 5' \
		cut_line:1:'has 5 fields, not 6'; do \
		IFS=: read -r name status expected <<< "$$case"; \
		result=0; \
		tclsh flow/vlrb_top/b0_changes.tcl $(B0_CASES_DIR)/start.tsv $(B0_CASES_DIR)/$$name.tsv \
			$(B0_CHANGE_LIMIT_PCT) $(B0_CASES_DIR)/$$name.txt > $(B0_CASES_DIR)/$$name.log 2>&1 || result=$$?; \
		if [ $$result -eq $$status ] && grep -q "$$expected" $(B0_CASES_DIR)/$$name.log; then \
			echo "as expected $$name: exit $$result, $$expected"; \
		else \
			echo "MISSED $$name: exit $$result, wanted $$status and '$$expected' (see $(B0_CASES_DIR)/$$name.log)"; \
			missed=$$((missed + 1)); \
		fi; \
	done; \
	[ $$missed -eq 0 ] || { echo "$$missed change count cases went wrong"; exit 1; }

# B0 ECO STAGE
# One stage on A0's final database, which it reads and never rebuilds. It
# writes its own final database, netlist, extraction and reports, and fails
# when the changes break the frozen rules.
B0_DIR := build/vlrb_top_b0
B0_START := build/vlrb_top/final.odb
B0_SDC_SHIFT := constraints/vlrb_top_b0.shift.sdc
B0_HOOKS := tools/b0_hooks.tcl
B0_IN := flow/lib.tcl flow/route_lib.tcl flow/vlrb_top/setup.tcl flow/vlrb_top/b0_changes.tcl \
	flow/vlrb_top_b0/lib.tcl flow/vlrb_top_b0/eco.tcl tools/layout_hooks.tcl $(B0_HOOKS) \
	$(wildcard constraints/vlrb_top.*.sdc) $(B0_SDC_FUNC) $(B0_SDC_SHIFT)
B0_ENV = $(TOP_ENV) BUILD_DIR=$(B0_DIR) SDC_FUNC=$(B0_SDC_FUNC) SDC_SHIFT=$(B0_SDC_SHIFT) \
	B0_START=$(B0_START) B0_HOOKS=$(B0_HOOKS) \
	B0_CHANGE_LIMIT_PCT=$(B0_CHANGE_LIMIT_PCT)

.PHONY: top-b0 top-b0-final
top-b0: $(B0_DIR)/final.gds
top-b0-final: $(B0_DIR)/final.odb

$(B0_DIR)/final.hash: $(B0_START) $(B0_IN) FORCE
	@$(call hash_inputs,$@,$(B0_START) $(B0_IN),$(DONT_USE) $(B0_CHANGE_LIMIT_PCT))

$(B0_DIR)/final.odb: $(B0_DIR)/final.hash
	@$(call run_layout,flow/vlrb_top_b0/eco.tcl,$(B0_DIR)/logs/eco.log,$(B0_ENV))
	@cat $(B0_DIR)/reports/changes.txt

# GDS, merged as each level's is
$(B0_DIR)/final.gds: $(B0_DIR)/final.odb flow/merge_gds.py build/vlrb_part/final.gds
	@echo 'gds: $@'
	@python3 flow/merge_gds.py --def $(B0_DIR)/final.def --top $(TOP) \
		--lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TOP_LEF_FILES) --gds $(KIT_GDS_FILES) --blocks build/vlrb_part/final.gds \
		--empty 'fakeram7_.*' --out $@ > $(B0_DIR)/logs/gds.log 2>&1 || { tail -n 20 $(B0_DIR)/logs/gds.log; exit 1; }
	@{ echo '# sha256 of the merged GDS, written by make top-b0'; sha256sum $@; } > $@.sha256

# The committed digest of B0's GDS, which sign-off's rebuilt check holds
# against a fresh build
.PHONY: top-b0-digest
top-b0-digest: $(B0_DIR)/final.gds
	@mkdir -p runs/digests && cp $(B0_DIR)/final.gds.sha256 runs/digests/vlrb_top_b0.gds.sha256

# Picture of B0's east end, the north channel above u_part3 and the east
# channel, drawn by OpenROAD from the final DEF
B0_EAST_AREA := 480 90 685 310.23
.PHONY: top-b0-picture
top-b0-picture: doc/images/vlrb_top_b0_east.png

doc/images/vlrb_top_b0_east.png: $(B0_DIR)/final.odb flow/picture_area.tcl
	@echo 'picture: $@'
	@QT_QPA_PLATFORM=offscreen LEF_FILES='$(TOP_LEF_FILES)' PICTURE_DEF=$(B0_DIR)/final.def \
		PICTURE_PNG=$(B0_DIR)/east_full.png PICTURE_AREA='$(B0_EAST_AREA)' PICTURE_WIDTH=1000 \
		openroad -no_init -no_splash -threads $(THREADS) -exit flow/picture_area.tcl \
		> $(B0_DIR)/logs/picture_east.log 2>&1 || { tail -n 20 $(B0_DIR)/logs/picture_east.log; exit 1; }
	@convert $(B0_DIR)/east_full.png -resize '700x>' -colors 32 -strip $@
