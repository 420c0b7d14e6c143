# SCAN SHIFT
# Poppy's four-state simulation shifts a random stream through every chain of a
# level's netlist, starting from X, with the kit's cell models and no specify
# blocks. tests/scan_shift.py prepares each run and judges its log.
SCAN_DIR ?= build/scan_shift
SCAN_PART_NETLIST ?= build/vlrb_part/final.v
SCAN_TOP_NETLIST ?= build/vlrb_top/final.v
SCAN_PART_CHAINS ?= build/vlrb_part/scan_chains.tsv
SCAN_TOP_CHAINS ?= build/vlrb_top/scan_chains.tsv
SCAN_SEED ?= 1
SCAN_TIMEOUT ?= 1800

# One level, or both when LEVEL is empty. A NETLIST or PART_NETLIST that is a
# database is first written out with flow/write_netlist.tcl. PART_NETLIST gives
# the top its four partitions.
LEVEL ?=
NETLIST ?=
PART_NETLIST ?= $(SCAN_PART_NETLIST)

# $(call scan_netlist,FILE,DIR,VARIABLE) sets the shell VARIABLE to FILE, or to
# a netlist written into DIR when FILE is a database
scan_netlist = test -f $(1) || { echo 'scan-shift: no netlist or database $(1)'; exit 1; }; \
	$(3)=$(1); \
	if [[ $(1) == *.odb ]]; then \
		$(3)=$(2)/$(basename $(notdir $(1))).v; \
		$(call run_layout,flow/write_netlist.tcl,$(2)/logs/$(basename $(notdir $(1))).log, \
			PLATFORM_DIR='$(PLATFORM_DIR)' BUILD_DIR=$(2) NETLIST_DATABASE=$(1) NETLIST_FILE=$$$(3)); \
	fi

# $(call scan_simulate,LEVEL,DIR,DEFINES) leaves DIR/sim.log, whose last line is
# the exit status
scan_simulate = status=0; start=$$SECONDS; \
	timeout $(SCAN_TIMEOUT) poppy sim -f $(2)/files.f --top scan_shift_tb --timescale 1ns/1ps -nospecify $(3) \
		+chains=$(2)/chains.txt +seed=$(SCAN_SEED) --seed $(SCAN_SEED) --threads $(THREADS) --build-threads $(THREADS) \
		> $(2)/sim.log 2>&1 || status=$$?; \
	echo "exit $$status" >> $(2)/sim.log; \
	echo "$(1): simulated in $$((SECONDS - start)) s"

# $(call scan_check,LEVEL,NETLIST,PART NETLIST,DIR,VERDICT OPTIONS)
# It runs in a subshell, where set -e does not act, so each step exits on failure.
scan_check = ( \
	echo 'scan shift: $(1) on $(2)'; \
	rm -rf $(4); mkdir -p $(4)/logs; \
	$(call scan_netlist,$(2),$(4),netlist) || exit 1; \
	$(if $(filter vlrb_top,$(1)),$(call scan_netlist,$(3),$(4)/part,part_netlist) || exit 1;) \
	python3 tests/scan_shift.py prepare --level $(1) --netlist $$netlist \
		$(if $(filter vlrb_top,$(1)),--part-netlist $$part_netlist --top-chains $(SCAN_TOP_CHAINS)) \
		--part-chains $(SCAN_PART_CHAINS) --platform $(PLATFORM_DIR) --out $(4) || exit 1; \
	$(call scan_simulate,$(1),$(4),$(if $(filter vlrb_top,$(1)),+define+SCAN_TOP)); \
	python3 tests/scan_shift.py verdict --level $(1) --log $(4)/sim.log $(5) )

.PHONY: scan-shift scan-shift-fails
scan-shift:
	@case '$(LEVEL)' in \
		'') test -z '$(NETLIST)' || { echo 'scan-shift: NETLIST needs LEVEL'; exit 1; } ;; \
		vlrb_part|vlrb_top) ;; \
		*) echo 'scan-shift: LEVEL is vlrb_part or vlrb_top, or empty for both'; exit 1 ;; \
	esac; \
	failed=0; \
	if [ -z '$(LEVEL)' ] || [ '$(LEVEL)' = vlrb_part ]; then \
		$(call scan_check,vlrb_part,$(or $(NETLIST),$(SCAN_PART_NETLIST)),,$(SCAN_DIR)/vlrb_part) || failed=1; \
	fi; \
	if [ -z '$(LEVEL)' ] || [ '$(LEVEL)' = vlrb_top ]; then \
		$(call scan_check,vlrb_top,$(or $(NETLIST),$(SCAN_TOP_NETLIST)),$(PART_NETLIST),$(SCAN_DIR)/vlrb_top) || failed=1; \
	fi; \
	exit $$failed

# FAULT CASES
# Copies of a good netlist with one flop's scan input moved: in the partition to
# a flop of the next chain and to a constant, and in the top's APB chain to a
# constant. Each run must fail on exactly the broken chain, which is 128 + c for
# the top's own chain c.
SCAN_FAILS_DIR := $(SCAN_DIR)/fails

# $(call scan_fault,NAME,LEVEL,CHAIN FILE,CHAIN,FAILING CHAIN,BREAK OPTIONS)
scan_fault = ( \
	python3 tests/cases/break_scan_chain.py --netlist $$good_$(2) --chains $(3) \
		--chain $(4) $(6) --out $(SCAN_FAILS_DIR)/$(1).v || exit 1; \
	$(call scan_check,$(2),$(SCAN_FAILS_DIR)/$(1).v,$$good_vlrb_part,$(SCAN_FAILS_DIR)/$(1),--expect-failing $(5)) )

scan-shift-fails:
	@rm -rf $(SCAN_FAILS_DIR); mkdir -p $(SCAN_FAILS_DIR); \
	$(call scan_netlist,$(SCAN_PART_NETLIST),$(SCAN_FAILS_DIR)/good_part,good_vlrb_part); \
	$(call scan_netlist,$(SCAN_TOP_NETLIST),$(SCAN_FAILS_DIR)/good_top,good_vlrb_top); \
	missed=0; \
	$(call scan_fault,part_from_next_chain,vlrb_part,$(SCAN_PART_CHAINS),5,5,--position 180 --from-chain 6 179) \
		|| missed=$$((missed + 1)); \
	$(call scan_fault,part_tied_low,vlrb_part,$(SCAN_PART_CHAINS),20,20,--position 300 --tie 0) \
		|| missed=$$((missed + 1)); \
	$(call scan_fault,top_tied_high,vlrb_top,$(SCAN_TOP_CHAINS),0,128,--position 20 --tie 1) \
		|| missed=$$((missed + 1)); \
	[ $$missed -eq 0 ] && echo 'scan-shift-fails: each broken chain failed, and no other' \
		|| { echo "scan-shift-fails: $$missed of 3 broken netlists not caught on exactly their chain"; exit 1; }
