# LAYOUT
# Stage databases and their DEF copies sit in build/LEVEL. Each stage reads the
# one before it, so make reruns a level from the first stage whose inputs changed.
PLATFORM_DIR ?= $(ASAP7_DIR)
PYTHON ?= python3

# Pictures are drawn by OpenROAD itself, since the layout tool draws none. Its
# viewer runs offscreen, because labels and highlights need it. Each picture is
# drawn at three times its width, where every cell is drawn, and scaled down.
OPENROAD ?= openroad
MAGICK ?= magick
PICTURE_WIDTH_$(TOP) := 900
PICTURE_WIDTH_$(LANE) := 640
PICTURE_DRAW_WIDTH_$(TOP) := 2700
PICTURE_DRAW_WIDTH_$(LANE) := 1920
PICTURE_MARK_$(TOP) := *_trunk_*
PICTURE_MARK_TEXT_$(TOP) := always-on trunk
PICTURE_SPARES := spare_*
PICTURE_SPARES_TEXT := spare groups
PICTURE_RUN ?= QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -threads $(TOOL_THREADS) -no_splash -exit -log $(2) $(1)

LAYOUT_STAGES := 1_floorplan 2_pdn 3_scan 4_gplace 4_spares 5_stitch 6_placed 7_cts 7_scan_order 8_repair 9_groute 10_route 11_eco 11_trim 12_final
LAYOUT_COMMON := flow/load.tcl
LANE_CORNERS := slow typical fast
LANE_VIEWS := $(LANE_DIR)/$(LANE).lef $(foreach corner,$(LANE_CORNERS),$(LANE_DIR)/$(LANE)_$(corner).lib)

# The top's clock cells are trimmed on the routed layout (11_trim) before it is finished; the
# lane is finished from its ECO stage.
FINISH_FROM_$(LANE) := 11_eco
FINISH_FROM_$(TOP) := 11_trim

# The chains of both levels are ordered again once the clock tree stands (7_scan_order), on the
# tree's arrivals, so repair starts from there.
REPAIR_FROM_$(LANE) := 7_scan_order
REPAIR_FROM_$(TOP) := 7_scan_order

# $(call layout_env,level,constraints)
layout_env = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) SDC=$(2) REPAIR_FROM=$(REPAIR_FROM_$(1)) \
  FINISH_FROM=$(FINISH_FROM_$(1))

# $(call layout_step,level,constraints,script,log)
define layout_step
@echo "layout: $(1) $(notdir $(basename $(4)))"
@$(call layout_env,$(1),$(2)) $(call PNR_RUN,$(3),$(4))
endef

# Each stage's scripts and other inputs are summed into a stamp (scripts/stamp), which changes only
# with their content. The databases pass on by date, so a stage that runs again redoes the rest.
# $(call layout_stage,level,constraints,stage,script,database before,inputs)
define layout_stage
$(BUILD)/$(1)/$(3).sum: $(6) FORCE
	@$$(STAMP) $$@ $(6) -- $(TOOL_THREADS)

$(BUILD)/$(1)/$(3).odb: $(5) $(BUILD)/$(1)/$(3).sum
	$$(call layout_step,$(1),$(2),$(4),$(BUILD)/$(1)/$(3).log)
endef

# $(call layout_stages,level,constraints,netlist,floorplan inputs)
define layout_stages
$(call layout_stage,$(1),$(2),1_floorplan,flow/floorplan.tcl,,$(3) flow/floorplan.tcl flow/$(1).cfg.tcl flow/$(1).floorplan.tcl $(LAYOUT_COMMON) $(2) $(4))
$(call layout_stage,$(1),$(2),2_pdn,flow/pdn.tcl,$(BUILD)/$(1)/1_floorplan.odb,flow/pdn.tcl flow/$(1).pdn.tcl)
$(call layout_stage,$(1),$(2),3_scan,flow/scan_swap.tcl,$(BUILD)/$(1)/2_pdn.odb,flow/scan_swap.tcl)
$(call layout_stage,$(1),$(2),4_gplace,flow/global_place.tcl,$(BUILD)/$(1)/3_scan.odb,flow/global_place.tcl $(wildcard flow/$(1).place.tcl) flow/$(1).cfg.tcl)
$(call layout_stage,$(1),$(2),4_spares,flow/spares.tcl,$(BUILD)/$(1)/4_gplace.odb,flow/spares.tcl flow/$(1).cfg.tcl)
$(call layout_stage,$(1),$(2),5_stitch,flow/scan_stitch.tcl,$(BUILD)/$(1)/4_spares.odb,flow/scan_stitch.tcl)
$(call layout_stage,$(1),$(2),6_placed,flow/detail_place.tcl,$(BUILD)/$(1)/5_stitch.odb,flow/detail_place.tcl flow/report_timing.tcl)
$(call layout_stage,$(1),$(2),7_cts,flow/clock_tree.tcl,$(BUILD)/$(1)/6_placed.odb,flow/clock_tree.tcl flow/clock_procs.tcl flow/clock_leaves.tcl flow/clock_trunk.tcl flow/$(1).route.cfg.tcl $(PNR_HOOKS))
$(call layout_stage,$(1),$(2),8_repair,flow/repair.tcl,$(BUILD)/$(1)/$(REPAIR_FROM_$(1)).odb,flow/repair.tcl flow/$(1).route.cfg.tcl $(PNR_HOOKS))
$(call layout_stage,$(1),$(2),9_groute,flow/global_route.tcl,$(BUILD)/$(1)/8_repair.odb,flow/global_route.tcl flow/$(1).route.cfg.tcl)
$(call layout_stage,$(1),$(2),10_route,flow/detail_route.tcl,$(BUILD)/$(1)/9_groute.odb,flow/detail_route.tcl $(PNR_HOOKS))
$(call layout_stage,$(1),$(2),11_eco,flow/eco.tcl,$(BUILD)/$(1)/10_route.odb,flow/eco.tcl flow/$(1).route.cfg.tcl $(PNR_HOOKS))
$(call layout_stage,$(1),$(2),12_final,flow/finish.tcl,$(BUILD)/$(1)/$(FINISH_FROM_$(1)).odb,flow/finish.tcl flow/$(1).route.cfg.tcl $(PNR_HOOKS))

$(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.spef: $(BUILD)/$(1)/12_final.odb ;

$(BUILD)/$(1)/gds.sum: $(6) $(7) FORCE
	@$$(STAMP) $$@ scripts/def_to_gds.py $(6) $(7)

# The macros' LEF views give the reader their sizes, without which a flipped macro is placed off its site.
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/12_final.odb $(BUILD)/$(1)/gds.sum
	@echo "layout: $(1) GDS"
	@$(GDS_RUN) $(BUILD)/$(1)/final.def $$@ --top $(1) $(addprefix --lef ,$(6)) $(addprefix --cells ,$(GDS_CELLS) $(7)) > $(BUILD)/$(1)/gds.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(1)/gds.log; exit 1; }

$(BUILD)/$(1)/ir_%.log: $(BUILD)/$(1)/%.odb flow/ir.tcl $(5)
	@echo "layout: $(1) IR drop at $$*"
	@CORNER=typical STAGE=$$* $(call layout_env,$(1),$(2)) $(call PNR_RUN,flow/ir.tcl,$$@)
	@grep -E "^(Net|Percentage drop)" $$@

# The pictures are of the final layout. Where pngquant is installed they are cut to 24 colours
# without dithering, which keeps each committed file well under 100 kB and the text black.
# The second picture marks the spare cells alone, because they lie all over the die.
doc/images/$(1).png: PICTURE_MARKS = MARK_PATTERN='$$(PICTURE_MARK_$(1))' MARK_TEXT='$$(PICTURE_MARK_TEXT_$(1))'
doc/images/$(1)_spares.png: PICTURE_MARKS = SECOND_MARK_PATTERN='$$(PICTURE_SPARES)' SECOND_MARK_TEXT='$$(PICTURE_SPARES_TEXT)'
doc/images/$(1).png doc/images/$(1)_spares.png: $(BUILD)/$(1)/12_final.odb scripts/layout_picture.tcl
	@mkdir -p $$(@D)
	@PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$(6)" DEF=$(BUILD)/$(1)/final.def IMAGE=$$@ \
	  WIDTH=$$(PICTURE_WIDTH_$(1)) DRAW_WIDTH=$$(PICTURE_DRAW_WIDTH_$(1)) $$(PICTURE_MARKS) \
	  $(call PICTURE_RUN,scripts/layout_picture.tcl,$(BUILD)/$(1)/picture_$$(@F:.png=).log) > /dev/null 2>&1 \
	  || { tail -n 20 $(BUILD)/$(1)/picture_$$(@F:.png=).log; exit 1; }
	@$(MAGICK) $$@ -resize $$(PICTURE_WIDTH_$(1))x $$@
	@if command -v pngquant > /dev/null; then pngquant 24 --speed 1 --nofs --force --output $$@ -- $$@; fi
endef

# GDS
# KLayout streams each level with the platform's layer map and keeps the cells as instances. The
# memories have no layout of their own and stay empty, as black boxes.
GDS_CELLS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
GDS_RUN = $(KLAYOUT_PYTHON) scripts/def_to_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
  $(addprefix --lef ,$(GDS_LEFS)) --allow-empty 'fake(ram|regfile)_.*'
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

$(eval $(call layout_stages,$(LANE),$(LANE_SDC_FUNC),$(LANE_NETLIST),,,,))
$(eval $(call layout_stages,$(TOP),$(TOP_SDC_FUNC),$(TOP_NETLIST),$(LANE_VIEWS) $(LANE_DIR)/outline.rpt flow/$(TOP).macros.tcl flow/$(TOP).pins,$(TOP_DIR)/bumps.toml,$(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(LANE_DIR)/$(LANE).lef,$(LANE_DIR)/final.gds))

$(eval $(call layout_stage,$(LANE),$(LANE_SDC_FUNC),7_scan_order,flow/scan_order.tcl,$(LANE_DIR)/7_cts.odb,flow/scan_order.tcl flow/$(LANE).route.cfg.tcl))
$(eval $(call layout_stage,$(TOP),$(TOP_SDC_FUNC),7_scan_order,flow/scan_order.tcl,$(TOP_DIR)/7_cts.odb,flow/scan_order.tcl flow/$(TOP).route.cfg.tcl))

$(eval $(call layout_stage,$(TOP),$(TOP_SDC_FUNC),11_trim,flow/clock_trim.tcl,$(TOP_DIR)/11_eco.odb,flow/clock_trim.tcl $(TOP_DIR)/trim/swaps.tsv))

$(LANE_DIR)/outline.rpt: $(LANE_DIR)/1_floorplan.odb
$(TOP_DIR)/6_placed.v: $(TOP_DIR)/6_placed.odb

# CLOCK TRIM
# On the routed top, clock cells take another threshold-voltage flavour of the same footprint and
# pin shapes (flow/trim_arrivals.tcl, scripts/clock_trim.py, flow/clock_trim.tcl), where that
# narrows the spread of the register arrivals at SS and keeps every scan neighbour step at FF
# within TRIM_NEIGHBOUR_AIM_PS. Each choice is judged on the wires as sign-off extracts them and
# with the lanes flat, so the trim needs no placement and no routing. The hold slack at FF and the
# setup slack at SS may not fall below their floors where they lay above them. The swaps are then
# timed again, and the stage fails if a figure came out worse than foreseen.
TRIM_DIR := $(TOP_DIR)/trim
TRIM_MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(LANE_DIR)/$(LANE).lef
TRIM_NEIGHBOUR_AIM_PS ?= 6.5
TRIM_HOLD_FLOOR_PS ?= 3.0
TRIM_SETUP_FLOOR_PS ?= 5.0
TRIM_SLEW_AIM_PS ?= 58
TRIM_MAX_SWAPS ?= 60
TRIM_ENV = PLATFORM_DIR=$(PLATFORM_DIR) TRIM_NETLIST=$(TRIM_DIR)/$(TOP).v TRIM_SPEF=$(TRIM_DIR)/$(TOP).spef \
  TRIM_LANE_NETLIST=$(LANE_HANDOFF_DIR)/$(LANE).v TRIM_LANE_SPEF=$(LANE_PARASITICS) TRIM_LANE_MODULE=$(LANE)
TRIM_INPUTS := $(TRIM_DIR)/$(TOP).spef $(LANE_PARASITICS) flow/trim_arrivals.tcl
TRIM_TIMED := func_slow func_typical func_fast shift_slow shift_typical shift_fast

$(TRIM_DIR)/$(TOP).spef: $(TOP_DIR)/11_eco.odb scripts/handoff_layout.tcl $(LANE_DIR)/$(LANE).lef
	@echo "layout: $(TOP) wires of the ECO stage as sign-off extracts them"
	@rm -rf $(TRIM_DIR) && mkdir -p $(TRIM_DIR)/before $(TRIM_DIR)/after
	@PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=$(TOP) HANDOFF_DIR=$(TRIM_DIR) DEF=$(TOP_DIR)/11_eco.def MACRO_LEFS='$(TRIM_MACRO_LEFS)' \
	  $(call OPEN_RUN,$(OPENROAD) -threads $(TOOL_THREADS) -no_splash -exit scripts/handoff_layout.tcl,$(TRIM_DIR)/extract.log)

$(TRIM_DIR)/$(TOP).v: $(TRIM_DIR)/$(TOP).spef ;

# Arrivals and the flavours' trials at SS and FF, and the paths under a margin in each mode
$(TRIM_DIR)/before/arrivals_%.tsv: $(TRIM_INPUTS)
	@echo "layout: $(TOP) clock trim, arrivals at $*"
	@$(TRIM_ENV) TRIM_OUT=$(@D) TRIM_SDC=$(TOP_SDC_FUNC) TRIM_CORNER=$(if $(filter SS,$*),slow,fast) \
	  $(call PNR_RUN,flow/trim_arrivals.tcl,$(@D)/arrivals_$*.log)

$(TRIM_DIR)/before/paths_%.tsv: $(TRIM_INPUTS)
	@$(TRIM_ENV) TRIM_OUT=$(@D) TRIM_MODE=$(word 1,$(subst _, ,$*)) TRIM_SDC=constraints/$(TOP)_$(word 1,$(subst _, ,$*)).sdc \
	  TRIM_CORNER=$(if $(filter SS,$(word 2,$(subst _, ,$*))),slow,fast) \
	  TRIM_TIMING=$(if $(filter SS,$(word 2,$(subst _, ,$*))),30,15) $(call PNR_RUN,flow/trim_arrivals.tcl,$(@D)/paths_$*.log)

$(TRIM_DIR)/swaps.tsv: $(foreach tag,SS FF,$(TRIM_DIR)/before/arrivals_$(tag).tsv) \
  $(foreach file,func_FF shift_FF func_SS,$(TRIM_DIR)/before/paths_$(file).tsv) scripts/clock_trim.py \
  $(TOP_DIR)/scan_chains.tsv $(LANE_DIR)/scan_chains.tsv
	@echo "layout: $(TOP) clock trim, choosing swaps"
	@$(PYTHON) scripts/clock_trim.py --arrivals-ss $(TRIM_DIR)/before/arrivals_SS.tsv --arrivals-ff $(TRIM_DIR)/before/arrivals_FF.tsv \
	  --candidates-ss $(TRIM_DIR)/before/candidates_SS.tsv --candidates-ff $(TRIM_DIR)/before/candidates_FF.tsv \
	  --below $(TRIM_DIR)/before/below_SS.tsv --hold-paths $(TRIM_DIR)/before/paths_func_FF.tsv $(TRIM_DIR)/before/paths_shift_FF.tsv \
	  --setup-paths $(TRIM_DIR)/before/paths_func_SS.tsv --chains $(TOP_DIR)/scan_chains.tsv --lane-chains $(LANE_DIR)/scan_chains.tsv \
	  --designed-arrival-ps $(CLOCK_DESIGNED_ARRIVAL_PS) --neighbour-aim $(TRIM_NEIGHBOUR_AIM_PS) --hold-floor $(TRIM_HOLD_FLOOR_PS) \
	  --setup-floor $(TRIM_SETUP_FLOOR_PS) --max-slew $(TRIM_SLEW_AIM_PS) --max-swaps $(TRIM_MAX_SWAPS) \
	  --foreseen $(TRIM_DIR)/foreseen.txt --swaps $@ > $(TRIM_DIR)/choice.log || { tail -n 20 $(TRIM_DIR)/choice.log; exit 1; }
	@tail -n 1 $(TRIM_DIR)/choice.log

# The swaps timed again: arrivals at SS and FF, and the worst slack in each mode at each corner,
# against the figures foreseen and the untrimmed slack.
$(TRIM_DIR)/after/arrivals_%.tsv: $(TRIM_DIR)/swaps.tsv $(TRIM_INPUTS)
	@$(TRIM_ENV) TRIM_OUT=$(@D) TRIM_SWAPS=$< TRIM_SDC=$(TOP_SDC_FUNC) TRIM_CORNER=$(if $(filter SS,$*),slow,fast) \
	  $(call PNR_RUN,flow/trim_arrivals.tcl,$(@D)/arrivals_$*.log)

$(TRIM_DIR)/before/slack_%.log: $(TRIM_INPUTS)
	@mkdir -p $(@D)/slack
	@$(TRIM_ENV) TRIM_OUT=$(@D)/slack TRIM_MODE=$(word 1,$(subst _, ,$*)) TRIM_SDC=constraints/$(TOP)_$(word 1,$(subst _, ,$*)).sdc \
	  TRIM_CORNER=$(word 2,$(subst _, ,$*)) TRIM_TIMING=0 $(call PNR_RUN,flow/trim_arrivals.tcl,$@)

$(TRIM_DIR)/after/slack_%.log: $(TRIM_DIR)/swaps.tsv $(TRIM_INPUTS)
	@mkdir -p $(@D)/slack
	@$(TRIM_ENV) TRIM_OUT=$(@D)/slack TRIM_SWAPS=$< TRIM_MODE=$(word 1,$(subst _, ,$*)) \
	  TRIM_SDC=constraints/$(TOP)_$(word 1,$(subst _, ,$*)).sdc \
	  TRIM_CORNER=$(word 2,$(subst _, ,$*)) TRIM_TIMING=0 $(call PNR_RUN,flow/trim_arrivals.tcl,$@)

$(TRIM_DIR)/verified: $(foreach tag,SS FF,$(TRIM_DIR)/after/arrivals_$(tag).tsv) \
  $(foreach side,before after,$(foreach timed,$(TRIM_TIMED),$(TRIM_DIR)/$(side)/slack_$(timed).log))
	@echo "layout: $(TOP) clock trim, timed again"
	@$(PYTHON) scripts/clock_trim.py --verify --arrivals-ss $(TRIM_DIR)/after/arrivals_SS.tsv --arrivals-ff $(TRIM_DIR)/after/arrivals_FF.tsv \
	  --chains $(TOP_DIR)/scan_chains.tsv --lane-chains $(LANE_DIR)/scan_chains.tsv --designed-arrival-ps $(CLOCK_DESIGNED_ARRIVAL_PS) \
	  --neighbour-aim $(TRIM_NEIGHBOUR_AIM_PS) --hold-floor $(TRIM_HOLD_FLOOR_PS) --setup-floor $(TRIM_SETUP_FLOOR_PS) \
	  --foreseen $(TRIM_DIR)/foreseen.txt --slack-before $(TRIM_DIR)/before/slack_*.log --slack-after $(TRIM_DIR)/after/slack_*.log \
	  > $(TRIM_DIR)/verify.log || { cat $(TRIM_DIR)/verify.log; exit 1; }
	@cat $(TRIM_DIR)/verify.log
	@touch $@

$(TOP_DIR)/11_trim.odb: $(TRIM_DIR)/verified

# LANE VIEWS
# Each corner's timing view is written in a session of its own from the final layout, the LEF with the slow one.
# The wires are extracted from the final DEF as sign-off extracts them, by the open tools, and the same
# netlist and parasitics go into the hand-off. This needs no sign-off run, which reads the views.
LANE_HANDOFF_DIR := $(LANE_DIR)/handoff
LANE_PARASITICS := $(LANE_HANDOFF_DIR)/$(LANE).spef

$(LANE_PARASITICS): $(LANE_DIR)/final.def scripts/handoff_layout.tcl
	@echo "layout: $(LANE) netlist and parasitics as sign-off extracts them"
	@mkdir -p $(@D)
	@PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=$(LANE) HANDOFF_DIR=$(@D) DEF=$< MACRO_LEFS='' \
	  $(call OPEN_RUN,$(OPENROAD) -threads $(TOOL_THREADS) -no_splash -exit scripts/handoff_layout.tcl,$(LANE_DIR)/handoff_layout.log)

$(LANE_HANDOFF_DIR)/$(LANE).v: $(LANE_PARASITICS) ;

# The lane's views time the inputs of a gate as the router does by default, which agrees best with
# the flat lane. LANE_VIEWS_INPUTS_ALONE=1 times each input alone instead, for the record run of a
# top built on such views.
LANE_VIEWS_INPUTS_ALONE ?= 0

$(LANE_DIR)/abstract.sum: FORCE
	@$(STAMP) $@ flow/abstract.tcl $(PNR_HOOKS) -- $(TOOL_THREADS) $(LANE_VIEWS_INPUTS_ALONE)

$(LANE_DIR)/$(LANE)_%.lib: $(LANE_DIR)/12_final.odb $(LANE_PARASITICS) $(LANE_DIR)/abstract.sum
	@echo "layout: $(LANE) $* view"
	@CORNER=$* PARASITICS=$(LANE_PARASITICS) INPUTS_ALONE=$(LANE_VIEWS_INPUTS_ALONE) $(call layout_env,$(LANE),$(LANE_SDC_FUNC)) \
	  $(call PNR_RUN,flow/abstract.tcl,$(LANE_DIR)/abstract_$*.log)

$(LANE_DIR)/$(LANE).lef: $(LANE_DIR)/$(LANE)_slow.lib

# BUMPS
# The top's pads as sources for the IR runs, and as a [power] table for sign-off.
$(TOP_DIR)/bumps.toml: $(TOP_DIR)/2_pdn.odb scripts/bump_sources.py
	$(PYTHON) scripts/bump_sources.py $(TOP_DIR)/2_pdn.def --out $(TOP_DIR)/bumps

# A check or stage that fails leaves no result behind, so make runs it again.
.DELETE_ON_ERROR:

# CHECKS
FLOORPLAN_CHECK = $(PYTHON) scripts/check_floorplan.py --platform $(PLATFORM_DIR)

# Clock slew on every pin of the final trees, in each mode and at each corner, against the kit's
# sign-off limit and any clock path limit in the SDC.
CLOCK_SLEW_LIMIT ?= 60
CLOCK_CORNERS := slow typical fast
CLOCK_SLEW_LOGS := $(foreach level,$(LANE) $(TOP),$(foreach mode,func shift,$(foreach corner,$(CLOCK_CORNERS),$(BUILD)/$(level)/clock_slew_$(mode)_$(corner).log)))

define clock_slew_check
$(BUILD)/$(1)/clock_slew_$(2)_%.log: $(BUILD)/$(1)/12_final.odb constraints/$(1)_$(2).sdc scripts/clock_slew.tcl
	@CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) CORNER=$$* $$(call layout_env,$(1),constraints/$(1)_$(2).sdc) \
	  $$(call PNR_RUN,scripts/clock_slew.tcl,$$@)
	@grep "^CLOCK SLEW: $(1)_$(2)" $$@
endef
$(foreach level,$(LANE) $(TOP),$(foreach mode,func shift,$(eval $(call clock_slew_check,$(level),$(mode)))))

.PHONY: layout-lane layout-top lane-views ir pictures check-floorplan check-clock-slew
layout-lane: $(LANE_DIR)/final.gds lane-views
layout-top: $(TOP_DIR)/final.gds
lane-views: $(LANE_VIEWS)
ir: $(LANE_DIR)/ir_6_placed.log $(TOP_DIR)/ir_2_pdn.log $(TOP_DIR)/ir_6_placed.log
pictures: $(foreach level,$(LANE) $(TOP),doc/images/$(level).png doc/images/$(level)_spares.png)

check-clock-slew: $(CLOCK_SLEW_LOGS)

# Each level's check writes a copy of its placed layout without the spare group whose loss leaves
# the widest gap, and the spare reach item must fail on that copy.
check-floorplan: $(LANE_DIR)/6_placed.odb $(TOP_DIR)/6_placed.odb
	$(FLOORPLAN_CHECK) --level $(LANE) --build $(LANE_DIR) --gap-def $(LANE_DIR)/6_placed_gap.def
	$(FLOORPLAN_CHECK) --level $(TOP) --build $(TOP_DIR) --gap-def $(TOP_DIR)/6_placed_gap.def
	@for level in $(LANE) $(TOP); do \
	  log=$(BUILD)/$$level/6_placed_gap.log; \
	  if $(FLOORPLAN_CHECK) --level $$level --build $(BUILD)/$$level --def $(BUILD)/$$level/6_placed_gap.def > $$log 2>&1; then \
	    echo "check-floorplan: $$level passed with a spare group removed"; exit 1; \
	  elif ! grep '^FAIL spare: reach' $$log; then \
	    echo "check-floorplan: $$level with a spare group removed failed on another item ($$log)"; exit 1; \
	  else echo "check-floorplan: $$level with a spare group removed fails the reach, as it must"; fi; \
	done

# FOR THE PROJECT MAKEFILE
LAYOUT_ALL := layout-lane layout-top
CI_LAYOUT := $(TOP_DIR)/6_placed.odb
TOP_PLACED_NETLIST := $(TOP_DIR)/6_placed.v
TOP_PLACED_DEF := $(TOP_DIR)/6_placed.def
CI_SETTINGS_CHECK := check-floorplan
SIGNOFF_SCRIPTS := check-floorplan check-clock-slew
