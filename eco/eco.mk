# RELEASE 1.3.1 ECO
# The refused-write flag is made in metal alone on the routed 1.3 top. The patches are applied to
# a copy of the sources in the build folder, which is synthesised with the 1.3 script for the
# equivalence check, and the layout stages below edit the 1.3 database.
ECO := stap_refused
ECO_DIR := $(BUILD)/$(ECO)
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(wildcard eco/rtl.patch eco/constraints.patch eco/xprop.patch eco/bench.patch eco/model.patch)
ECO_SOURCES := $(TOP_RTL) $(shell jq -r '.bench.files[]' design.json) $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT) \
  tests/xprop/stap_xprop_tb.sv model/stap_model.py design.json

# PATCHED SOURCES
# The copy keeps the repository's layout, and its design description names the copied files.
ECO_DESIGN_EDIT := .files |= map(if startswith("rtl/") then "$(ECO_SRC)/" + . else . end) \
  | .bench.files |= map("$(ECO_SRC)/" + .) \
  | .macros |= map(if (.model | startswith("rtl/")) then .model = "$(ECO_SRC)/" + .model else . end) \
  | .model = "$(ECO_SRC)/model/stap_model.py" | .flow.sdc |= map("$(ECO_SRC)/" + .)

$(ECO_SRC)/sources.sum: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(ECO_SOURCES) $(ECO_PATCHES)

$(ECO_SRC)/design.json: $(ECO_SRC)/sources.sum
	@echo "eco: patching a copy of the sources"
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/constraints $(ECO_SRC)/tests $(ECO_SRC)/model
	@tar cf - $(filter-out design.json,$(ECO_SOURCES)) | tar xf - -C $(ECO_SRC)
	@for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	@jq '$(ECO_DESIGN_EDIT)' design.json > $@

ECO_RTL = $(filter $(ECO_SRC)/rtl/%,$(shell jq -r '.files[]' $(ECO_SRC)/design.json 2>/dev/null))
ECO_SDC_FUNC := $(ECO_SRC)/$(TOP_SDC_FUNC)
ECO_SDC_SHIFT := $(ECO_SRC)/$(TOP_SDC_SHIFT)
ECO_NETLIST := $(ECO_DIR)/synth.v

.PHONY: eco-sources eco-synth
eco-sources: $(ECO_SRC)/design.json
eco-synth: $(ECO_NETLIST)

# SYNTHESIS
# The patched RTL is synthesised only as the reference of the equivalence check. The layout
# keeps the 1.3 netlist and takes the change in metal.
$(ECO_DIR)/synth.sum: $(ECO_SRC)/design.json $(LANE_MODEL) FORCE
	@$(STAMP) $@ $(ECO_SRC)/design.json $(ECO_RTL) $(ECO_SDC_FUNC) $(LANE_MODEL) tools/synth.tcl tools/tools.mk -- $(SYNTH_VTS) $(TOOL_THREADS)

$(ECO_NETLIST): $(ECO_DIR)/synth.sum
	@echo "synthesis: $(ECO)"
	@$(call SYNTH_RUN,$(TOP),$(ECO_RTL),$(ECO_SDC_FUNC),$(LANE),$(ECO_DIR)/synth,$@,$(LANE_MODEL))

# SIGN-OFF OF THE BENCH
.PHONY: eco-bench eco-mutants eco-coverage
eco-bench: $(ECO_SRC)/design.json
	$(SIGNOFF) run signoff/$(ECO).toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/$(ECO).bench

eco-mutants: $(ECO_SRC)/design.json
	$(SIGNOFF) run signoff/$(ECO).toml --only mutants -j $(THREADS) --out $(BUILD)/signoff/$(ECO).mutants

eco-coverage: $(ECO_SRC)/design.json
	$(SIGNOFF) run signoff/$(ECO).toml --only coverage -j $(THREADS) --out $(BUILD)/signoff/$(ECO).coverage
include eco/layout.mk
include eco/checks.mk
