# THREADS sets how many jobs the sign-off command runs at once. Every tool that builds a result
# (synthesis, layout, equivalence, hand-off views, pictures and the own checks' timing runs) runs
# at TOOL_THREADS whatever THREADS says, because placement, routing and the equivalence search
# can give other results at another thread count. TOOL_THREADS is among the summed inputs of
# each synthesis, layout and equivalence stage, so that a stage built at another count is redone.
THREADS ?= 4
TOOL_THREADS := 8
export TOOL_THREADS
BUILD := build
TOP := stap
LANE := stap_cov_lane
LEVELS := $(LANE) $(TOP)
TOP_DIR := $(BUILD)/$(TOP)
LANE_DIR := $(BUILD)/$(LANE)
STAMP := scripts/stamp
SIGNOFF ?= signoff
PYTHON ?= python3
comma := ,

.DEFAULT_GOAL := all

include tools/tools.mk

# SOURCES
# The RTL lists of the design descriptions, in their order. Memory models
# there serve simulation only, since synthesis maps the macros by Liberty.
rtl_files = $(filter rtl/%,$(shell jq -r '.files[]' $(1)))
TOP_RTL := $(call rtl_files,design.json)
LANE_RTL := $(call rtl_files,designs/$(LANE).json)

# CONSTRAINTS
TOP_SDC_FUNC := constraints/$(TOP)_func.sdc
TOP_SDC_SHIFT := constraints/$(TOP)_shift.sdc
LANE_SDC_FUNC := constraints/$(LANE)_func.sdc
LANE_SDC_SHIFT := constraints/$(LANE)_shift.sdc

# NETLISTS
TOP_NETLIST := $(TOP_DIR)/synth.v
LANE_NETLIST := $(LANE_DIR)/synth.v

# Layout stages. The layout include sets LAYOUT_ALL (every result down to
# the hand-off views), CI_LAYOUT (the top through global placement with its
# checks), TOP_PLACED_NETLIST, TOP_PLACED_DEF and LANE_PLACED_DEF,
# CI_SETTINGS_CHECK and SIGNOFF_SCRIPTS.
-include flow/layout.mk

# The 1.3.1 ECO in eco/ and signoff/stap_refused.toml runs at the commit that declared release 1.3.1.
# The RTL now holds its function, so make leaves it out.

.PHONY: all synth synth-lane synth-top figures equiv equiv-synth equiv-placed model-check unit handoff handoff-check handoff-arcs \
  bumps bench mutants coverage early ci ci-layout ci-settings signoff clean FORCE
FORCE:

all: synth $(LAYOUT_ALL)

# SYNTHESIS
# Each stage reruns when the content of its inputs changes (scripts/stamp).
synth: synth-lane synth-top
synth-lane: $(LANE_NETLIST)
synth-top: $(TOP_NETLIST)

$(LANE_DIR)/synth.sum: FORCE
	@$(STAMP) $@ $(LANE_RTL) $(LANE_SDC_FUNC) tools/synth.tcl tools/tools.mk -- $(SYNTH_VTS) $(TOOL_THREADS)

$(LANE_NETLIST): $(LANE_DIR)/synth.sum
	@echo "synthesis: $(LANE)"
	@$(call SYNTH_RUN,$(LANE),$(LANE_RTL),$(LANE_SDC_FUNC),,$(LANE_DIR)/synth,$@)

# The lane is hardened on its own, so the top keeps it as a black box, timed
# by a model of the lane's netlist.
LANE_MODEL := $(LANE_DIR)/synth/$(LANE)_synth.lib

$(LANE_MODEL): $(LANE_NETLIST) $(LANE_SDC_FUNC) scripts/block_model.tcl
	@echo "timing model: $(LANE)"
	@MODEL_LIBS='$(SYNTH_CELL_LIBS)' MODEL_NETLIST=$(LANE_NETLIST) MODEL_TOP=$(LANE) \
	  MODEL_SDC=$(LANE_SDC_FUNC) MODEL_OUT=$@ $(call PNR_RUN,scripts/block_model.tcl,$(LANE_DIR)/synth/model.log)

$(TOP_DIR)/synth.sum: $(LANE_MODEL) FORCE
	@$(STAMP) $@ $(TOP_RTL) $(TOP_SDC_FUNC) $(LANE_MODEL) tools/synth.tcl tools/tools.mk -- $(SYNTH_VTS) $(TOOL_THREADS)

$(TOP_NETLIST): $(TOP_DIR)/synth.sum
	@echo "synthesis: $(TOP)"
	@$(call SYNTH_RUN,$(TOP),$(TOP_RTL),$(TOP_SDC_FUNC),$(LANE),$(TOP_DIR)/synth,$@,$(LANE_MODEL))

# Cells by threshold and unit, and gated flip-flops, of the whole block
figures: $(LANE_NETLIST) $(TOP_NETLIST)
	$(PYTHON) scripts/netlist_figures.py $(LANE_DIR)/synth/netlist.json
	$(PYTHON) scripts/netlist_figures.py $(TOP_DIR)/synth/netlist.json \
	  --block $(LANE)=$(LANE_DIR)/synth/netlist.json --max-slvt 25 --min-gated 92

# EQUIVALENCE
# The job template and its filling are in tools/tools.mk (equiv_job).

equiv: equiv-synth
equiv-synth: $(LANE_DIR)/equiv_synth/pass $(TOP_DIR)/equiv_synth/pass

$(LANE_DIR)/equiv_synth/pass: $(LANE_NETLIST) tools/equivalence/synth.yaml
	@echo "equivalence: $(LANE) synthesis against RTL"
	@rm -rf $(@D) && mkdir -p $(@D)/in
	@$(call REFERENCE_RUN,$(LANE),$(LANE_RTL),,$(@D)/in/ref.v) > $(@D)/reference.log 2>&1
	@cp $(LANE_NETLIST) $(@D)/in/net.v
	@cp -r $(LANE_DIR)/synth/hints $(@D)/in/hints
	@$(call equiv_job,tools/equivalence/synth.yaml,$(@D),$(LANE),'core_clk',on)
	@$(call EQUIV_RUN,$(@D),job.yaml)
	@touch $@

# Two clocks, so the control rule is off and crossings stay with sign-off.
$(TOP_DIR)/equiv_synth/pass: $(TOP_NETLIST) $(LANE_MODEL) tools/equivalence/synth.yaml
	@echo "equivalence: $(TOP) synthesis against RTL"
	@rm -rf $(@D) && mkdir -p $(@D)/in
	@$(call REFERENCE_RUN,$(TOP),$(TOP_RTL),$(LANE),$(@D)/in/ref.v) > $(@D)/reference.log 2>&1
	@cp $(TOP_NETLIST) $(LANE_MODEL) $(@D)/in/
	@mv $(@D)/in/$(notdir $(TOP_NETLIST)) $(@D)/in/net.v
	@cp -r $(TOP_DIR)/synth/hints $(@D)/in/hints
	@$(call equiv_job,tools/equivalence/synth.yaml,$(@D),$(TOP),'core_clk'$(comma) 'cfg_clk',off,$(LANE_MODEL))
	@$(call EQUIV_RUN,$(@D),job.yaml)
	@touch $@

# The placed top holds scan, so scan_en is held low and the scan outputs,
# which the RTL ties low, are taken off both sides.
equiv-placed: $(TOP_DIR)/equiv_placed/pass

$(TOP_DIR)/equiv_placed/pass: $(TOP_PLACED_NETLIST) $(LANE_MODEL) tools/equivalence/placed.yaml
	@test -n "$(TOP_PLACED_NETLIST)" || { echo "equivalence: no placed netlist of $(TOP)"; exit 1; }
	@echo "equivalence: $(TOP) placed netlist against RTL"
	@rm -rf $(@D) && mkdir -p $(@D)/in
	@$(call REFERENCE_RUN,$(TOP),$(TOP_RTL),$(LANE),$(@D)/in/ref.v,scan_out) > $(@D)/reference.log 2>&1
	@$(PYTHON) scripts/remove_outputs.py $(TOP) scan_out < $(TOP_PLACED_NETLIST) > $(@D)/in/net.v
	@cp $(LANE_MODEL) $(@D)/in/
	@cp -r $(TOP_DIR)/synth/hints $(@D)/in/hints
	@$(call equiv_job,tools/equivalence/placed.yaml,$(@D),$(TOP),'core_clk'$(comma) 'cfg_clk',off,$(LANE_MODEL))
	@$(call EQUIV_RUN,$(@D),job.yaml)
	@touch $@

# BUMPS
# Sign-off reads the top's bump table from a committed copy, and holds that
# copy equal to the one built from the power grid. make bumps renews it.
$(TOP_DIR)/stap_bumps.toml: $(TOP_DIR)/bumps.toml
	@{ echo "# Generated by make bumps from the top's power grid"; cat $<; } > $@

bumps: $(TOP_DIR)/stap_bumps.toml
	@cp $< signoff/stap_bumps.toml

# OWN CHECKS
# What the sign-off command does not measure, on the final netlists of both
# levels: scan shift through every chain, outputs known after reset, flat
# timing across the hierarchy, register skew and arrival, hold buffers by the
# end that they serve, the idle and quarter-load power ratios, the ungated
# clock power at idle, and the gated-flop and SLVT shares. The CHECK_
# variables point them at another top's files.
CHECKS_DIR ?= $(BUILD)/checks
CHECK_TOP_DIR ?= $(TOP_DIR)
CHECK_TOP_NETLIST ?= $(TOP_NETLIST)
CHECK_DESIGN ?= design.json
CHECK_SDC_DIR ?= constraints
CHECK_XPROP_BENCH ?= tests/xprop/stap_xprop_tb.sv
CHECK_SIGNOFF ?= $(BUILD)/signoff/$(TOP)
CHECK_SPARES_IN_USE ?=
TOP_FINAL := $(CHECK_TOP_DIR)/final.v $(CHECK_TOP_DIR)/final.spef
LANE_FINAL := $(LANE_DIR)/final.v $(LANE_DIR)/final.spef
OWN_CHECKS := scan-shift x-after-reset flat-timing register-skew hold-buffers power-ratio ungated-power figures-final
SIGNOFF_SCRIPTS += $(OWN_CHECKS)

.PHONY: $(OWN_CHECKS) setup-paths

scan-shift: $(CHECK_TOP_DIR)/final.v $(LANE_DIR)/final.v
	$(PYTHON) scripts/scan_shift.py --netlist $(CHECK_TOP_DIR)/final.v --lane-netlist $(LANE_DIR)/final.v \
	  --chains $(CHECK_TOP_DIR)/scan_chains.tsv --lane-chains $(LANE_DIR)/scan_chains.tsv \
	  --simulate $(SIM_NETLIST) $(addprefix --in-use ,$(CHECK_SPARES_IN_USE)) --out $(CHECKS_DIR)/scan

x-after-reset: $(CHECK_TOP_NETLIST) $(LANE_NETLIST) $(CHECK_TOP_DIR)/final.v $(LANE_DIR)/final.v
	$(PYTHON) scripts/x_after_reset.py --simulate $(SIM_NETLIST) --rtl $(CHECK_DESIGN) --bench $(CHECK_XPROP_BENCH) \
	  --netlist $(CHECK_TOP_NETLIST) $(LANE_NETLIST) --netlist $(CHECK_TOP_DIR)/final.v $(LANE_DIR)/final.v \
	  --out $(CHECKS_DIR)/xprop

# Flat timing reads the netlists and parasitics that sign-off wrote at each
# level, so that its slack compares with the top's sign-off. A sign-off folder
# of another layout than the one in the build stops it. Each lane port is then
# timed again through the lane's Liberty view, as the top's sign-off times it.
FLAT_TOP_SIGNOFF ?= $(CHECK_SIGNOFF)
FLAT_LANE_SIGNOFF ?= $(BUILD)/signoff/$(LANE)
FLAT_DIR := $(CHECKS_DIR)/flat

flat-timing: $(CHECK_TOP_DIR)/final.def $(LANE_DIR)/final.def
	@cmp -s $(CHECK_TOP_DIR)/final.def $(FLAT_TOP_SIGNOFF)/layout/final.def || \
	  { echo "flat_timing: FAIL $(FLAT_TOP_SIGNOFF) is not the sign-off of $(CHECK_TOP_DIR)/final.def"; exit 1; }
	@cmp -s $(LANE_DIR)/final.def $(FLAT_LANE_SIGNOFF)/layout/final.def || \
	  { echo "flat_timing: FAIL $(FLAT_LANE_SIGNOFF) is not the sign-off of $(LANE_DIR)/final.def"; exit 1; }
	@status=0; for mode in func shift; do for corner in slow fast; do \
	  tag=SS; test $$corner = fast && tag=FF; \
	  log=$(FLAT_DIR)/$${mode}_$$tag.log; rm -f $$log; \
	  PLATFORM_DIR=$(PLATFORM_DIR) FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	  FLAT_NETLIST=$(FLAT_TOP_SIGNOFF)/layout/final.v FLAT_SPEF=$(FLAT_TOP_SIGNOFF)/parasitics/$$tag.spef \
	  FLAT_LANE_NETLIST=$(FLAT_LANE_SIGNOFF)/layout/final.v FLAT_LANE_SPEF=$(FLAT_LANE_SIGNOFF)/parasitics/$$tag.spef \
	  FLAT_SDC=$(CHECK_SDC_DIR)/$(TOP)_$$mode.sdc FLAT_REPORTS=$(FLAT_DIR) \
	  $(PNR_TCL) scripts/flat_timing.tcl $$log > /dev/null || status=1; \
	  grep -h '^flat_timing' $$log || status=1; \
	  for kind in setup hold; do grep -q "^flat_timing: $$mode $$tag $$kind: worst slack" $$log || \
	    { echo "flat_timing: FAIL no $$kind slack for $$mode $$tag"; status=1; }; done; \
	  log=$(FLAT_DIR)/$${mode}_$${tag}_views.log; rm -f $$log; \
	  PLATFORM_DIR=$(PLATFORM_DIR) VIEWS_MODE=$$mode VIEWS_CORNER=$$corner \
	  VIEWS_NETLIST=$(FLAT_TOP_SIGNOFF)/layout/final.v VIEWS_SPEF=$(FLAT_TOP_SIGNOFF)/parasitics/$$tag.spef \
	  VIEWS_LANE_LEF=$(LANE_DIR)/$(LANE).lef VIEWS_LANE_LIB=$(LANE_DIR)/$(LANE)_$$corner.lib \
	  VIEWS_FLAT_PORTS=$(FLAT_DIR)/$${mode}_$${tag}_lane_ports.tsv VIEWS_SDC=$(CHECK_SDC_DIR)/$(TOP)_$$mode.sdc \
	  VIEWS_REPORTS=$(FLAT_DIR) $(PNR_TCL) scripts/lane_views.tcl $$log > /dev/null || status=1; \
	  grep -h '^lane_views' $$log || status=1; \
	done; done; exit $$status

# The worst setup paths at SS, flat and in the lane alone under its own SDC, each
# with the inputs of a gate timed switching together (the router's default, as
# the flat check times them) and alone (as sign-off times them), with and without
# the derates. SETUP_PATHS names pairs of pins, flat and in the lane, to report too.
SETUP_PATHS_DIR := $(CHECKS_DIR)/setup_paths
SETUP_PATHS_FLAT ?= u_lane0/conv_value[2]$$_DFFE_PP_/CLK u_lane0/mag[40]$$_DFFE_PP_/D
SETUP_PATHS_LANE ?= conv_value[2]$$_DFFE_PP_/CLK mag[40]$$_DFFE_PP_/D

setup-paths:
	@status=0; for level in flat lane; do for inputs in joint alone; do \
	  sdc=$(CHECK_SDC_DIR)/$(TOP)_func.sdc; named='$(SETUP_PATHS_FLAT)'; \
	  test $$level = lane && { sdc=$(LANE_SDC_FUNC); named='$(SETUP_PATHS_LANE)'; }; \
	  log=$(SETUP_PATHS_DIR)/$${level}_$$inputs.log; rm -f $$log; \
	  PLATFORM_DIR=$(PLATFORM_DIR) PNR_HOOKS=$(PNR_HOOKS) TRACE_LEVEL=$$level TRACE_INPUTS=$$inputs \
	  TRACE_TOP_SIGNOFF=$(FLAT_TOP_SIGNOFF) TRACE_LANE_SIGNOFF=$(FLAT_LANE_SIGNOFF) TRACE_SDC=$$sdc \
	  TRACE_PATHS="$$named" TRACE_REPORTS=$(SETUP_PATHS_DIR) \
	  $(PNR_TCL) scripts/setup_paths.tcl $$log > /dev/null || status=1; \
	  grep -h '^setup_paths' $$log || status=1; \
	done; done; exit $$status

# Register skew and arrival read the same sign-off files as flat timing, with
# the derates taken off. The skew and mean limits are the specification's at
# SS, the scan neighbour limit its own at FF. The designed arrival is read
# from the clock settings of the layout, which the clock tree aims at.
REGISTER_SKEW_MAX_PS ?= 10
REGISTER_MEAN_MAX_PS ?= 325
SCAN_NEIGHBOUR_MAX_PS ?= 8
CLOCK_SETTINGS ?= flow/$(TOP).route.cfg.tcl
CLOCK_DESIGNED_ARRIVAL_PS = $(shell sed -n 's/^set clock_designed_arrival \([0-9.]*\).*/\1/p' $(CLOCK_SETTINGS))
REGISTER_DESIGNED_TOLERANCE_PS ?= 5

register-skew: $(CHECK_TOP_DIR)/final.def $(LANE_DIR)/final.def
	@test -n "$(CLOCK_DESIGNED_ARRIVAL_PS)" || \
	  { echo "register_skew: FAIL no clock_designed_arrival in $(CLOCK_SETTINGS)"; exit 1; }
	@cmp -s $(CHECK_TOP_DIR)/final.def $(FLAT_TOP_SIGNOFF)/layout/final.def || \
	  { echo "register_skew: FAIL $(FLAT_TOP_SIGNOFF) is not the sign-off of $(CHECK_TOP_DIR)/final.def"; exit 1; }
	@cmp -s $(LANE_DIR)/final.def $(FLAT_LANE_SIGNOFF)/layout/final.def || \
	  { echo "register_skew: FAIL $(FLAT_LANE_SIGNOFF) is not the sign-off of $(LANE_DIR)/final.def"; exit 1; }
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/register_skew.py \
	  --netlist $(FLAT_TOP_SIGNOFF)/layout/final.v --lane-netlist $(FLAT_LANE_SIGNOFF)/layout/final.v \
	  --spef-ss $(FLAT_TOP_SIGNOFF)/parasitics/SS.spef --lane-spef-ss $(FLAT_LANE_SIGNOFF)/parasitics/SS.spef \
	  --spef-ff $(FLAT_TOP_SIGNOFF)/parasitics/FF.spef --lane-spef-ff $(FLAT_LANE_SIGNOFF)/parasitics/FF.spef \
	  --sdc $(CHECK_SDC_DIR)/$(TOP)_func.sdc --analyse $(PNR_TCL) \
	  --chains $(CHECK_TOP_DIR)/scan_chains.tsv --lane-chains $(LANE_DIR)/scan_chains.tsv \
	  --max-skew-ps $(REGISTER_SKEW_MAX_PS) --max-mean-ps $(REGISTER_MEAN_MAX_PS) \
	  --designed-arrival-ps $(CLOCK_DESIGNED_ARRIVAL_PS) --designed-tolerance-ps $(REGISTER_DESIGNED_TOLERANCE_PS) \
	  --max-neighbour-ps $(SCAN_NEIGHBOUR_MAX_PS) $(addprefix --pending ,$(wildcard tb/pending)) \
	  $(addprefix --in-use ,$(CHECK_SPARES_IN_USE)) --out $(CHECKS_DIR)/skew

# Hold buffers of the final top layout, each sorted by the worst hold path
# through it at FF, timed on sign-off's netlist and parasitics with the lanes
# as their timing views. Spare cells and clock pads are counted apart. The
# limit is the release's.
HOLD_BUFFERS_MAX ?= 685

hold-buffers: $(CHECK_TOP_DIR)/final.def
	@cmp -s $(CHECK_TOP_DIR)/final.def $(FLAT_TOP_SIGNOFF)/layout/final.def || \
	  { echo "hold_buffers: FAIL $(FLAT_TOP_SIGNOFF) is not the sign-off of $(CHECK_TOP_DIR)/final.def"; exit 1; }
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/hold_buffers.py --def $(CHECK_TOP_DIR)/final.def \
	  --netlist $(FLAT_TOP_SIGNOFF)/layout/final.v --spef $(FLAT_TOP_SIGNOFF)/parasitics/FF.spef \
	  --sdc $(CHECK_SDC_DIR)/$(TOP)_func.sdc --lane-lib $(LANE_DIR)/$(LANE)_fast.lib --analyse $(PNR_TCL) \
	  --max-total $(HOLD_BUFFERS_MAX) --out $(CHECKS_DIR)/hold_buffers

# The release's own power targets, below the specification's shares
POWER_IDLE_MAX ?= 0.07
POWER_QUARTER_MAX ?= 0.349
POWER_FULL_MAX_MW ?= 12.70

power-ratio: $(TOP_FINAL) $(LANE_FINAL)
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/power_ratio.py --netlist $(CHECK_TOP_DIR)/final.v \
	  --lane-netlist $(LANE_DIR)/final.v --spef $(CHECK_TOP_DIR)/final.spef --lane-spef $(LANE_DIR)/final.spef \
	  --sdc $(CHECK_SDC_DIR)/$(TOP)_func.sdc --design $(CHECK_DESIGN) \
	  --simulate $(SIM_NETLIST) --analyse $(PNR_TCL) --out $(CHECKS_DIR)/power \
	  --max-idle-ratio $(POWER_IDLE_MAX) --max-quarter-ratio $(POWER_QUARTER_MAX) --max-full-mw $(POWER_FULL_MAX_MW)

# The ungated clock power reads the idle activity that the power ratio check
# leaves. That check can fail on its own ratios after writing the activity,
# so only an activity older than the netlist stops this one.
IDLE_ACTIVITY = $(CHECKS_DIR)/power/idle/activity.tcl
UNGATED_POWER_MAX_MW ?= 0.5

$(IDLE_ACTIVITY): $(TOP_FINAL) $(LANE_FINAL)
	-$(MAKE) --no-print-directory power-ratio
	@test $@ -nt $(CHECK_TOP_DIR)/final.v || { echo "ungated_power: FAIL no idle activity for $(CHECK_TOP_DIR)/final.v"; exit 1; }

ungated-power: $(IDLE_ACTIVITY)
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/ungated_power.py --netlist $(CHECK_TOP_DIR)/final.v \
	  --lane-netlist $(LANE_DIR)/final.v --spef $(CHECK_TOP_DIR)/final.spef --lane-spef $(LANE_DIR)/final.spef \
	  --sdc $(CHECK_SDC_DIR)/$(TOP)_func.sdc --activity $(IDLE_ACTIVITY) --analyse $(PNR_TCL) \
	  --max-mw $(UNGATED_POWER_MAX_MW) --out $(CHECKS_DIR)/ungated_power

figures-final: $(CHECK_TOP_DIR)/final.v $(LANE_DIR)/final.v
	$(NETLIST_JSON) $(LANE) $(LANE_DIR)/final.v $(CHECKS_DIR)/figures/$(LANE).json
	$(NETLIST_JSON) $(TOP) $(CHECK_TOP_DIR)/final.v $(CHECKS_DIR)/figures/$(TOP).json
	$(PYTHON) scripts/netlist_figures.py $(CHECKS_DIR)/figures/$(TOP).json \
	  --block $(LANE)=$(CHECKS_DIR)/figures/$(LANE).json --max-slvt 25 --min-gated 92 \
	  $(addprefix --in-use ,$(CHECK_SPARES_IN_USE))

# HAND-OFF
# The release is handed off into a folder of its own, from its final top
# layout, its constraints and its sign-off folder. The top's abstract and one timing view per corner come from
# the abstract scripts, each corner in a session of its own. The netlists and
# parasitics are written from the final layouts by the open tools, as sign-off
# reads and extracts them, and the constraints are evaluated on them at each
# corner into plain SDC.
RELEASES := 1.3.2
RELEASE_LAYOUT_1.3.2 := $(TOP_DIR)
RELEASE_CONSTRAINTS_1.3.2 := constraints
RELEASE_SIGNOFF_1.3.2 := $(BUILD)/signoff/$(TOP)

TOP_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_CHECK_DIR := $(BUILD)/handoff_check
HANDOFF_LANES := u_lane0 u_lane1
HANDOFF_TOLERANCE_PS ?= 0.5
STA ?= sta
MEMORY_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
SPARE_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MEMORY_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
TOP_MACRO_LEFS := $(MEMORY_LEFS) $(LANE_DIR)/$(LANE).lef
OPEN_RUN = $(1) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }
HANDOFF_NAMES := $(TOP).gds $(TOP).lef $(TOP).v $(LANE).v $(TOP).spef $(LANE).spef $(TOP)_spares.tsv \
  $(foreach corner,$(TOP_CORNERS),$(TOP)_$(corner).lib $(LANE)_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(TOP_CORNERS),$(TOP)_$(mode)_$(corner).sdc))

# The kit's clock gates put a condition on their clock arcs that the timer
# takes as false once scan_en is held high, so that every gated branch stops
# in shift. The hand-off sessions read copies of the sequential libraries
# without that condition.
HANDOFF_LIB_DIR := $(BUILD)/handoff_lib
GATE_CONDITION := when : "(ENA) + (!ENA \* SE)";
SEQ_LIBS := $(notdir $(foreach vt,RVT LVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_*_nldm_*.lib)))
HANDOFF_SEQ_LIBS := $(addprefix $(HANDOFF_LIB_DIR)/,$(SEQ_LIBS))

$(HANDOFF_LIB_DIR)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	@grep -q '$(GATE_CONDITION)' $< || { echo "hand-off: no clock gate condition in $<"; exit 1; }
	sed '/timing_type : combinational_/{n;/$(GATE_CONDITION)/d;}' $< > $@

# Netlists without the physical cells, and parasitics. The layout flow's own
# extraction leaves 6.6 ps less setup slack than sign-off's on the same layout,
# so the hand-off parasitics are extracted from the final DEF as sign-off does.
# The lane's are written with its views (LANE_HANDOFF_DIR, in the layout
# include) and copied into every release.

# Constraints of each mode at each corner, with plain port delays
# $(call handoff_sdc,release,layout folder,constraints folder,mode,corner)
define handoff_sdc
$(HANDOFF_DIR)/$(1)/$(TOP)_$(4)_$(5).sdc: $(HANDOFF_DIR)/$(1)/$(TOP).spef $(3)/$(TOP)_$(4).sdc scripts/handoff_sdc.tcl \
  $(LANE_DIR)/$(LANE)_$(5).lib $(HANDOFF_SEQ_LIBS)
	@echo "hand-off $(1): $(TOP) $(4) constraints at the $(5) corner"
	@PLATFORM_DIR=$(PLATFORM_DIR) SEQ_LIB_DIR=$(HANDOFF_LIB_DIR) CORNER=$(5) SOURCE_SDC=$(3)/$(TOP)_$(4).sdc \
	  TARGET_SDC=$$@ TOP=$(TOP) \
	  NETLIST=$(HANDOFF_DIR)/$(1)/$(TOP).v SPEF=$(HANDOFF_DIR)/$(1)/$(TOP).spef MACRO_LEFS='$(TOP_MACRO_LEFS)' \
	  MACRO_LIBS='$(MEMORY_LIBS) $(LANE_DIR)/$(LANE)_$(5).lib' \
	  $$(call OPEN_RUN,$(OPENROAD) -threads $(TOOL_THREADS) -no_splash -exit scripts/handoff_sdc.tcl,$(2)/handoff_sdc_$(4)_$(5).log)
endef

# A fresh timer reads the hand-off files alone, with the kit's and the
# memories' Liberty, and must give sign-off's slacks. The lane is read as its
# timing view, as sign-off reads it, and also flat.
# $(call handoff_timing,release,mode,corner,lane)
define handoff_timing
$(HANDOFF_CHECK_DIR)/$(1)/$(2)_$(3)_$(4).log: $(addprefix $(HANDOFF_DIR)/$(1)/,$(HANDOFF_NAMES)) scripts/handoff_check.tcl \
  $(HANDOFF_SEQ_LIBS)
	@mkdir -p $$(@D)
	@PLATFORM_DIR=$(PLATFORM_DIR) SEQ_LIB_DIR=$(HANDOFF_LIB_DIR) HANDOFF_DIR=$(HANDOFF_DIR)/$(1) TOP=$(TOP) LANE=$(LANE) \
	  LANES='$(HANDOFF_LANES)' MODE=$(2) CORNER=$(3) VARIANT=$(4) \
	  $$(call OPEN_RUN,$(STA) -no_splash -exit scripts/handoff_check.tcl,$$@)
	@grep '^handoff_check:' $$@
endef

# The top's Liberty arcs at a few ports, against the same paths timed flat.
# The arcs are read at zero slew and the SDC's load, where the two timers and
# the tables' interpolation leave up to 1.5 ps (run 26).
ARC_CORNERS := slow fast
ARC_TOLERANCE_PS ?= 2
ARC_PORTS := s_axis_tdata[0] core_clk s_axis_tvalid core_clk m_axis_tready core_clk s_axil_awaddr[2] cfg_clk \
  s_axil_wdata[7] cfg_clk m_axis_tdata[0] core_clk m_axis_tvalid core_clk s_axis_tready core_clk \
  s_axil_rdata[0] cfg_clk s_axil_bvalid cfg_clk

# $(call handoff_release,release,layout folder,constraints folder,sign-off folder)
define handoff_release
# abstract and timing views
# Each corner is written in a session of its own, on the hand-off parasitics.
$(2)/abstract.sum: FORCE
	@$$(STAMP) $$@ flow/abstract.tcl flow/stap_abstract.tcl $(3)/$(TOP)_func.sdc $(PNR_HOOKS) -- $(TOOL_THREADS)

$(2)/$(TOP)_%.lib: $(2)/12_final.odb $(HANDOFF_DIR)/$(1)/$(TOP).spef $(2)/abstract.sum
	@echo "layout: $(TOP) $$* view of release $(1)"
	@CORNER=$$* PARASITICS=$(HANDOFF_DIR)/$(1)/$(TOP).spef LEVEL=$(TOP) BUILD_DIR=$(2) PLATFORM_DIR=$(PLATFORM_DIR) \
	  SDC=$(3)/$(TOP)_func.sdc $$(call PNR_RUN,flow/stap_abstract.tcl,$(2)/abstract_$$*.log)
	@grep '^ABSTRACT: .* clock-to-output arcs derated' $(2)/abstract_$$*.log

$(2)/$(TOP).lef: $(2)/$(TOP)_slow.lib ;

# netlist, parasitics and constraints
$(HANDOFF_DIR)/$(1)/$(TOP).spef: $(2)/final.def scripts/handoff_layout.tcl $(TOP_MACRO_LEFS)
	@echo "hand-off $(1): $(TOP) netlist and parasitics"
	@mkdir -p $$(@D)
	@PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=$(TOP) HANDOFF_DIR=$$(@D) DEF=$$< MACRO_LEFS='$(TOP_MACRO_LEFS)' \
	  $$(call OPEN_RUN,$(OPENROAD) -threads $(TOOL_THREADS) -no_splash -exit scripts/handoff_layout.tcl,$(2)/handoff_layout.log)

$(HANDOFF_DIR)/$(1)/$(TOP).v: $(HANDOFF_DIR)/$(1)/$(TOP).spef ;

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(TOP_CORNERS),$$(eval $$(call handoff_sdc,$(1),$(2),$(3),$(mode),$(corner)))))

# copied views
$(addprefix $(HANDOFF_DIR)/$(1)/,$(TOP).lef $(foreach corner,$(TOP_CORNERS),$(TOP)_$(corner).lib)): $(HANDOFF_DIR)/$(1)/%: $(2)/%
	@mkdir -p $$(@D)
	cp $$< $$@

$(addprefix $(HANDOFF_DIR)/$(1)/,$(foreach corner,$(TOP_CORNERS),$(LANE)_$(corner).lib)): $(HANDOFF_DIR)/$(1)/%: $(LANE_DIR)/%
	@mkdir -p $$(@D)
	cp $$< $$@

$(addprefix $(HANDOFF_DIR)/$(1)/,$(LANE).v $(LANE).spef): $(HANDOFF_DIR)/$(1)/%: $(LANE_HANDOFF_DIR)/%
	@mkdir -p $$(@D)
	cp $$< $$@

# The GDS must place both lanes and every memory where the final layout does,
# and hold every cell once, as its library or the lane's own GDS draws it.
$(HANDOFF_DIR)/$(1)/$(TOP).gds: $(2)/final.gds $(2)/final.def $(LANE_DIR)/final.gds scripts/check_gds_cells.py $(TOP_MACRO_LEFS)
	@echo "hand-off $(1): $(TOP) GDS"
	@mkdir -p $$(@D)
	@$(KLAYOUT_PYTHON) scripts/check_gds_cells.py $$< --top $(TOP) --def $(2)/final.def \
	  $(addprefix --lef ,$(TOP_MACRO_LEFS)) --block $(LANE)=$(LANE_DIR)/final.gds $(addprefix --cells ,$(GDS_CELLS)) \
	  --allow-empty 'fake(ram|regfile)_.*' > $(2)/gds_check.log 2>&1 || { cat $(2)/gds_check.log; exit 1; }
	@grep '^check_gds_cells' $(2)/gds_check.log
	cp $$< $$@

# The spare groups of both levels, with each lane's in die coordinates and the spares that an ECO
# took into use marked
$(HANDOFF_DIR)/$(1)/$(TOP)_spares.tsv: $(2)/final.def $(LANE_DIR)/final.def scripts/spare_table.py $(RELEASE_SPARES_IN_USE_$(1))
	@mkdir -p $$(@D)
	$(PYTHON) scripts/spare_table.py --def $(2)/final.def --lane-def $(LANE_DIR)/final.def \
	  $(addprefix --lef ,$(SPARE_LEFS)) $(addprefix --in-use ,$(RELEASE_SPARES_IN_USE_$(1))) --out $$@

# Files of an earlier hand-off that this one no longer writes are removed.
handoff-$(1): $(addprefix $(HANDOFF_DIR)/$(1)/,$(HANDOFF_NAMES))
	@cd $(HANDOFF_DIR)/$(1) && for file in *; do \
	  case " $(HANDOFF_NAMES) " in *" $$$$file "*) ;; *) echo "hand-off $(1): removing $$$$file"; rm -rf $$$$file ;; esac; \
	done
	@cd $(HANDOFF_DIR)/$(1) && ls -l $(HANDOFF_NAMES)

# timing against sign-off
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(TOP_CORNERS),$(foreach lane,lib flat, \
  $$(eval $$(call handoff_timing,$(1),$(mode),$(corner),$(lane))))))

handoff-check-$(1): $(4)/report.json $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(TOP_CORNERS),$(foreach lane,lib flat, \
  $(HANDOFF_CHECK_DIR)/$(1)/$(mode)_$(corner)_$(lane).log)))
	$(PYTHON) scripts/handoff_compare.py $$(filter %.log,$$^) --signoff $(4) \
	  --tolerance $(HANDOFF_TOLERANCE_PS) --modes $(HANDOFF_MODES) --corners $(TOP_CORNERS)

# Liberty arcs against flat timing
$(HANDOFF_CHECK_DIR)/$(1)/arcs_%.log: $(addprefix $(HANDOFF_DIR)/$(1)/,$(HANDOFF_NAMES)) scripts/handoff_arcs.tcl $(HANDOFF_SEQ_LIBS)
	@mkdir -p $$(@D)
	@PLATFORM_DIR=$(PLATFORM_DIR) SEQ_LIB_DIR=$(HANDOFF_LIB_DIR) HANDOFF_DIR=$(HANDOFF_DIR)/$(1) TOP=$(TOP) LANE=$(LANE) \
	  LANES='$(HANDOFF_LANES)' CORNER=$$* ARCS_DIR=$$(@D) ARC_PORTS='$(ARC_PORTS)' \
	  $$(call OPEN_RUN,$(STA) -no_splash -exit scripts/handoff_arcs.tcl,$$@)

handoff-arcs-$(1): $(foreach corner,$(ARC_CORNERS),$(HANDOFF_CHECK_DIR)/$(1)/arcs_$(corner).log) scripts/liberty_arcs.py
	$(PYTHON) scripts/liberty_arcs.py $(foreach corner,$(ARC_CORNERS),--lib $(corner)=$(HANDOFF_DIR)/$(1)/$(TOP)_$(corner).lib \
	  --flat $(HANDOFF_CHECK_DIR)/$(1)/arcs_$(corner).log) --load 'm_axis_*=8' --load '*=4' \
	  --tolerance $(ARC_TOLERANCE_PS) > $(HANDOFF_CHECK_DIR)/$(1)/arcs.txt; \
	  status=$$$$?; cat $(HANDOFF_CHECK_DIR)/$(1)/arcs.txt; exit $$$$status
endef

$(foreach release,$(RELEASES),$(eval $(call handoff_release,$(release),$(RELEASE_LAYOUT_$(release)),$(RELEASE_CONSTRAINTS_$(release)),$(RELEASE_SIGNOFF_$(release)))))

.PHONY: $(foreach release,$(RELEASES),handoff-$(release) handoff-check-$(release) handoff-arcs-$(release))

# Anything else beside the release folders is left from an earlier hand-off.
handoff: $(addprefix handoff-,$(RELEASES))
	@cd $(HANDOFF_DIR) && for file in *; do \
	  case " $(RELEASES) " in *" $$file "*) ;; *) echo "hand-off: removing $$file"; rm -rf $$file ;; esac; \
	done

# Every release is checked, and the target fails if any one fails.
SIGNOFF_SCRIPTS += handoff-check handoff-arcs

handoff-check:
	@status=0; \
	for release in $(RELEASES); do \
	  $(MAKE) --no-print-directory handoff-check-$$release || status=1; \
	done; \
	exit $$status

handoff-arcs: $(addprefix handoff-arcs-,$(RELEASES))

# SIGN-OFF
# Each partial run writes to a folder of its own.
bench:
	@for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench -j $(THREADS) \
	    --out $(BUILD)/signoff/$$level.bench || exit 1; \
	done

mutants:
	@for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only mutants -j $(THREADS) \
	    --out $(BUILD)/signoff/$$level.mutants || exit 1; \
	done

coverage:
	@for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only coverage -j $(THREADS) \
	    --out $(BUILD)/signoff/$$level.coverage || exit 1; \
	done

# Each level is judged on its placed layout where the layout include names
# one, else on its netlist.
LANE_EARLY := $(or $(LANE_PLACED_DEF),$(LANE_NETLIST))
TOP_EARLY := $(or $(TOP_PLACED_DEF),$(TOP_NETLIST))

early: $(LANE_EARLY) $(TOP_EARLY)
	$(SIGNOFF) run signoff/$(LANE).toml --early $(LANE_EARLY) -j $(THREADS) \
	  --out $(BUILD)/signoff/$(LANE).early
	$(SIGNOFF) run signoff/$(TOP).toml --early $(TOP_EARLY) -j $(THREADS) \
	  --out $(BUILD)/signoff/$(TOP).early

# MODEL
# The model's own tests, the committed cases against a fresh generation, and
# the double-precision comparison, which must also fail on a perturbed weight.
model-check:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/gen_cases.py --check
	$(PYTHON) model/gen_directed.py --check
	$(PYTHON) model/check_double.py
	@if $(PYTHON) model/check_double.py --perturb 0 > $(BUILD)/model_perturb.log 2>&1; then \
	  echo "model-check: the comparison passed a perturbed weight"; exit 1; \
	else echo "model-check: a perturbed weight fails the comparison, as it must"; fi

# UNIT BENCHES
unit:
	tools/unit_fp.sh
	tools/unit_data.sh
	tools/unit_top.sh

# Every step runs even when an earlier one fails, and the last line counts them.
# A step that needs an earlier one's result fails with it.
CI_STEPS := model-check bench mutants coverage synth control-trunk control-check control-directed ci-layout early equiv-placed ci-settings

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "ci: $$step passed"; \
	  else \
	    failed=$$((failed + 1)); echo "ci: $$step FAILED"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-layout:
	@test -n "$(CI_LAYOUT)" || { echo "ci: the layout include names no placement target"; exit 1; }
	$(MAKE) $(CI_LAYOUT)

ci-settings:
	@test -n "$(CI_SETTINGS_CHECK)" || { echo "ci: the layout include names no settings check"; exit 1; }
	$(MAKE) $(CI_SETTINGS_CHECK)

# The lane first, since the top reads its views and its verdict. Both run
# even if the lane fails, and the target fails if either does. The release
# bars apply from release 1.0 on, and SIGNOFF_FLAGS=--record renews
# runs/signoff.csv after a change that moves the figures. SIGNOFF_JOBS sets
# the sign-off command's cores apart from the layout's threads, which fix the
# layouts.
SIGNOFF_FLAGS ?= --release
SIGNOFF_JOBS ?= $(THREADS)

signoff: all $(TOP_DIR)/stap_bumps.toml
	@status=0; \
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) || status=1; \
	done; \
	for script in $(SIGNOFF_SCRIPTS); do \
	  $(MAKE) $$script || status=1; \
	done; \
	exit $$status

clean:
	rm -rf $(TOP_DIR) $(LANE_DIR) $(BUILD)/signoff

# CONTROL GATE CHECKS
# The control branch stops at idle. Both benches run the design beside a shadow whose
# control gate is held open, and compare every output and every register behind the gate
# in every core cycle. The register and port lists come from the synthesized top.
CONTROL_DIR := $(BUILD)/control
CONTROL_CELLS := $(ASAP7_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
CONTROL_LISTS := $(CONTROL_DIR)/control_flops.svh $(CONTROL_DIR)/control_ports.svh
CONTROL_PERIOD = $(shell jq -r '.clocks[0].period_ns' design.json)

# Only the always-on set may stay on the ungated core_clk, and each of its groups must.
# The hold counter forms the control gate's enable, so it counts with the enable flops.
CONTROL_REQUIRED := 'u_core_reset.*' 'u_wake.*' '*_enable' idle_seen done_first done_second
CONTROL_ALWAYS_ON := $(CONTROL_REQUIRED) control_hold

.PHONY: control-check control-directed control-trunk control-faults
SIGNOFF_SCRIPTS += control-trunk control-check control-directed

$(CONTROL_LISTS) &: $(TOP_NETLIST) tests/control/gated_flops.py
	@mkdir -p $(CONTROL_DIR)
	$(PYTHON) tests/control/gated_flops.py --netlist $(TOP_DIR)/synth/netlist.json \
	  --registers $(TOP_DIR)/synth/registers.tsv --gate u_gate_control \
	  --include $(CONTROL_DIR)/control_flops.svh --ports $(CONTROL_DIR)/control_ports.svh \
	  --list $(CONTROL_DIR)/control_flops.tsv

# $(call control_sources,bench files)
control_sources = { echo '+incdir+tests/control'; echo '+incdir+$(CONTROL_DIR)'; \
  jq -r '.files as $$rtl | $$rtl[], (.macros[].model | select(IN($$rtl[]) | not))' design.json; \
  for file in $(1); do echo $$file; done; echo '-v $(CONTROL_CELLS)'; }

$(CONTROL_DIR)/bench.f: design.json FORCE
	@mkdir -p $(@D)
	@$(call control_sources,$$(jq -r '.bench.files[]' design.json) tests/control/stap_control_tb.sv) > $@

$(CONTROL_DIR)/directed.f: design.json FORCE
	@mkdir -p $(@D)
	@$(call control_sources,tests/control/stap_control_directed_tb.sv) > $@

control-check: $(CONTROL_LISTS) $(CONTROL_DIR)/bench.f
	$(PYTHON) tests/control/run_bench.py --simulate '$(call SIM_RUN,$(CONTROL_DIR)/bench.f,stap_control_tb,1)' \
	  --design design.json --require-stopped --out $(CONTROL_DIR)/bench

control-directed: $(CONTROL_LISTS) $(CONTROL_DIR)/directed.f
	$(PYTHON) tests/control/run_bench.py --simulate '$(call SIM_RUN,$(CONTROL_DIR)/directed.f,stap_control_directed_tb,1)' \
	  --plusargs '' --period $(CONTROL_PERIOD) --require-stopped --out $(CONTROL_DIR)/directed

control-trunk: $(TOP_NETLIST) tests/control/gated_flops.py
	$(PYTHON) tests/control/gated_flops.py --netlist $(TOP_DIR)/synth/netlist.json \
	  --registers $(TOP_DIR)/synth/registers.tsv --gate u_gate_control \
	  $(addprefix --always-on ,$(CONTROL_ALWAYS_ON)) $(addprefix --required ,$(CONTROL_REQUIRED))

# Each fault is planted in a copy of the sources under the build folder, and at least one
# of the three checks must fail on it while all three pass on an unchanged copy.
control-faults: $(LANE_MODEL)
	$(PYTHON) tests/control/faults.py --out $(CONTROL_DIR)/faults --lane-build $(LANE_DIR) --make '$(MAKE)'
