# LAYOUT
# Stage databases and their DEF copies sit in build/LEVEL. Each stage reads the
# one before it, so make reruns a level from the first stage whose inputs changed.
PLATFORM_DIR ?= $(ASAP7_DIR)
PYTHON ?= python3
PLACE_THREADS ?= 8

# Pictures are drawn by OpenROAD itself, since the layout tool draws none. The
# top needs the larger picture before its cells are drawn at all.
OPENROAD ?= openroad
PICTURE_WIDTH_$(TOP) := 1000
PICTURE_WIDTH_$(LANE) := 480
PICTURE_RUN ?= QT_QPA_PLATFORM=offscreen $(OPENROAD) -threads $(THREADS) -no_splash -exit -log $(2) $(1)

LAYOUT_STAGES := 1_floorplan 2_pdn 3_scan 4_gplace 5_stitch 6_placed
LAYOUT_COMMON := flow/load.tcl
LANE_CORNERS := slow typical fast
LANE_VIEWS := $(LANE_DIR)/$(LANE).lef $(foreach corner,$(LANE_CORNERS),$(LANE_DIR)/$(LANE)_$(corner).lib)

# $(call layout_env,level,constraints)
layout_env = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) SDC=$(2)

# $(call layout_step,level,constraints,script,log)
define layout_step
@echo "layout: $(1) $(notdir $(basename $(4)))"
@$(call layout_env,$(1),$(2)) $(call PNR_RUN,$(3),$(4))
endef

# $(call layout_stages,level,constraints,netlist,floorplan inputs)
define layout_stages
$(BUILD)/$(1)/1_floorplan.odb: $(3) flow/floorplan.tcl flow/$(1).cfg.tcl flow/$(1).floorplan.tcl $(LAYOUT_COMMON) $(2) $(4)
	$$(call layout_step,$(1),$(2),flow/floorplan.tcl,$(BUILD)/$(1)/1_floorplan.log)

$(BUILD)/$(1)/2_pdn.odb: $(BUILD)/$(1)/1_floorplan.odb flow/pdn.tcl flow/$(1).pdn.tcl
	$$(call layout_step,$(1),$(2),flow/pdn.tcl,$(BUILD)/$(1)/2_pdn.log)

$(BUILD)/$(1)/3_scan.odb: $(BUILD)/$(1)/2_pdn.odb flow/scan_swap.tcl
	$$(call layout_step,$(1),$(2),flow/scan_swap.tcl,$(BUILD)/$(1)/3_scan.log)

$(BUILD)/$(1)/4_gplace.odb: $(BUILD)/$(1)/3_scan.odb flow/global_place.tcl
	$$(call layout_step,$(1),$(2),flow/global_place.tcl,$(BUILD)/$(1)/4_gplace.log)

$(BUILD)/$(1)/5_stitch.odb: $(BUILD)/$(1)/4_gplace.odb flow/scan_stitch.tcl
	$$(call layout_step,$(1),$(2),flow/scan_stitch.tcl,$(BUILD)/$(1)/5_stitch.log)

$(BUILD)/$(1)/6_placed.odb: $(BUILD)/$(1)/5_stitch.odb flow/detail_place.tcl flow/report_timing.tcl
	$$(call layout_step,$(1),$(2),flow/detail_place.tcl,$(BUILD)/$(1)/6_placed.log)

$(BUILD)/$(1)/ir_%.log: $(BUILD)/$(1)/%.odb flow/ir.tcl $(5)
	@echo "layout: $(1) IR drop at $$*"
	@CORNER=typical STAGE=$$* $(call layout_env,$(1),$(2)) $(call PNR_RUN,flow/ir.tcl,$$@)
	@grep -E "^(Net|Percentage drop)" $$@

doc/images/$(1).png: $(BUILD)/$(1)/6_placed.odb scripts/layout_picture.tcl
	@mkdir -p $$(@D)
	@PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$(6)" DEF=$(BUILD)/$(1)/6_placed.def WIDTH=$$(PICTURE_WIDTH_$(1)) IMAGE=$$@ \
	  $(call PICTURE_RUN,scripts/layout_picture.tcl,$(BUILD)/$(1)/picture.log) > /dev/null \
	  || { tail -n 20 $(BUILD)/$(1)/picture.log; exit 1; }
endef

$(eval $(call layout_stages,$(LANE),$(LANE_SDC_FUNC),$(LANE_NETLIST),,,))
$(eval $(call layout_stages,$(TOP),$(TOP_SDC_FUNC),$(TOP_NETLIST),$(LANE_VIEWS) $(LANE_DIR)/outline.rpt flow/$(TOP).macros.tcl,$(TOP_DIR)/bumps.toml,$(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(LANE_DIR)/$(LANE).lef))

$(TOP_DIR)/4_gplace.odb $(TOP_DIR)/6_placed.odb: THREADS = $(PLACE_THREADS)
$(LANE_DIR)/outline.rpt: $(LANE_DIR)/1_floorplan.odb
$(TOP_DIR)/6_placed.v: $(TOP_DIR)/6_placed.odb

# LANE VIEWS
# Each corner's timing view is written in a session of its own, the LEF with the slow one.
$(LANE_DIR)/$(LANE)_%.lib: $(LANE_DIR)/6_placed.odb flow/abstract.tcl
	@echo "layout: $(LANE) $* view"
	@CORNER=$* $(call layout_env,$(LANE),$(LANE_SDC_FUNC)) \
	  $(call PNR_RUN,flow/abstract.tcl,$(LANE_DIR)/abstract_$*.log)

$(LANE_DIR)/$(LANE).lef: $(LANE_DIR)/$(LANE)_slow.lib

# BUMPS
# The top's pads as sources for the IR runs, and as a [power] table for sign-off.
$(TOP_DIR)/bumps.toml: $(TOP_DIR)/2_pdn.odb scripts/bump_sources.py
	$(PYTHON) scripts/bump_sources.py $(TOP_DIR)/2_pdn.def --out $(TOP_DIR)/bumps

# CHECKS
FLOORPLAN_CHECK = $(PYTHON) scripts/check_floorplan.py --platform $(PLATFORM_DIR)

.PHONY: layout-lane layout-top lane-views ir pictures check-floorplan
layout-lane: $(LANE_DIR)/6_placed.odb lane-views
layout-top: $(TOP_DIR)/6_placed.odb
lane-views: $(LANE_VIEWS)
ir: $(LANE_DIR)/ir_6_placed.log $(TOP_DIR)/ir_2_pdn.log $(TOP_DIR)/ir_6_placed.log
pictures: doc/images/$(LANE).png doc/images/$(TOP).png

check-floorplan: $(LANE_DIR)/6_placed.odb $(TOP_DIR)/6_placed.odb
	$(FLOORPLAN_CHECK) --level $(LANE) --build $(LANE_DIR)
	$(FLOORPLAN_CHECK) --level $(TOP) --build $(TOP_DIR)

# FOR THE PROJECT MAKEFILE
LAYOUT_ALL := layout-lane layout-top
CI_LAYOUT := $(TOP_DIR)/6_placed.odb
TOP_PLACED_NETLIST := $(TOP_DIR)/6_placed.v
TOP_PLACED_DEF := $(TOP_DIR)/6_placed.def
CI_SETTINGS_CHECK := check-floorplan
SIGNOFF_SCRIPTS := check-floorplan
