SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := help

include tools/tools.mk
-include tools/sim.mk
-include tools/scan.mk
-include $(wildcard mk/*.mk)

# PLATFORM
ifeq ($(strip $(FLOW_HOME)),)
$(error FLOW_HOME must point at the OpenROAD flow's folder, which holds platforms/asap7)
endif
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VT_LIST := LVT RVT SLVT
MACROS := fakeram7_64x256 fakeram7_64x21

corner_libs = $(foreach vt,$(VT_LIST),$(addprefix $(LIB_DIR)/asap7sc7p5t_, \
	AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	SEQ_$(vt)_$(1)_nldm_220123.lib))

# The SRAMs have a typical view only, which stands in at every corner.
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
LIB_SLOW := $(call corner_libs,SS) $(MACRO_LIBS)
LIB_TYPICAL := $(call corner_libs,TT) $(MACRO_LIBS)
LIB_FAST := $(call corner_libs,FF) $(MACRO_LIBS)
LEF_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# Cells that no step may choose: the platform's weak cells, flops without a scan
# twin, and latches. Synthesis takes no scan flop either, since the flow swaps them
# in itself; repair may then size them.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
SYNTH_DONT_USE := $(DONT_USE) SDF*

# Words that every layout session gets in its environment.
LAYOUT_ENV = PLATFORM_DIR='$(PLATFORM_DIR)' LEF_FILES='$(LEF_FILES)' LIB_SLOW='$(LIB_SLOW)' \
	LIB_TYPICAL='$(LIB_TYPICAL)' LIB_FAST='$(LIB_FAST)' DONT_USE='$(DONT_USE)'

# INPUT HASHES
# A stage's hash file is rewritten only when the content of its inputs or settings
# changes, so a stage reruns on a real change and not on a new date. The scratch
# file carries the shell's process number, since CI runs makes side by side.
# $(call hash_inputs,HASH,FILES,SETTINGS)
hash_inputs = mkdir -p $(dir $(1)) && { sha256sum $(2); echo '$(3)'; } > $(1).new.$$$$ && \
	if cmp -s $(1).new.$$$$ $(1); then rm -f $(1).new.$$$$; else mv -f $(1).new.$$$$ $(1); fi

# PICTURES
# $(call draw_picture,BUILD,LEF_FILES,PNG,WIDTH,STAGE) draws BUILD/STAGE.def at
# WIDTH pixels. A large die comes out wider, so the drawing is scaled down to
# WIDTH, and its colours are reduced to keep the file small.
draw_picture = echo 'picture: $(3)'; mkdir -p $(dir $(3)) $(1)/logs && \
	QT_QPA_PLATFORM=offscreen LEF_FILES='$(2)' PICTURE_DEF=$(1)/$(5).def PICTURE_PNG=$(1)/$(5)_full.png \
	PICTURE_WIDTH=$(4) openroad -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl \
	> $(1)/logs/picture_$(5).log 2>&1 || { tail -n 20 $(1)/logs/picture_$(5).log; exit 1; }; \
	convert $(1)/$(5)_full.png -resize '$(4)x>' -colors 32 -strip $(3)

.PHONY: FORCE
FORCE:

# PARTITION
PART := vlrb_part
PART_DIR := build/$(PART)
PART_RTL := rtl/vlrb_part.sv rtl/fill_arb.sv rtl/rgs.sv rtl/rel_read.sv \
	rtl/vlrb_sram_64x256.sv rtl/vlrb_clock_gate.sv
PART_SDC_FUNC := constraints/$(PART).func.sdc
PART_SDC_SHIFT := constraints/$(PART).shift.sdc
PART_SDC_ALL := $(wildcard constraints/$(PART).*.sdc)
PART_PARAMETERS :=
PART_ENV = $(LAYOUT_ENV) BUILD_DIR=$(PART_DIR) DESIGN=$(PART) FLOW_DIR=flow \
	SDC_FUNC=$(PART_SDC_FUNC) SDC_SHIFT=$(PART_SDC_SHIFT)

.PHONY: part-synth part-floorplan part-place part-views part-picture part-early part-clean
part-synth: $(PART_DIR)/synth.v
part-floorplan: $(PART_DIR)/floorplan.odb
part-place: $(PART_DIR)/place.odb
part-views: $(PART_DIR)/views/$(PART).lef
part-picture: doc/images/$(PART)_placed.png doc/images/$(PART)_routed.png

# Synthesis
$(PART_DIR)/synth.hash: $(PART_RTL) $(PART_SDC_ALL) tools/synth.tcl FORCE
	@$(call hash_inputs,$@,$(PART_RTL) $(PART_SDC_ALL) tools/synth.tcl,$(LIB_SLOW) $(SYNTH_DONT_USE) $(PART_PARAMETERS))

$(PART_DIR)/synth.v: $(PART_DIR)/synth.hash
	@$(call run_synthesis,$(PART_DIR)/logs/synth.log,SYNTH_TOP=$(PART) SYNTH_FILES='$(PART_RTL)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
		SYNTH_SDC=$(PART_SDC_FUNC) SYNTH_LIBS='$(LIB_SLOW)' SYNTH_LEFS='$(LEF_FILES)' \
		SYNTH_PARAMETERS='$(PART_PARAMETERS)' SYNTH_NETLIST=$@ SYNTH_REPORTS=$(PART_DIR)/reports)

# Floorplan, taps, power grid, pins and the scan swap
PART_FLOORPLAN_IN := flow/lib.tcl flow/$(PART)/setup.tcl flow/$(PART)/floorplan.tcl flow/$(PART)/pdn.tcl \
	flow/scan_swap.tcl $(PART_SDC_ALL)
$(PART_DIR)/floorplan.hash: $(PART_DIR)/synth.v $(PART_FLOORPLAN_IN) FORCE
	@$(call hash_inputs,$@,$(PART_DIR)/synth.v $(PART_FLOORPLAN_IN),$(LEF_FILES))

$(PART_DIR)/floorplan.odb: $(PART_DIR)/floorplan.hash
	@$(call run_layout,flow/$(PART)/floorplan.tcl,$(PART_DIR)/logs/floorplan.log,$(PART_ENV))

# Placement and scan stitching
PART_PLACE_IN := flow/lib.tcl flow/$(PART)/setup.tcl flow/$(PART)/place.tcl flow/scan_stitch.tcl $(PART_SDC_ALL)
$(PART_DIR)/place.hash: $(PART_DIR)/floorplan.odb $(PART_PLACE_IN) FORCE
	@$(call hash_inputs,$@,$(PART_DIR)/floorplan.odb $(PART_PLACE_IN),$(DONT_USE))

$(PART_DIR)/place.odb: $(PART_DIR)/place.hash
	@$(call run_layout,flow/$(PART)/place.tcl,$(PART_DIR)/logs/place.log,$(PART_ENV))

# Views for the top: an abstract and one Liberty a corner, each corner in a
# session of its own. They follow the latest stage named in PART_VIEWS_FROM.
PART_VIEWS_FROM ?= place
PART_VIEWS_IN := flow/lib.tcl flow/$(PART)/setup.tcl flow/$(PART)/views.tcl $(PART_SDC_ALL)
$(PART_DIR)/views.hash: $(PART_DIR)/$(PART_VIEWS_FROM).odb $(PART_VIEWS_IN) FORCE
	@$(call hash_inputs,$@,$(PART_DIR)/$(PART_VIEWS_FROM).odb $(PART_VIEWS_IN),$(PART_VIEWS_FROM))

$(PART_DIR)/views/$(PART).lef: $(PART_DIR)/views.hash
	@$(foreach corner,slow typical fast,$(call run_layout,flow/$(PART)/views.tcl,$(PART_DIR)/logs/views_$(corner).log, \
		$(PART_ENV) VIEWS_FROM=$(PART_VIEWS_FROM) VIEW_CORNER=$(corner));)

# Pictures of the placed and the routed partition, drawn by OpenROAD from the DEF
doc/images/$(PART)_placed.png: $(PART_DIR)/place.odb flow/picture.tcl
	@$(call draw_picture,$(PART_DIR),$(LEF_FILES),$@,700,place)

doc/images/$(PART)_routed.png: $(PART_DIR)/final.odb flow/picture.tcl
	@$(call draw_picture,$(PART_DIR),$(LEF_FILES),$@,700,final)

# Early sign-off on the placed DEF
part-early: $(PART_DIR)/place.odb
	signoff run signoff/$(PART).toml --early $(PART_DIR)/place.def --out build/signoff_early_part

part-clean:
	rm -rf $(PART_DIR)

# CLOCK TREE, ROUTING AND FINAL STAGES OF BOTH LEVELS
LAYOUT_LEF_part = $(LEF_FILES)
LAYOUT_LEF_top = $(TOP_LEF_FILES)
$(eval $(call route_stages,$(PART),part,PART_ENV,,,route))
$(eval $(call route_stages,$(TOP),top,TOP_ENV,$(PART_VIEW_LEF) $(PART_VIEW_SLOW) $(PART_VIEW_FAST),$(PART_DIR)/final.gds,eco))

# HELP
.PHONY: help
help:
	@echo "Partition flow: make part-synth part-floorplan part-place part-views part-picture part-early"
	@echo "Each stage saves its database under build/<design>/ and reruns only when its inputs change."
