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
