# RELEASE 1.1 ECO
# The interrupt output is added to the routed 1.0 top. The patches are applied
# to a copy of the sources in the build folder, which is synthesised with the
# 1.0 script, and the layout stages below edit the 1.0 database.
IRQ := stap_irq
IRQ_DIR := $(BUILD)/$(IRQ)
IRQ_SRC := $(IRQ_DIR)/src
ECO_PATCHES := eco/rtl.patch eco/constraints.patch eco/xprop.patch $(wildcard eco/bench.patch eco/bench_numeric.patch)
ECO_SOURCES := $(TOP_RTL) $(shell jq -r '.bench.files[]' design.json) $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT) \
  tests/xprop/stap_xprop_tb.sv design.json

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
	@rm -rf $(IRQ_SRC)/rtl $(IRQ_SRC)/tb $(IRQ_SRC)/constraints $(IRQ_SRC)/tests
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
	@$(STAMP) $@ $(IRQ_SRC)/design.json $(IRQ_RTL) $(IRQ_SDC_FUNC) $(LANE_MODEL) tools/synth.tcl tools/tools.mk -- $(SYNTH_VTS) $(TOOL_THREADS)

$(IRQ_NETLIST): $(IRQ_DIR)/synth.sum
	@echo "synthesis: $(IRQ)"
	@$(call SYNTH_RUN,$(TOP),$(IRQ_RTL),$(IRQ_SDC_FUNC),$(LANE),$(IRQ_DIR)/synth,$@,$(LANE_MODEL))

# LAYOUT STAGES
# Each stage reads the one before it, from the routed 1.0 database on, and reruns when the content
# of its inputs changes. The stages run with the 1.0 top's settings and the patched constraints.
ECO_STAGES := 1_increment 2_scan 3_clocks 4_port 5_place 6_route 7_repair 8_final
eco_env = LEVEL=$(TOP) BUILD_DIR=$(IRQ_DIR) BASE_DIR=$(TOP_DIR) PLATFORM_DIR=$(PLATFORM_DIR) SDC=$(IRQ_SDC_FUNC) \
  ECO_CHANGES=$(IRQ_DIR)/changes/registers.txt ECO_HOOKS=$(ECO_HOOKS)

# $(call eco_stage,stage,database before,inputs)
define eco_stage
$(IRQ_DIR)/$(1).sum: $(3) FORCE
	@$$(STAMP) $$@ eco/$(1).tcl eco/eco.tcl $(LAYOUT_COMMON) flow/$(TOP).cfg.tcl flow/$(TOP).route.cfg.tcl $(3) -- $(TOOL_THREADS)

$(IRQ_DIR)/$(1).odb: $(2) $(IRQ_DIR)/$(1).sum
	@echo "eco: $(1)"
	@$(eco_env) $$(call PNR_RUN,eco/$(1).tcl,$(IRQ_DIR)/$(1).log)
endef

$(eval $(call eco_stage,1_increment,$(TOP_DIR)/12_final.odb,$(IRQ_DIR)/changes/registers.txt))
$(eval $(call eco_stage,2_scan,$(IRQ_DIR)/1_increment.odb $(TOP_DIR)/scan_chains.tsv,))
$(eval $(call eco_stage,3_clocks,$(IRQ_DIR)/2_scan.odb $(TOP_DIR)/final.spef,$(IRQ_SDC_FUNC)))
$(eval $(call eco_stage,4_port,$(IRQ_DIR)/3_clocks.odb,))
$(eval $(call eco_stage,5_place,$(IRQ_DIR)/4_port.odb,))
$(eval $(call eco_stage,6_route,$(IRQ_DIR)/5_place.odb,$(PNR_HOOKS)))
$(eval $(call eco_stage,7_repair,$(IRQ_DIR)/6_route.odb,$(IRQ_SDC_FUNC) $(PNR_HOOKS) $(ECO_HOOKS)))
$(eval $(call eco_stage,8_final,$(IRQ_DIR)/7_repair.odb,$(PNR_HOOKS)))

.PHONY: eco-layout
eco-layout: $(IRQ_DIR)/8_final.odb

$(IRQ_DIR)/12_final.odb $(IRQ_DIR)/final.def $(IRQ_DIR)/final.v $(IRQ_DIR)/final.spef: $(IRQ_DIR)/8_final.odb ;

# CHANGED REGISTERS
# Equivalence of the 1.0 netlist with the resynthesised one lists the registers whose next state
# changed, which the increment must patch. Both comparisons go register by register, with clock
# gates as cells. The registers that only 1.1 holds are cut out of its netlist, each one's output
# driven by a new input that the 1.0 netlist also gets, unread, so that every other register
# pairs by name; the clock gates are named after what they clock (scripts/cut_registers.py).
# - differ: the points that differ, each shown by a trace. Points that the sweep leaves
#   undecided are left to the proof.
# - proof: with the listed registers cut out of both netlists as well, the rest must be proved
#   equal. The list is then complete, whatever the sweep left undecided.
# Either comparison that gives no such answer stops the step, with the reason. The stamp holds
# the inputs' content, the thread count and the budget.
IRQ_CHANGES := $(IRQ_DIR)/changes
IRQ_CHANGES_INPUTS := $(TOP_NETLIST) $(IRQ_NETLIST) $(LANE_MODEL) $(TOP_DIR)/synth/registers.tsv \
  $(IRQ_DIR)/synth/registers.tsv tools/equivalence/changes.yaml tools/equivalence/report.py tools/tools.mk \
  scripts/changed_registers.py scripts/cut_registers.py scripts/remove_outputs.py eco/eco.mk

$(IRQ_DIR)/changes.sum: $(IRQ_CHANGES_INPUTS) FORCE
	@$(STAMP) $@ $(IRQ_CHANGES_INPUTS) -- $(TOOL_THREADS) $(EQUIV_BUDGET_S)

$(IRQ_CHANGES)/registers.txt: $(IRQ_DIR)/changes.sum
	@echo "equivalence: registers changed from $(TOP) to $(IRQ)"
	@rm -rf $(@D) && mkdir -p $(@D)/differ/in $(@D)/proof/in
	@$(PYTHON) scripts/changed_registers.py added --old $(TOP_DIR)/synth/registers.tsv \
	  --new $(IRQ_DIR)/synth/registers.tsv > $(@D)/added.txt
	@$(PYTHON) scripts/remove_outputs.py $(TOP) irq < $(IRQ_NETLIST) > $(@D)/new.v
	@$(PYTHON) scripts/cut_registers.py --top $(TOP) --cut $(@D)/added.txt < $(@D)/new.v > $(@D)/differ/in/new.v
	@$(PYTHON) scripts/cut_registers.py --top $(TOP) --ports $(@D)/added.txt < $(TOP_NETLIST) > $(@D)/differ/in/old.v
	@cp $(LANE_MODEL) $(@D)/differ/in/ && cp $(LANE_MODEL) $(@D)/proof/in/
	@$(call equiv_changes_job,$(@D)/differ,$(TOP),'core_clk'$(comma) 'cfg_clk',$(LANE_MODEL))
	@$(call EQUIV_DIFF_RUN,$(@D)/differ,job.yaml,cells.txt)
	@$(PYTHON) scripts/changed_registers.py map --cells $(@D)/differ/cells.txt \
	  --registers $(TOP_DIR)/synth/registers.tsv > $(@D)/changed.txt
	@$(PYTHON) scripts/cut_registers.py --top $(TOP) --cut $(@D)/added.txt --cut $(@D)/changed.txt \
	  < $(@D)/new.v > $(@D)/proof/in/new.v
	@$(PYTHON) scripts/cut_registers.py --top $(TOP) --cut $(@D)/changed.txt --ports $(@D)/added.txt \
	  < $(TOP_NETLIST) > $(@D)/proof/in/old.v
	@$(call equiv_changes_job,$(@D)/proof,$(TOP),'core_clk'$(comma) 'cfg_clk',$(LANE_MODEL))
	@$(call EQUIV_RUN,$(@D)/proof,job.yaml)
	@$(PYTHON) scripts/changed_registers.py names $(@D)/changed.txt > $@.tmp
	@mv $@.tmp $@
	@cat $@

# GDS
# Streamed as the 1.0 top is, with the macros' LEF views and the lane's GDS.
IRQ_MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(LANE_DIR)/$(LANE).lef

$(IRQ_DIR)/gds.sum: FORCE
	@$(STAMP) $@ scripts/def_to_gds.py $(IRQ_MACRO_LEFS) $(LANE_DIR)/final.gds

$(IRQ_DIR)/final.gds: $(IRQ_DIR)/8_final.odb $(IRQ_DIR)/gds.sum
	@echo "eco: GDS"
	@$(GDS_RUN) $(IRQ_DIR)/final.def $@ --top $(TOP) $(addprefix --lef ,$(IRQ_MACRO_LEFS)) \
	  $(addprefix --cells ,$(GDS_CELLS) $(LANE_DIR)/final.gds) > $(IRQ_DIR)/gds.log 2>&1 \
	  || { tail -n 20 $(IRQ_DIR)/gds.log; exit 1; }

eco-layout: $(IRQ_DIR)/final.gds

# OWN CHECKS
# The checks of the 1.0 top run again on the ECO's layout, with its patched bench, constraints and
# chain list, and the clock slew and floorplan checks with them.
IRQ_CHECKS_DIR := $(BUILD)/checks_irq
IRQ_CHECK_VARS = CHECK_TOP_DIR=$(IRQ_DIR) CHECK_TOP_NETLIST=$(IRQ_NETLIST) CHECK_DESIGN=$(IRQ_SRC)/design.json \
  CHECK_SDC_DIR=$(IRQ_SRC)/constraints CHECK_XPROP_BENCH=$(IRQ_SRC)/tests/xprop/stap_xprop_tb.sv \
  CHECK_SIGNOFF=$(BUILD)/signoff/$(IRQ) CHECKS_DIR=$(IRQ_CHECKS_DIR)
IRQ_CLOCK_SLEW_LOGS := $(foreach mode,func shift,$(foreach corner,$(CLOCK_CORNERS),$(IRQ_DIR)/clock_slew_$(mode)_$(corner).log))

define eco_clock_slew
$(IRQ_DIR)/clock_slew_$(1)_%.log: $(IRQ_DIR)/8_final.odb $(IRQ_SRC)/design.json scripts/clock_slew.tcl
	@CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) CORNER=$$* LEVEL=$(TOP) BUILD_DIR=$(IRQ_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	  SDC=$(IRQ_SRC)/constraints/$(TOP)_$(1).sdc $$(call PNR_RUN,scripts/clock_slew.tcl,$$@)
	@grep "^CLOCK SLEW: $(TOP)_$(1)" $$@
endef
$(foreach mode,func shift,$(eval $(call eco_clock_slew,$(mode))))

.PHONY: eco-checks eco-check-floorplan eco-check-clock-slew
eco-check-clock-slew: $(IRQ_CLOCK_SLEW_LOGS)

eco-check-floorplan: $(IRQ_DIR)/8_final.odb
	$(FLOORPLAN_CHECK) --level $(TOP) --build $(IRQ_DIR) --def $(IRQ_DIR)/final.def --start-def $(TOP_DIR)/3_scan.def

eco-checks: $(IRQ_SRC)/design.json
	@status=0; for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check $(IRQ_CHECK_VARS) || status=1; done; \
	for check in eco-check-floorplan eco-check-clock-slew; do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

# SIGN-OFF
.PHONY: eco-bench
eco-bench: $(IRQ_SRC)/design.json
	$(SIGNOFF) run signoff/$(IRQ).toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/$(IRQ).bench

SIGNOFF_SCRIPTS += eco-checks

# PICTURE
# The ECO's layout with its cells marked
doc/images/$(IRQ).png: $(IRQ_DIR)/8_final.odb scripts/layout_picture.tcl
	@mkdir -p $(@D)
	@PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$(IRQ_MACRO_LEFS)" DEF=$(IRQ_DIR)/final.def IMAGE=$@ \
	  WIDTH=$(PICTURE_WIDTH_$(TOP)) DRAW_WIDTH=$(PICTURE_DRAW_WIDTH_$(TOP)) \
	  MARK_CELLS=$(IRQ_DIR)/8_final.cells MARK_TEXT="1.1 ECO" \
	  $(call PICTURE_RUN,scripts/layout_picture.tcl,$(IRQ_DIR)/picture.log) > /dev/null 2>&1 \
	  || { tail -n 20 $(IRQ_DIR)/picture.log; exit 1; }
	@$(MAGICK) $@ -resize $(PICTURE_WIDTH_$(TOP))x $@
	@if command -v pngquant > /dev/null; then pngquant 24 --speed 1 --nofs --force --output $@ -- $@; fi

pictures: doc/images/$(IRQ).png
