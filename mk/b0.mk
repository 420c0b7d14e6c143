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
