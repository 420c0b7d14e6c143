# PARTITION CLOCK TREE, ROUTING AND FINAL STAGE
# This file is read before the Makefile names the partition, so the paths that
# the rules need are set here.
ROUTE_DESIGN := vlrb_part
ROUTE_DIR := build/$(ROUTE_DESIGN)
ROUTE_SDC := $(wildcard constraints/$(ROUTE_DESIGN).*.sdc)
ROUTE_COMMON := flow/lib.tcl flow/route_lib.tcl flow/$(ROUTE_DESIGN)/setup.tcl $(ROUTE_SDC)

# The top reads the partition's views, which follow its final database.
PART_VIEWS_FROM ?= final

.PHONY: part-cts part-route part-final part-gds
part-cts: $(ROUTE_DIR)/cts.odb
part-route: $(ROUTE_DIR)/route.odb
part-final: $(ROUTE_DIR)/final.odb $(ROUTE_DIR)/final.gds $(ROUTE_DIR)/views/$(ROUTE_DESIGN).lef
part-gds: $(ROUTE_DIR)/final.gds

# Clock tree, with setup and hold repair at the slow and fast corners
ROUTE_CTS_IN := $(ROUTE_COMMON) flow/$(ROUTE_DESIGN)/cts.tcl
$(ROUTE_DIR)/cts.hash: $(ROUTE_DIR)/place.odb $(ROUTE_CTS_IN) FORCE
	@$(call hash_inputs,$@,$(ROUTE_DIR)/place.odb $(ROUTE_CTS_IN),$(LIB_FAST) $(DONT_USE))

$(ROUTE_DIR)/cts.odb: $(ROUTE_DIR)/cts.hash
	@$(call run_layout,flow/$(ROUTE_DESIGN)/cts.tcl,$(ROUTE_DIR)/logs/cts.log,$(PART_ENV))

# Global route, detailed route and fill
ROUTE_ROUTE_IN := $(ROUTE_COMMON) flow/$(ROUTE_DESIGN)/route.tcl
$(ROUTE_DIR)/route.hash: $(ROUTE_DIR)/cts.odb $(ROUTE_ROUTE_IN) FORCE
	@$(call hash_inputs,$@,$(ROUTE_DIR)/cts.odb $(ROUTE_ROUTE_IN),$(DONT_USE))

$(ROUTE_DIR)/route.odb: $(ROUTE_DIR)/route.hash
	@$(call run_layout,flow/$(ROUTE_DESIGN)/route.tcl,$(ROUTE_DIR)/logs/route.log,$(PART_ENV))

# Final database, DEF, netlist and parasitics, timed on extracted wires
ROUTE_FINAL_IN := $(ROUTE_COMMON) flow/$(ROUTE_DESIGN)/final.tcl
$(ROUTE_DIR)/final.hash: $(ROUTE_DIR)/route.odb $(ROUTE_FINAL_IN) FORCE
	@$(call hash_inputs,$@,$(ROUTE_DIR)/route.odb $(ROUTE_FINAL_IN),)

$(ROUTE_DIR)/final.odb: $(ROUTE_DIR)/final.hash
	@$(call run_layout,flow/$(ROUTE_DESIGN)/final.tcl,$(ROUTE_DIR)/logs/final.log,$(PART_ENV))

# GDS: the final DEF with the kit's cell layouts merged in by KLayout. The SRAMs
# have no layout and stay empty cells.
ROUTE_GDS_FILES = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(ROUTE_DIR)/final.gds: $(ROUTE_DIR)/final.odb flow/merge_gds.py
	@echo 'gds: $@'
	@python3 flow/merge_gds.py --def $(ROUTE_DIR)/final.def --top $(ROUTE_DESIGN) \
		--lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(LEF_FILES) --gds $(ROUTE_GDS_FILES) \
		--empty 'fakeram7_.*' --out $@ > $(ROUTE_DIR)/logs/gds.log 2>&1 || { tail -n 20 $(ROUTE_DIR)/logs/gds.log; exit 1; }
