THREADS ?= 4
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

.PHONY: all synth synth-lane synth-top figures equiv equiv-synth equiv-placed model-check unit handoff \
  bumps bench mutants coverage early ci ci-layout ci-settings signoff clean FORCE
FORCE:

all: synth $(LAYOUT_ALL)

# SYNTHESIS
# Each stage reruns when the content of its inputs changes (scripts/stamp).
synth: synth-lane synth-top
synth-lane: $(LANE_NETLIST)
synth-top: $(TOP_NETLIST)

$(LANE_DIR)/synth.sum: FORCE
	@$(STAMP) $@ $(LANE_RTL) $(LANE_SDC_FUNC) tools/synth.tcl tools/tools.mk -- $(SYNTH_VTS)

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
	@$(STAMP) $@ $(TOP_RTL) $(TOP_SDC_FUNC) $(LANE_MODEL) tools/synth.tcl tools/tools.mk -- $(SYNTH_VTS)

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
# timing across the hierarchy, the idle and quarter-load power ratios, and
# the gated-flop and SLVT shares.
CHECKS_DIR := $(BUILD)/checks
TOP_FINAL := $(TOP_DIR)/final.v $(TOP_DIR)/final.spef
LANE_FINAL := $(LANE_DIR)/final.v $(LANE_DIR)/final.spef
OWN_CHECKS := scan-shift x-after-reset flat-timing power-ratio figures-final
SIGNOFF_SCRIPTS += $(OWN_CHECKS)

.PHONY: $(OWN_CHECKS)

scan-shift: $(TOP_DIR)/final.v $(LANE_DIR)/final.v
	$(PYTHON) scripts/scan_shift.py --netlist $(TOP_DIR)/final.v --lane-netlist $(LANE_DIR)/final.v \
	  --chains $(TOP_DIR)/scan_chains.tsv --lane-chains $(LANE_DIR)/scan_chains.tsv \
	  --simulate $(SIM_NETLIST) --out $(CHECKS_DIR)/scan

x-after-reset: $(TOP_NETLIST) $(LANE_NETLIST) $(TOP_DIR)/final.v $(LANE_DIR)/final.v
	$(PYTHON) scripts/x_after_reset.py --simulate $(SIM_NETLIST) --rtl design.json \
	  --netlist $(TOP_NETLIST) $(LANE_NETLIST) --netlist $(TOP_DIR)/final.v $(LANE_DIR)/final.v \
	  --out $(CHECKS_DIR)/xprop

# Flat timing reads the netlists and parasitics that sign-off wrote at each
# level, so that its slack compares with the top's sign-off. A sign-off folder
# of another layout than the one in the build stops it. Each lane port is then
# timed again through the lane's Liberty view, as the top's sign-off times it.
FLAT_TOP_SIGNOFF ?= $(BUILD)/signoff/$(TOP)
FLAT_LANE_SIGNOFF ?= $(BUILD)/signoff/$(LANE)
FLAT_DIR := $(CHECKS_DIR)/flat

flat-timing: $(TOP_DIR)/final.def $(LANE_DIR)/final.def
	@cmp -s $(TOP_DIR)/final.def $(FLAT_TOP_SIGNOFF)/layout/final.def || \
	  { echo "flat_timing: FAIL $(FLAT_TOP_SIGNOFF) is not the sign-off of $(TOP_DIR)/final.def"; exit 1; }
	@cmp -s $(LANE_DIR)/final.def $(FLAT_LANE_SIGNOFF)/layout/final.def || \
	  { echo "flat_timing: FAIL $(FLAT_LANE_SIGNOFF) is not the sign-off of $(LANE_DIR)/final.def"; exit 1; }
	@status=0; for mode in func shift; do for corner in slow fast; do \
	  tag=SS; test $$corner = fast && tag=FF; \
	  log=$(FLAT_DIR)/$${mode}_$$tag.log; rm -f $$log; \
	  THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	  FLAT_NETLIST=$(FLAT_TOP_SIGNOFF)/layout/final.v FLAT_SPEF=$(FLAT_TOP_SIGNOFF)/parasitics/$$tag.spef \
	  FLAT_LANE_NETLIST=$(FLAT_LANE_SIGNOFF)/layout/final.v FLAT_LANE_SPEF=$(FLAT_LANE_SIGNOFF)/parasitics/$$tag.spef \
	  FLAT_SDC=constraints/$(TOP)_$$mode.sdc FLAT_REPORTS=$(FLAT_DIR) \
	  $(PNR_TCL) scripts/flat_timing.tcl $$log > /dev/null || status=1; \
	  grep -h '^flat_timing' $$log || status=1; \
	  for kind in setup hold; do grep -q "^flat_timing: $$mode $$tag $$kind: worst slack" $$log || \
	    { echo "flat_timing: FAIL no $$kind slack for $$mode $$tag"; status=1; }; done; \
	  log=$(FLAT_DIR)/$${mode}_$${tag}_views.log; rm -f $$log; \
	  THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) VIEWS_MODE=$$mode VIEWS_CORNER=$$corner \
	  VIEWS_NETLIST=$(FLAT_TOP_SIGNOFF)/layout/final.v VIEWS_SPEF=$(FLAT_TOP_SIGNOFF)/parasitics/$$tag.spef \
	  VIEWS_LANE_LEF=$(LANE_DIR)/$(LANE).lef VIEWS_LANE_LIB=$(LANE_DIR)/$(LANE)_$$corner.lib \
	  VIEWS_FLAT_PORTS=$(FLAT_DIR)/$${mode}_$${tag}_lane_ports.tsv VIEWS_SDC=constraints/$(TOP)_$$mode.sdc \
	  VIEWS_REPORTS=$(FLAT_DIR) $(PNR_TCL) scripts/lane_views.tcl $$log > /dev/null || status=1; \
	  grep -h '^lane_views' $$log || status=1; \
	done; done; exit $$status

power-ratio: $(TOP_FINAL) $(LANE_FINAL)
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/power_ratio.py --netlist $(TOP_DIR)/final.v \
	  --lane-netlist $(LANE_DIR)/final.v --spef $(TOP_DIR)/final.spef --lane-spef $(LANE_DIR)/final.spef \
	  --simulate $(SIM_NETLIST) --analyse $(PNR_TCL) --out $(CHECKS_DIR)/power

figures-final: $(TOP_DIR)/final.v $(LANE_DIR)/final.v
	$(NETLIST_JSON) $(LANE) $(LANE_DIR)/final.v $(CHECKS_DIR)/figures/$(LANE).json
	$(NETLIST_JSON) $(TOP) $(TOP_DIR)/final.v $(CHECKS_DIR)/figures/$(TOP).json
	$(PYTHON) scripts/netlist_figures.py $(CHECKS_DIR)/figures/$(TOP).json \
	  --block $(LANE)=$(CHECKS_DIR)/figures/$(LANE).json --max-slvt 25 --min-gated 92

# HAND-OFF
# The top's abstract and one timing view per corner, each corner in a session
# of its own, then every view copied into one folder.
TOP_CORNERS := slow typical fast
HANDOFF_DIR := $(BUILD)/handoff

$(TOP_DIR)/abstract.sum: FORCE
	@$(STAMP) $@ flow/abstract.tcl flow/stap_abstract.tcl $(TOP_SDC_FUNC)

$(TOP_DIR)/$(TOP)_%.lib: $(TOP_DIR)/12_final.odb $(TOP_DIR)/abstract.sum
	@echo "layout: $(TOP) $* view"
	@CORNER=$* $(call layout_env,$(TOP),$(TOP_SDC_FUNC)) \
	  $(call PNR_RUN,flow/stap_abstract.tcl,$(TOP_DIR)/abstract_$*.log)

$(TOP_DIR)/$(TOP).lef: $(TOP_DIR)/$(TOP)_slow.lib

handoff: $(TOP_DIR)/final.gds $(TOP_DIR)/$(TOP).lef $(foreach corner,$(TOP_CORNERS),$(TOP_DIR)/$(TOP)_$(corner).lib) \
  $(TOP_FINAL) $(LANE_FINAL)
	@rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	cp $(TOP_DIR)/final.gds $(HANDOFF_DIR)/$(TOP).gds
	cp $(TOP_DIR)/$(TOP).lef $(foreach corner,$(TOP_CORNERS),$(TOP_DIR)/$(TOP)_$(corner).lib) $(HANDOFF_DIR)/
	cp $(TOP_DIR)/final.v $(HANDOFF_DIR)/$(TOP).v
	cp $(LANE_DIR)/final.v $(HANDOFF_DIR)/$(LANE).v
	cp $(TOP_DIR)/final.spef $(HANDOFF_DIR)/$(TOP).spef
	cp $(LANE_DIR)/final.spef $(HANDOFF_DIR)/$(LANE).spef
	cp $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT) $(HANDOFF_DIR)/
	@ls $(HANDOFF_DIR)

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
CI_STEPS := model-check bench mutants coverage synth ci-layout early equiv-placed ci-settings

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
# runs/signoff.csv after a change that moves the figures.
SIGNOFF_FLAGS ?= --release

signoff: all $(TOP_DIR)/stap_bumps.toml
	@status=0; \
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml $(SIGNOFF_FLAGS) -j $(THREADS) || status=1; \
	done; \
	for script in $(SIGNOFF_SCRIPTS); do \
	  $(MAKE) $$script || status=1; \
	done; \
	exit $$status

clean:
	rm -rf $(TOP_DIR) $(LANE_DIR) $(BUILD)/signoff
