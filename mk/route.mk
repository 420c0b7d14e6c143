# CLOCK TREE, ROUTING AND FINAL STAGE
# Both levels run the same stages from their placed database. Each level's own
# clock tree script lies in flow/LEVEL/, routing and the final stage are shared,
# and the level's setup gives their settings. A level with an ECO stage
# (flow/LEVEL/eco.tcl) repairs its routed database there before the final stage.
# $(call route_stages,LEVEL,PREFIX,ENVIRONMENT VARIABLE,EXTRA INPUTS,GDS OF HARDENED BLOCKS,STAGE BEFORE FINAL)
define route_stages
$(2)_ROUTE_COMMON := flow/lib.tcl flow/route_lib.tcl flow/$(1)/setup.tcl tools/layout_hooks.tcl \
	$(wildcard constraints/$(1).*.sdc) $(4)

.PHONY: $(2)-cts $(2)-route $(2)-eco $(2)-final $(2)-gds
$(2)-cts: build/$(1)/cts.odb
$(2)-route: build/$(1)/route.odb
$(2)-final: build/$(1)/final.odb build/$(1)/final.gds
$(2)-gds: build/$(1)/final.gds

build/$(1)/cts.hash: build/$(1)/place.odb $$($(2)_ROUTE_COMMON) flow/$(1)/cts.tcl FORCE
	@$$(call hash_inputs,$$@,build/$(1)/place.odb $$($(2)_ROUTE_COMMON) flow/$(1)/cts.tcl,$$(LIB_FAST) $$(DONT_USE))

build/$(1)/cts.odb: build/$(1)/cts.hash
	@$$(call run_layout,flow/$(1)/cts.tcl,build/$(1)/logs/cts.log,$$($(3)))

build/$(1)/route.hash: build/$(1)/cts.odb $$($(2)_ROUTE_COMMON) flow/route.tcl FORCE
	@$$(call hash_inputs,$$@,build/$(1)/cts.odb $$($(2)_ROUTE_COMMON) flow/route.tcl,$$(DONT_USE))

build/$(1)/route.odb: build/$(1)/route.hash
	@$$(call run_layout,flow/route.tcl,build/$(1)/logs/route.log,$$($(3)))

$(2)-eco: build/$(1)/eco.odb

build/$(1)/eco.hash: build/$(1)/route.odb $$($(2)_ROUTE_COMMON) flow/$(1)/eco.tcl FORCE
	@$$(call hash_inputs,$$@,build/$(1)/route.odb $$($(2)_ROUTE_COMMON) flow/$(1)/eco.tcl,$$(DONT_USE))

build/$(1)/eco.odb: build/$(1)/eco.hash
	@$$(call run_layout,flow/$(1)/eco.tcl,build/$(1)/logs/eco.log,$$($(3)))

build/$(1)/final.hash: build/$(1)/$(6).odb $$($(2)_ROUTE_COMMON) flow/final.tcl FORCE
	@$$(call hash_inputs,$$@,build/$(1)/$(6).odb $$($(2)_ROUTE_COMMON) flow/final.tcl,$(6))

build/$(1)/final.odb: build/$(1)/final.hash
	@$$(call run_layout,flow/final.tcl,build/$(1)/logs/final.log,$$($(3)) FINAL_FROM=$(6))

# GDS: the final DEF with the kit's cell layouts and the hardened blocks merged in
# by KLayout. The SRAMs have no layout and stay empty cells. A digest of the GDS
# is written beside it.
build/$(1)/final.gds: build/$(1)/final.odb flow/merge_gds.py $(5)
	@echo 'gds: $$@'
	@python3 flow/merge_gds.py --def build/$(1)/final.def --top $(1) \
		--lyt $$(PLATFORM_DIR)/KLayout/asap7.lyt --lef $$(LAYOUT_LEF_$(2)) --gds $$(KIT_GDS_FILES) $(if $(5),--blocks $(5)) \
		--empty 'fakeram7_.*' --out $$@ > build/$(1)/logs/gds.log 2>&1 || { tail -n 20 build/$(1)/logs/gds.log; exit 1; }
	@{ echo '# sha256 of the merged GDS, written by make $(2)-gds'; sha256sum $$@; } > $$@.sha256

# The committed digest of each level's GDS, which sign-off's rebuilt check holds
# against a fresh build. make digests renews it from the build.
.PHONY: $(2)-digest
$(2)-digest: build/$(1)/final.gds
	@mkdir -p runs/digests && cp build/$(1)/final.gds.sha256 runs/digests/$(1).gds.sha256
endef

KIT_GDS_FILES = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The top reads the partition's views, which follow its final database.
PART_VIEWS_FROM ?= final
