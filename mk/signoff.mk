# SIGN-OFF
# Rebuilds both levels to GDS and their views, and B0 from A0's final top, runs
# the sign-off command on the partition, the top and B0, one whole run at a
# time, and the project's own checks on A0 and on B0. The partition's sign-off
# runs beside the build of the top and B0, and the own checks beside B0's
# sign-off; their output is printed when they end. Every step runs, and the
# target fails if any of them failed.
SIGNOFF_CMD ?= signoff
SIGNOFF_JOBS ?= 12
SIGNOFF_PART_JOBS ?= 6
SIGNOFF_B0_JOBS ?= 8
SIGNOFF_BUILD_PART ?= part-final part-views
SIGNOFF_BUILD_TOP ?= top-final top-b0
SIGNOFF_LOGS := build/signoff/logs
OWN_CHECKS := xcheck xcheck-fails bench-faults scan-shift scan-shift-fails flat-timing flat-timing-fails \
	clock-skew clock-skew-fails check-floorplan check-floorplan-fails equiv-part equiv-top \
	top-b0-trial top-b0-trial-fails
B0_OWN_CHECKS := flat-timing clock-skew

# $(call signoff_level,NAME,JOBS)
signoff_level = $(SIGNOFF_CMD) run signoff/$(1).toml -j $(2) --out build/signoff/$(1) --record

.PHONY: signoff own-checks own-checks-b0 digests
signoff:
	@$(MAKE) $(SIGNOFF_BUILD_PART)
	@status=0; mkdir -p $(SIGNOFF_LOGS); \
	{ $(call signoff_level,vlrb_part,$(SIGNOFF_PART_JOBS)) > $(SIGNOFF_LOGS)/vlrb_part.log 2>&1; } & part=$$!; \
	$(MAKE) $(SIGNOFF_BUILD_TOP) || status=1; \
	wait $$part || status=1; cat $(SIGNOFF_LOGS)/vlrb_part.log; \
	$(call signoff_level,vlrb_top,$(SIGNOFF_JOBS)) || status=1; \
	{ own_status=0; $(MAKE) -k own-checks || own_status=1; $(MAKE) -k own-checks-b0 || own_status=1; \
	  exit $$own_status; } > $(SIGNOFF_LOGS)/own_checks.log 2>&1 & own=$$!; \
	$(call signoff_level,vlrb_top_b0,$(SIGNOFF_B0_JOBS)) || status=1; \
	wait $$own || status=1; cat $(SIGNOFF_LOGS)/own_checks.log; \
	exit $$status

# B0's own checks: its flat timing and clock across both levels, the
# equivalence of its netlist with the RTL, and the shift through its chains
own-checks-b0: equiv-top-b0 scan-shift-b0
	@$(MAKE) -k $(B0_OWN_CHECKS) FLAT_LEVEL=vlrb_top_b0

.PHONY: scan-shift-b0
scan-shift-b0: build/vlrb_top_b0/final.gds
	@$(MAKE) scan-shift LEVEL=vlrb_top NETLIST=build/vlrb_top_b0/final.v SCAN_DIR=build/scan_shift_b0

own-checks: $(OWN_CHECKS)

# The GDS digests that the rebuilt checks compare, renewed after a layout change.
digests: part-digest top-digest top-b0-digest

# IR MAP
# The worst static drop on VDD in each 2.5 um bin of the top, from its last
# sign-off run, on a scale up to the level's limit of 1.5%.
.PHONY: top-ir-map
top-ir-map:
	@python3 flow/ir_map.py --voltages build/signoff/vlrb_top/ir/VDD.voltage.csv --supply 0.63 \
		--scale 1.5 --bin 2.5 --out build/vlrb_top/ir_vdd.ppm
	@convert build/vlrb_top/ir_vdd.ppm -scale 300% -colors 64 -strip doc/images/vlrb_top_ir_vdd.png
