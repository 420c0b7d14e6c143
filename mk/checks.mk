# FLOORPLAN CHECK
# Each placed level is held to its floorplan and scan targets. The fault cases are
# made from the good inputs, and each must fail on the rule that it breaks.
CHECK_FLOORPLAN = python3 flow/check_floorplan.py
CHECK_FLOORPLAN_DIR = build/check_floorplan
check_inputs = --def $(1)/place.def --chains $(1)/scan_chains.tsv \
	--settings flow/$(2)/setup.tcl flow/$(2)/floorplan.tcl --lef $(3)

.PHONY: check-floorplan check-floorplan-fails
check-floorplan:
	@echo 'floorplan check: $(PART)'
	@$(CHECK_FLOORPLAN) part $(call check_inputs,$(PART_DIR),$(PART),$(LEF_FILES))
	@echo 'floorplan check: $(TOP)'
	@$(CHECK_FLOORPLAN) top $(call check_inputs,$(TOP_DIR),$(TOP),$(TOP_LEF_FILES))

check-floorplan-fails:
	@python3 tests/cases/floorplan_faults.py $(CHECK_FLOORPLAN_DIR) $(PART_DIR) $(TOP_DIR) flow
	@missed=0; \
	for folder in $(CHECK_FLOORPLAN_DIR)/*/; do \
		name=$$(basename $$folder); \
		read level status expected < $$folder/expect; \
		if [ $$level = part ]; then lefs='$(LEF_FILES)'; else lefs='$(TOP_LEF_FILES)'; fi; \
		result=0; \
		$(CHECK_FLOORPLAN) $$level --def $$folder/place.def --chains $$folder/scan_chains.tsv \
			--settings $$folder/setup.tcl $$folder/floorplan.tcl --lef $$lefs > $$folder/check.log 2>&1 || result=$$?; \
		if [ $$result -eq $$status ] && grep -q "^$$expected" $$folder/check.log; then \
			echo "caught $$name: $$(grep -m1 "^$$expected" $$folder/check.log)"; \
		else \
			echo "MISSED $$name: exit $$result, wanted $$status and '$$expected' (see $$folder/check.log)"; \
			missed=$$((missed + 1)); \
		fi; \
	done; \
	[ $$missed -eq 0 ] || { echo "$$missed fault cases passed the floorplan check"; exit 1; }

# BENCH FAULT CASES
# Copies of the RTL with one fault each, each of which the named testbench run
# must catch. It builds the bench once a fault, so it runs in make signoff and
# not in CI.
.PHONY: bench-faults
bench-faults:
	python3 tests/cases/bench_faults.py --out build/bench_faults
