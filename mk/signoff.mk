# SIGN-OFF
# Rebuilds both levels to GDS and their views, and B0 from A0's final top, runs
# the sign-off command on the partition, the top and B0, one at a time, and then
# the project's own checks on A0 and on B0. Every step runs, and the target
# fails if any of them failed.
SIGNOFF_JOBS ?= 4
OWN_CHECKS := xcheck xcheck-fails bench-faults scan-shift scan-shift-fails flat-timing flat-timing-fails \
	clock-skew clock-skew-fails check-floorplan check-floorplan-fails equiv-part equiv-top \
	top-b0-trial top-b0-trial-fails
B0_OWN_CHECKS := flat-timing clock-skew

.PHONY: signoff own-checks own-checks-b0 digests
signoff:
	$(MAKE) part-final part-views top-final top-b0
	@status=0; \
	signoff run signoff/vlrb_part.toml -j $(SIGNOFF_JOBS) --out build/signoff/vlrb_part --record || status=1; \
	signoff run signoff/vlrb_top.toml -j $(SIGNOFF_JOBS) --out build/signoff/vlrb_top --record || status=1; \
	signoff run signoff/vlrb_top_b0.toml -j $(SIGNOFF_JOBS) --out build/signoff/vlrb_top_b0 --record || status=1; \
	$(MAKE) -k own-checks || status=1; \
	$(MAKE) -k own-checks-b0 || status=1; \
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
digests: part-digest top-digest

# IR MAP
# The worst static drop on VDD in each 2.5 um bin of the top, from its last
# sign-off run, on a scale up to the level's limit of 1.5%.
.PHONY: top-ir-map
top-ir-map:
	@python3 flow/ir_map.py --voltages build/signoff/vlrb_top/ir/VDD.voltage.csv --supply 0.63 \
		--scale 1.5 --bin 2.5 --out build/vlrb_top/ir_vdd.ppm
	@convert build/vlrb_top/ir_vdd.ppm -scale 300% -colors 64 -strip doc/images/vlrb_top_ir_vdd.png
