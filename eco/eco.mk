# RELEASE 1.1 ECO
# The interrupt output is added to the routed 1.0 top. The patches are applied
# to a copy of the sources in the build folder, which is synthesised with the
# 1.0 script, and the layout stages below edit the 1.0 database.
IRQ := stap_irq
IRQ_DIR := $(BUILD)/$(IRQ)
IRQ_SRC := $(IRQ_DIR)/src
ECO_PATCHES := eco/rtl.patch eco/constraints.patch $(wildcard eco/bench.patch eco/bench_numeric.patch)
ECO_SOURCES := $(TOP_RTL) $(shell jq -r '.bench.files[]' design.json) $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT) design.json

# PATCHED SOURCES
IRQ_DESIGN_EDIT := .files |= map(if startswith("rtl/") then "$(IRQ_SRC)/" + . else . end) \
  | .bench.files |= map("$(IRQ_SRC)/" + .) \
  | .macros |= map(if (.model | startswith("rtl/")) then .model = "$(IRQ_SRC)/" + .model else . end) \
  | .flow.sdc |= map("$(IRQ_SRC)/" + .)
# The copy keeps the repository's layout, and its design description names
# the copied files.
$(IRQ_SRC)/sources.sum: FORCE
	@$(STAMP) $@ $(ECO_SOURCES) $(ECO_PATCHES)

$(IRQ_SRC)/design.json: $(IRQ_SRC)/sources.sum
	@echo "eco: patching a copy of the sources"
	@rm -rf $(IRQ_SRC)/rtl $(IRQ_SRC)/tb $(IRQ_SRC)/constraints
	@mkdir -p $(IRQ_SRC)
	@tar cf - $(filter-out design.json,$(ECO_SOURCES)) | tar xf - -C $(IRQ_SRC)
	@for patch in $(ECO_PATCHES); do patch -s -p1 -d $(IRQ_SRC) < $$patch || exit 1; done
	@jq '$(IRQ_DESIGN_EDIT)' design.json > $@

IRQ_RTL = $(filter $(IRQ_SRC)/rtl/%,$(shell jq -r '.files[]' $(IRQ_SRC)/design.json 2>/dev/null))
IRQ_SDC_FUNC := $(IRQ_SRC)/$(TOP_SDC_FUNC)
IRQ_SDC_SHIFT := $(IRQ_SRC)/$(TOP_SDC_SHIFT)
IRQ_NETLIST := $(IRQ_DIR)/synth.v

.PHONY: eco-sources eco-synth
eco-sources: $(IRQ_SRC)/design.json
eco-synth: $(IRQ_NETLIST)

# SYNTHESIS
$(IRQ_DIR)/synth.sum: $(IRQ_SRC)/design.json $(LANE_MODEL) FORCE
	@$(STAMP) $@ $(IRQ_SRC)/design.json $(IRQ_RTL) $(IRQ_SDC_FUNC) $(LANE_MODEL) tools/synth.tcl tools/tools.mk -- $(SYNTH_VTS)

$(IRQ_NETLIST): $(IRQ_DIR)/synth.sum
	@echo "synthesis: $(IRQ)"
	@$(call SYNTH_RUN,$(TOP),$(IRQ_RTL),$(IRQ_SDC_FUNC),$(LANE),$(IRQ_DIR)/synth,$@,$(LANE_MODEL))
