# SIMULATION
# The testbench is built by Poppy's Verilator-compatible front end and run once per test.
# RTL and bench files are read from design.json, so the list is kept in one place.
SIM_DIR ?= build/sim
SIM_RTL_DIR ?= rtl
SIM_JOBS ?= $(THREADS)
SIM_TESTS := workload random lengths credits conflicts illegal apb core_reset apb_reset mixed
TEST ?= workload
PERIOD_NS ?= 0.676

design_list = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join($(1)))')
SIM_RTL := $(patsubst rtl/%,$(SIM_RTL_DIR)/%,$(call design_list,d["files"]))
SIM_BENCH := tb/cells/ICGx2_ASAP7_75t_R.sv $(call design_list,d["bench"]["files"])
SIM_BINARY := $(SIM_DIR)/obj/vlrb_tb

$(SIM_BINARY): $(SIM_RTL) $(SIM_BENCH) design.json tools/sim.mk
	mkdir -p $(SIM_DIR)
	poppy verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
		-j $(SIM_JOBS) --Mdir $(SIM_DIR)/obj --top-module vlrb_tb -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
		-o vlrb_tb $(SIM_RTL) $(SIM_BENCH) > $(SIM_DIR)/build.log 2>&1 \
		|| { grep -m 20 -E '%Error' $(SIM_DIR)/build.log; exit 1; }

# $(call sim_run,TEST) runs one test and passes only on a last verdict of BENCH PASS
sim_run = timeout 300 $(SIM_BINARY) +test=$(1) +period_ns=$(PERIOD_NS) > $(SIM_DIR)/$(1).log 2>&1; \
	status=$$?; grep -E '^(BENCH|FIGURE)' $(SIM_DIR)/$(1).log | sed "s/^/$(1): /"; \
	test $$status -eq 0 && grep -qx 'BENCH PASS' $(SIM_DIR)/$(1).log && ! grep -q 'BENCH FAIL' $(SIM_DIR)/$(1).log \
	|| { echo "$(1): failed, see $(SIM_DIR)/$(1).log"; false; }

.PHONY: sim sim-all sim-depth
sim: $(SIM_BINARY)
	@$(call sim_run,$(TEST))

sim-all: $(SIM_BINARY)
	@failed=0; for test in $(SIM_TESTS); do ( $(call sim_run,$$test) ) || failed=1; done; exit $$failed

# RGS_DEPTH 2 and 16, each from its own copy of the RTL
sim-depth:
	tests/depth_regression.sh

# FOUR-STATE RESET CHECK
# Poppy's own four-state simulation, from power-up with every register and input unknown.
# xcheck-fails runs it on a copy of the RTL whose lane tag register has lost its reset, and
# passes only when the check reports that output unknown and ends normally.
XCHECK_DIR ?= build/xcheck
XCHECK_BENCH := tb/cells/ICGx2_ASAP7_75t_R.sv tests/xcheck_tb.sv

# $(call xcheck_run,RTL_DIR,DIR) leaves DIR/xcheck.log, whose last line is the exit status
xcheck_run = mkdir -p $(2) && \
	printf '%s\n' $(patsubst rtl/%,$(1)/%,$(call design_list,d["files"])) $(XCHECK_BENCH) > $(2)/files.f && \
	{ timeout 120 poppy sim -f $(2)/files.f --top xcheck_tb --timescale 1ns/1ps \
		--threads $(THREADS) --build-threads $(THREADS) > $(2)/xcheck.log 2>&1; echo "exit $$?" >> $(2)/xcheck.log; }; \
	grep -E '^XCHECK' $(2)/xcheck.log | sed 's/^/$(notdir $(2)): /' || true

# $(call xcheck_verdict,LOG) is the log's last verdict line
xcheck_verdict = $$(grep -E '^XCHECK (PASS|FAIL)' $(1) | tail -n 1)

.PHONY: xcheck xcheck-fails
xcheck:
	@$(call xcheck_run,rtl,$(XCHECK_DIR)/design)
	@tail -n 1 $(XCHECK_DIR)/design/xcheck.log | grep -qx 'exit 0' \
		&& test "$(call xcheck_verdict,$(XCHECK_DIR)/design/xcheck.log)" = 'XCHECK PASS' \
		|| { echo "xcheck: failed, see $(XCHECK_DIR)/design/xcheck.log"; false; }

xcheck-fails:
	@rm -rf $(XCHECK_DIR)/broken
	@mkdir -p $(XCHECK_DIR)/broken
	@cp -r rtl $(XCHECK_DIR)/broken/rtl
	@tests/cases/drop_lane_tag_reset.sh $(XCHECK_DIR)/broken/rtl
	@$(call xcheck_run,$(XCHECK_DIR)/broken/rtl,$(XCHECK_DIR)/broken)
	@tail -n 1 $(XCHECK_DIR)/broken/xcheck.log | grep -qx 'exit 0' \
		&& grep -qE '^XCHECK unknown lane[0-3]_tag ' $(XCHECK_DIR)/broken/xcheck.log \
		&& echo "$(call xcheck_verdict,$(XCHECK_DIR)/broken/xcheck.log)" | grep -qE '^XCHECK FAIL [0-9]+ unknown control output samples$$' \
		&& echo "xcheck-fails: the check caught the lane tag without its reset" \
		|| { echo "xcheck-fails: the check did not report the lane tag without its reset, see $(XCHECK_DIR)/broken/xcheck.log"; false; }
