# HAND-OFF VIEWS
# make handoff collects what the chip team reads, for A0 and for B0, into
# build/handoff/REVISION: the GDS, the abstract, a Liberty view at the slow,
# typical and fast corners, the final netlist, the extraction for each corner
# and the constraints of each mode. The partition's GDS, abstract, Liberty views
# and netlist go into build/handoff/vlrb_part once. Each Liberty view is written
# in a session of its own, from the constraints without port drivers.
HANDOFF_DIR := build/handoff
HANDOFF_CORNERS := slow typical fast
# This file is read before the Makefile and top.mk name the levels' folders, so
# targets and prerequisites name them in full.
B0_VIEWS_IN := flow/lib.tcl flow/vlrb_top/setup.tcl flow/vlrb_top/views.tcl \
	$(wildcard constraints/vlrb_top.*.sdc) $(B0_SDC_FUNC) $(B0_SDC_SHIFT)

.PHONY: handoff handoff-part handoff-a0 handoff-b0 top-b0-views
handoff: handoff-part handoff-a0 handoff-b0
	@find $(HANDOFF_DIR) -type f | sort | sed 's|^|handoff: |'

# B0's abstract and Liberty views, from its final database and constraints
top-b0-views: $(B0_DIR)/views/vlrb_top.lef

$(B0_DIR)/views.hash: $(B0_DIR)/final.odb $(B0_VIEWS_IN) FORCE
	@$(call hash_inputs,$@,$(B0_DIR)/final.odb $(B0_DIR)/final.spef $(B0_VIEWS_IN),)

$(B0_DIR)/views/vlrb_top.lef: $(B0_DIR)/views.hash
	@$(foreach corner,$(HANDOFF_CORNERS),$(call run_layout,flow/$(TOP)/views.tcl,$(B0_DIR)/logs/views_$(corner).log, \
		$(B0_ENV) VIEW_CORNER=$(corner));)

# $(call handoff_sdc,BUILD DIR,MODE SDC,OUT,ENV) writes one mode's constraints.
handoff_sdc = $(call run_layout,flow/write_sdc.tcl,$(1)/logs/handoff_$(notdir $(3)).log,$(4) SDC_MODE_FILE=$(2) SDC_OUT=$(3))

# $(call handoff_top,BUILD DIR,OUT DIR,ENV,FUNC SDC,SHIFT SDC) collects one revision.
define handoff_top
	@rm -rf $(2) && mkdir -p $(2)
	@cp $(1)/final.gds $(1)/views/$(TOP).lef $(1)/final.v $(2)/
	@$(foreach corner,$(HANDOFF_CORNERS),cp $(1)/views/$(TOP)_$(corner).lib $(2)/; \
		cp $(1)/final.spef $(2)/$(TOP)_$(corner).spef;)
	@$(call handoff_sdc,$(1),$(4),$(2)/$(TOP).func.sdc,$(3))
	@$(call handoff_sdc,$(1),$(5),$(2)/$(TOP).shift.sdc,$(3))
	@mv $(2)/final.gds $(2)/$(TOP).gds && mv $(2)/final.v $(2)/$(TOP).v
endef

handoff-part: build/vlrb_part/final.gds build/vlrb_part/views/vlrb_part.lef
	@rm -rf $(HANDOFF_DIR)/$(PART) && mkdir -p $(HANDOFF_DIR)/$(PART)
	@cp $(PART_DIR)/final.gds $(HANDOFF_DIR)/$(PART)/$(PART).gds
	@cp $(PART_DIR)/final.v $(HANDOFF_DIR)/$(PART)/$(PART).v
	@cp $(PART_DIR)/views/$(PART).lef $(foreach corner,$(HANDOFF_CORNERS),$(PART_DIR)/views/$(PART)_$(corner).lib) \
		$(HANDOFF_DIR)/$(PART)/

handoff-a0: build/vlrb_top/final.gds build/vlrb_top/views/vlrb_top.lef
	$(call handoff_top,$(TOP_DIR),$(HANDOFF_DIR)/vlrb_top_a0,$(TOP_ENV),$(TOP_SDC_FUNC),$(TOP_SDC_SHIFT))

handoff-b0: $(B0_DIR)/final.gds $(B0_DIR)/views/vlrb_top.lef
	$(call handoff_top,$(B0_DIR),$(HANDOFF_DIR)/vlrb_top_b0,$(B0_ENV),$(B0_SDC_FUNC),$(B0_SDC_SHIFT))
