# TOP LEVEL
TOP := vlrb_top
TOP_DIR := build/$(TOP)
TOP_RTL := rtl/vlrb_top.sv rtl/link_rx.sv rtl/skid_queue.sv rtl/xbar.sv rtl/slot_ctrl.sv \
	rtl/release_ctrl.sv rtl/apb_regs.sv rtl/vlrb_sram_64x256.sv rtl/vlrb_sram_64x21.sv \
	rtl/vlrb_clock_gate.sv rtl/vlrb_sync.sv rtl/vlrb_reset_sync.sv
TOP_SDC_FUNC := constraints/$(TOP).func.sdc
TOP_SDC_SHIFT := constraints/$(TOP).shift.sdc
TOP_SDC_ALL := $(wildcard constraints/$(TOP).*.sdc)

# The partitions stand in as hardened macros, by their abstract and slow view.
TOP_BLOCK := vlrb_part
TOP_BLOCK_VIEWS ?= build/$(TOP_BLOCK)/views
PART_VIEW_LEF ?= $(TOP_BLOCK_VIEWS)/$(TOP_BLOCK).lef
PART_VIEW_SLOW ?= $(TOP_BLOCK_VIEWS)/$(TOP_BLOCK)_slow.lib
PART_VIEW_FAST ?= $(TOP_BLOCK_VIEWS)/$(TOP_BLOCK)_fast.lib
PART_VIEW_TYPICAL ?= $(TOP_BLOCK_VIEWS)/$(TOP_BLOCK)_typical.lib
TOP_LEF_FILES = $(LEF_FILES) $(PART_VIEW_LEF)
TOP_LIB_SLOW = $(LIB_SLOW) $(PART_VIEW_SLOW)
TOP_LIB_FAST = $(LIB_FAST) $(PART_VIEW_FAST)
TOP_LIB_TYPICAL = $(LIB_TYPICAL) $(PART_VIEW_TYPICAL)

TOP_ENV = PLATFORM_DIR='$(PLATFORM_DIR)' LEF_FILES='$(TOP_LEF_FILES)' LIB_SLOW='$(TOP_LIB_SLOW)' LIB_FAST='$(TOP_LIB_FAST)' \
	LIB_TYPICAL='$(TOP_LIB_TYPICAL)' \
	DONT_USE='$(DONT_USE)' BUILD_DIR=$(TOP_DIR) DESIGN=$(TOP) FLOW_DIR=flow \
	SDC_FUNC=$(TOP_SDC_FUNC) SDC_SHIFT=$(TOP_SDC_SHIFT) NETLIST=$(TOP_DIR)/synth.v

.PHONY: top-synth top-floorplan top-place top-groute top-views top-picture top-early top-clean
top-synth: $(TOP_DIR)/synth.v
top-floorplan: $(TOP_DIR)/floorplan.odb
top-place: $(TOP_DIR)/place.odb
top-groute: $(TOP_DIR)/groute.odb
top-views: $(TOP_DIR)/views/$(TOP).lef
top-picture: doc/images/$(TOP)_placed.png doc/images/$(TOP)_routed.png

# Synthesis, partitions as black boxes. The reset synchronizers need the flop
# with an asynchronous clear, which the partition never uses.
TOP_SYNTH_DONT_USE = $(filter-out DFFASRHQN*,$(DONT_USE))

$(TOP_DIR)/synth.hash: $(TOP_RTL) $(TOP_SDC_ALL) tools/synth.tcl $(PART_VIEW_LEF) $(PART_VIEW_SLOW) FORCE
	@$(call hash_inputs,$@,$(TOP_RTL) $(TOP_SDC_ALL) tools/synth.tcl $(PART_VIEW_LEF) $(PART_VIEW_SLOW),$(TOP_LIB_SLOW) $(DONT_USE))

$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.hash
	$(call run_synthesis,$(TOP_DIR)/logs/synth.log,SYNTH_TOP=$(TOP) SYNTH_FILES='$(TOP_RTL)' \
		SYNTH_SDC=$(TOP_SDC_FUNC) SYNTH_LIBS='$(TOP_LIB_SLOW)' SYNTH_LEFS='$(TOP_LEF_FILES)' \
		SYNTH_BLACKBOXES=$(TOP_BLOCK) SYNTH_DONT_USE='$(TOP_SYNTH_DONT_USE)' SYNTH_NETLIST=$@ SYNTH_REPORTS=$(TOP_DIR)/reports)

# Floorplan, pins, taps, power grid and the scan swap
# The partition's abstract is copied into the database here, so its content
# counts as an input of the floorplan.
TOP_FLOORPLAN_IN := flow/lib.tcl flow/$(TOP)/setup.tcl flow/$(TOP)/floorplan.tcl flow/$(TOP)/pdn.tcl \
	flow/scan_swap.tcl $(TOP_SDC_ALL) $(PART_VIEW_LEF) $(PART_VIEW_SLOW)
$(TOP_DIR)/floorplan.hash: $(TOP_DIR)/synth.v $(TOP_FLOORPLAN_IN) FORCE
	@$(call hash_inputs,$@,$(TOP_DIR)/synth.v $(TOP_FLOORPLAN_IN),$(TOP_LEF_FILES))

$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/floorplan.hash
	@$(call run_layout,flow/$(TOP)/floorplan.tcl,$(TOP_DIR)/logs/floorplan.log,$(TOP_ENV))

# Placement, scan stitching and timing repair at the slow corner
TOP_PLACE_IN := flow/lib.tcl flow/$(TOP)/setup.tcl flow/$(TOP)/place.tcl flow/scan_stitch.tcl $(TOP_SDC_ALL)
$(TOP_DIR)/place.hash: $(TOP_DIR)/floorplan.odb $(TOP_PLACE_IN) FORCE
	@$(call hash_inputs,$@,$(TOP_DIR)/floorplan.odb $(TOP_PLACE_IN),)

$(TOP_DIR)/place.odb: $(TOP_DIR)/place.hash
	@$(call run_layout,flow/$(TOP)/place.tcl,$(TOP_DIR)/logs/place.log,$(TOP_ENV))

# Trial global route of the placed floorplan, with the overflow over the skid macro rows
TOP_GROUTE_IN := flow/lib.tcl flow/$(TOP)/setup.tcl flow/$(TOP)/groute.tcl
$(TOP_DIR)/groute.hash: $(TOP_DIR)/place.odb $(TOP_GROUTE_IN) FORCE
	@$(call hash_inputs,$@,$(TOP_DIR)/place.odb $(TOP_GROUTE_IN),)

$(TOP_DIR)/groute.odb: $(TOP_DIR)/groute.hash
	@$(call run_layout,flow/$(TOP)/groute.tcl,$(TOP_DIR)/logs/groute.log,$(TOP_ENV))

# Pictures of the placed and the routed top, drawn by OpenROAD from the DEF
doc/images/$(TOP)_placed.png: $(TOP_DIR)/place.odb flow/picture.tcl
	@$(call draw_picture,$(TOP_DIR),$(TOP_LEF_FILES),$@,900,place)

doc/images/$(TOP)_routed.png: $(TOP_DIR)/final.odb flow/picture.tcl
	@$(call draw_picture,$(TOP_DIR),$(TOP_LEF_FILES),$@,900,final)

# The trial route's overflow drawn over the placed cells and macros
.PHONY: top-congestion-map
top-congestion-map: $(TOP_DIR)/congestion.png

$(TOP_DIR)/congestion.png: $(TOP_DIR)/groute.odb flow/congestion_map.py
	python3 flow/congestion_map.py --def $(TOP_DIR)/place.def --lef $(TOP_LEF_FILES) \
		--report $(TOP_DIR)/reports/groute_congestion.rpt --png $@

# Early sign-off on the placed DEF
top-early: $(TOP_DIR)/place.odb
	signoff run signoff/$(TOP).toml --early $(TOP_DIR)/place.def --out build/signoff_early_top

top-clean:
	rm -rf $(TOP_DIR)

# Views for the chip: an abstract and one Liberty a corner, each corner in a
# session of its own, from the final database.
TOP_VIEWS_IN := flow/lib.tcl flow/$(TOP)/setup.tcl flow/$(TOP)/views.tcl $(TOP_SDC_ALL)
$(TOP_DIR)/views.hash: $(TOP_DIR)/final.odb $(TOP_VIEWS_IN) FORCE
	@$(call hash_inputs,$@,$(TOP_DIR)/final.odb $(TOP_DIR)/final.spef $(TOP_VIEWS_IN),)

$(TOP_DIR)/views/$(TOP).lef: $(TOP_DIR)/views.hash
	@$(foreach corner,slow typical fast,$(call run_layout,flow/$(TOP)/views.tcl,$(TOP_DIR)/logs/views_$(corner).log, \
		$(TOP_ENV) VIEW_CORNER=$(corner));)
