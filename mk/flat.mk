# FLAT TIMING AND THE CORE CLOCK ACROSS BOTH LEVELS
# This file is read before the Makefile names the levels, so the paths that the
# rules need are set here.
FLAT_TOP := vlrb_top
FLAT_PART := vlrb_part
FLAT_PARTS := u_part0 u_part1 u_part2 u_part3
FLAT_MODES := func shift
FLAT_CORNERS := slow fast

# The level is A0's top (vlrb_top) or B0's (vlrb_top_b0), each from its own
# build folder and constraints, into build/flat and build/flat_b0. B0 has a
# final stage only.
FLAT_LEVEL ?= $(FLAT_TOP)
FLAT_DIR := build/flat$(patsubst $(FLAT_TOP)%,%,$(FLAT_LEVEL))
FLAT_SDC := $(sort $(wildcard constraints/$(FLAT_TOP).*.sdc constraints/$(FLAT_LEVEL).*.sdc))
FLAT_NAMED_ENDPOINTS := flow/flat_unconstrained.txt
FLAT_SCRIPTS := flow/lib.tcl flow/route_lib.tcl flow/flat_timing.tcl $(FLAT_NAMED_ENDPOINTS)

# The specification's limits for the core clock
CLOCK_INSERTION_LIMIT_PS := 640
CLOCK_SKEW_LIMIT_PS := 120

# The top's stage is a parameter. Before the final stage the top's netlist is
# written from the stage's database and its wires are estimated from the
# placement. The clocks are propagated from the clock tree on.
FLAT_TOP_FROM ?= final
FLAT_CLOCK_TREE ?= $(if $(filter cts route final,$(FLAT_TOP_FROM)),1,0)
FLAT_RUN := $(FLAT_DIR)/$(FLAT_TOP_FROM)
FLAT_PART_NETLIST := build/$(FLAT_PART)/final.v
FLAT_PART_SPEF := build/$(FLAT_PART)/final.spef
FLAT_TOP_DATABASE := build/$(FLAT_LEVEL)/$(FLAT_TOP_FROM).odb
FLAT_TOP_REPORT := build/$(FLAT_LEVEL)/reports/$(FLAT_TOP_FROM).txt
ifeq ($(FLAT_TOP_FROM),final)
FLAT_TOP_NETLIST := build/$(FLAT_LEVEL)/final.v
FLAT_TOP_SPEF := build/$(FLAT_LEVEL)/final.spef
FLAT_TOP_MADE :=
FLAT_INPUTS := $(FLAT_PART_NETLIST) $(FLAT_PART_SPEF) $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF)
else
FLAT_TOP_NETLIST := $(FLAT_RUN)/$(FLAT_TOP).v
FLAT_TOP_SPEF := $(FLAT_RUN)/$(FLAT_TOP).spef
FLAT_TOP_MADE := $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF)
FLAT_INPUTS := $(FLAT_PART_NETLIST) $(FLAT_PART_SPEF) $(FLAT_TOP_DATABASE)
endif

# Fault cases: a copy of the top's netlist, read with the top's own wires, with
# one pin of u_part2 behind a chain of delay cells. The late clock must fail the
# skew limit, and the late fill valid must fail setup.
FLAT_FAULT_PART := u_part2
FLAT_FAULT_CELL := HB4xp67_ASAP7_75t_R
FLAT_LATE_CLOCK := $(FLAT_RUN)/late_clock
FLAT_LATE_CLOCK_STAGES := 4
FLAT_LATE_FILL := $(FLAT_RUN)/late_fill
FLAT_LATE_FILL_STAGES := 12

# The third fault case reads the top's constraints with no output delay on
# lane bus 2, which leaves the paths from u_part2's lane registers to the pins
# untimed. It must fail on unconstrained endpoints that no reason names.
FLAT_UNTIMED := $(FLAT_RUN)/untimed_lane
FLAT_UNTIMED_LANE := 2

FLAT_ENV = $(LAYOUT_ENV) DESIGN=$(FLAT_TOP) FLAT_PARTS='$(FLAT_PARTS)' FLAT_MODES='$(FLAT_MODES)' \
	FLAT_CORNERS='$(FLAT_CORNERS)' FLAT_NAMED_ENDPOINTS=$(FLAT_NAMED_ENDPOINTS) FLAT_PART_NETLIST=$(FLAT_PART_NETLIST) FLAT_PART_SPEF=$(FLAT_PART_SPEF) \
	FLAT_TOP_FROM=$(FLAT_TOP_FROM) FLAT_TOP_REPORT=$(FLAT_TOP_REPORT) FLAT_CLOCK_TREE=$(FLAT_CLOCK_TREE) \
	SDC_FUNC=constraints/$(FLAT_LEVEL).func.sdc SDC_SHIFT=constraints/$(FLAT_LEVEL).shift.sdc \
	CLOCK_INSERTION_LIMIT_PS=$(CLOCK_INSERTION_LIMIT_PS) CLOCK_SKEW_LIMIT_PS=$(CLOCK_SKEW_LIMIT_PS)

flat_timing_files = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(1)/reports/timing.$(mode).$(corner).txt))
flat_clock_files = $(foreach corner,$(FLAT_CORNERS),$(1)/reports/clocks.$(corner).tsv $(1)/reports/timing.func.$(corner).txt)

.PHONY: flat-timing flat-timing-fails clock-skew clock-skew-fails

# INPUTS
# The levels' files are hashed, not made, so that these checks never start a
# stage of the flow.
$(FLAT_RUN)/inputs.hash: FORCE
	@for file in $(FLAT_INPUTS); do \
		[ -r $$file ] || { echo "flat: $$file is missing, so the flat design cannot be read"; exit 1; }; \
	done
	@$(call hash_inputs,$@,$(FLAT_INPUTS),$(FLAT_TOP_FROM) $(FLAT_CLOCK_TREE) $(FLAT_PARTS))

ifneq ($(FLAT_TOP_FROM),final)
$(FLAT_RUN)/$(FLAT_TOP).v: $(FLAT_RUN)/inputs.hash flow/write_netlist.tcl
	@$(call run_layout,flow/write_netlist.tcl,$(FLAT_RUN)/logs/netlist.log, \
		PLATFORM_DIR='$(PLATFORM_DIR)' BUILD_DIR=$(FLAT_RUN) NETLIST_DATABASE=$(FLAT_TOP_DATABASE) NETLIST_FILE=$@)

$(FLAT_RUN)/$(FLAT_TOP).spef: $(FLAT_RUN)/inputs.hash $(FLAT_SCRIPTS) flow/$(FLAT_TOP)/setup.tcl
	@$(call run_layout,flow/flat_timing.tcl,$(FLAT_RUN)/logs/wires.log,$(FLAT_ENV) \
		LEF_FILES='$(TOP_LEF_FILES)' LIB_SLOW='$(TOP_LIB_SLOW)' BUILD_DIR=$(FLAT_RUN) FLAT_JOB=wires \
		FLAT_TOP_DATABASE=$(FLAT_TOP_DATABASE) FLAT_TOP_SPEF=$@)
endif

# FAULT NETLISTS
$(FLAT_LATE_CLOCK)/$(FLAT_TOP).v: $(FLAT_RUN)/inputs.hash $(FLAT_TOP_MADE) tests/cases/delay_partition_pin.tcl
	@tests/cases/delay_partition_pin.tcl $(FLAT_TOP_NETLIST) $@ $(FLAT_FAULT_PART) clk \
		$(FLAT_LATE_CLOCK_STAGES) $(FLAT_FAULT_CELL)

$(FLAT_LATE_FILL)/$(FLAT_TOP).v: $(FLAT_RUN)/inputs.hash $(FLAT_TOP_MADE) tests/cases/delay_partition_pin.tcl
	@tests/cases/delay_partition_pin.tcl $(FLAT_TOP_NETLIST) $@ $(FLAT_FAULT_PART) fill0_valid \
		$(FLAT_LATE_FILL_STAGES) $(FLAT_FAULT_CELL)

# FAULT CONSTRAINTS
$(FLAT_UNTIMED)/sdc/$(FLAT_LEVEL).func.sdc: $(FLAT_SDC) tests/cases/untime_lane_outputs.py
	@python3 tests/cases/untime_lane_outputs.py --constraints constraints --level $(FLAT_LEVEL) \
		--lane $(FLAT_UNTIMED_LANE) --out $(dir $@)

# FLAT SESSIONS
# One session a mode and corner. The functional sessions also write the
# arrival of clk at every register. A fault case may read constraints of its
# own from a folder, which then holds both modes.
# $(call flat_sessions,DIR,TOP NETLIST,TOP SPEF,PREREQUISITES,CONSTRAINTS FOLDER)
define flat_sessions
$(1)/reports/timing.%.txt: $(FLAT_RUN)/inputs.hash $(4) $(FLAT_SCRIPTS) $(FLAT_SDC)
	@$$(call run_layout,flow/flat_timing.tcl,$(1)/logs/timing.$$*.log,$$(FLAT_ENV) BUILD_DIR=$(1) FLAT_JOB=corner \
		FLAT_MODE=$$(word 1,$$(subst ., ,$$*)) FLAT_CORNER=$$(word 2,$$(subst ., ,$$*)) \
		FLAT_TOP_NETLIST=$(2) FLAT_TOP_SPEF=$(3) \
		$(if $(5),SDC_FUNC=$(5)/$(FLAT_LEVEL).func.sdc SDC_SHIFT=$(5)/$(FLAT_LEVEL).shift.sdc))

$(1)/reports/clocks.%.tsv: $(1)/reports/timing.func.%.txt
	@test -r $$@ || { echo "flat: $$@ is missing, remove $$< to run its session again"; exit 1; }
endef
$(eval $(call flat_sessions,$(FLAT_RUN),$(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF),$(FLAT_TOP_MADE)))
FLAT_FAULT_MADE := $(filter %.spef,$(FLAT_TOP_MADE))
$(foreach fault,$(FLAT_LATE_CLOCK) $(FLAT_LATE_FILL),\
	$(eval $(call flat_sessions,$(fault),$(fault)/$(FLAT_TOP).v,$(FLAT_TOP_SPEF),$(fault)/$(FLAT_TOP).v $(FLAT_FAULT_MADE))))
$(eval $(call flat_sessions,$(FLAT_UNTIMED),$(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF),$(FLAT_TOP_MADE) \
	$(FLAT_UNTIMED)/sdc/$(FLAT_LEVEL).func.sdc,$(FLAT_UNTIMED)/sdc))

# TABLES
# $(call flat_table,SCRIPT,DIR) writes DIR/SCRIPT.txt and DIR/SCRIPT.summary and
# prints the table. The result stands in the summary's first line.
flat_table = $(call run_layout,flow/$(1).tcl,$(2)/logs/$(1).log,$(FLAT_ENV) BUILD_DIR=$(2) FLAT_JOB=table); \
	cat $(2)/$(1).txt

flat-timing: $(call flat_timing_files,$(FLAT_RUN))
	@$(call flat_table,flat_timing,$(FLAT_RUN))
	@grep -qx 'result pass' $(FLAT_RUN)/flat_timing.summary

clock-skew: $(call flat_clock_files,$(FLAT_RUN)) flow/clock_skew.tcl
	@$(call flat_table,clock_skew,$(FLAT_RUN))
	@grep -qx 'result pass' $(FLAT_RUN)/clock_skew.summary

# FAULT CASES
# Each passes only when its check fails on its fault for the reason that the
# fault gives.
flat-timing-fails: $(call flat_timing_files,$(FLAT_LATE_FILL)) $(call flat_timing_files,$(FLAT_UNTIMED))
	@$(call flat_table,flat_timing,$(FLAT_LATE_FILL))
	@if grep -qx 'result fail' $(FLAT_LATE_FILL)/flat_timing.summary \
		&& grep -q '^failure func slow setup: WNS -' $(FLAT_LATE_FILL)/flat_timing.summary; then \
		echo "caught late_fill: $$(grep -m1 '^failure func slow setup: WNS -' $(FLAT_LATE_FILL)/flat_timing.summary)"; \
	else \
		echo "MISSED late_fill: no negative setup slack (see $(FLAT_LATE_FILL)/flat_timing.txt)"; exit 1; \
	fi
	@$(call flat_table,flat_timing,$(FLAT_UNTIMED))
	@if grep -qx 'result fail' $(FLAT_UNTIMED)/flat_timing.summary \
		&& grep -q '^failure func slow: unnamed_unconstrained_endpoints [1-9]' $(FLAT_UNTIMED)/flat_timing.summary \
		&& grep -q '^unnamed lane$(FLAT_UNTIMED_LANE)_data' $(FLAT_UNTIMED)/reports/unnamed.func.slow.txt; then \
		echo "caught untimed_lane: $$(grep -m1 '^failure func slow: unnamed_unconstrained_endpoints' $(FLAT_UNTIMED)/flat_timing.summary)"; \
	else \
		echo "MISSED untimed_lane: no unnamed unconstrained endpoint on lane bus $(FLAT_UNTIMED_LANE) (see $(FLAT_UNTIMED)/flat_timing.txt)"; exit 1; \
	fi

clock-skew-fails: $(call flat_clock_files,$(FLAT_LATE_CLOCK)) flow/clock_skew.tcl
	@$(call flat_table,clock_skew,$(FLAT_LATE_CLOCK))
	@if grep -qx 'result fail' $(FLAT_LATE_CLOCK)/clock_skew.summary \
		&& grep -q '^failure .*: skew ' $(FLAT_LATE_CLOCK)/clock_skew.summary; then \
		echo "caught late_clock: $$(grep -m1 '^failure .*: skew ' $(FLAT_LATE_CLOCK)/clock_skew.summary)"; \
	else \
		echo "MISSED late_clock: the skew stayed within the limit (see $(FLAT_LATE_CLOCK)/clock_skew.txt)"; exit 1; \
	fi
