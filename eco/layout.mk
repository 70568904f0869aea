# LAYOUT STAGES
# Each stage reads the one before it, from the routed 1.3 database on, and reruns when the
# content of its inputs changes. The stages run with the 1.3 top's settings and the patched
# constraints.
ECO_STAGES := 1_logic 2_clocks 3_route 4_repair 5_final
eco_env = CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) LEVEL=$(TOP) BUILD_DIR=$(ECO_DIR) BASE_DIR=$(TOP_DIR) PLATFORM_DIR=$(PLATFORM_DIR) SDC=$(ECO_SDC_FUNC)

# $(call eco_stage,stage,database before,inputs)
define eco_stage
$(ECO_DIR)/$(1).sum: $(3) FORCE
	@mkdir -p $$(@D)
	@$$(STAMP) $$@ eco/$(1).tcl eco/eco.tcl $(LAYOUT_COMMON) flow/$(TOP).cfg.tcl flow/$(TOP).route.cfg.tcl $(3) -- $(TOOL_THREADS)

$(ECO_DIR)/$(1).odb: $(2) $(ECO_DIR)/$(1).sum
	@echo "eco: $(1)"
	@$(eco_env) $$(call PNR_RUN,eco/$(1).tcl,$(ECO_DIR)/$(1).log)
endef

$(eval $(call eco_stage,1_logic,$(TOP_DIR)/12_final.odb $(ECO_SRC)/design.json,$(TOP_DIR)/scan_chains.tsv))
$(eval $(call eco_stage,2_clocks,$(ECO_DIR)/1_logic.odb $(TOP_DIR)/final.spef,$(ECO_SDC_FUNC)))
$(eval $(call eco_stage,3_route,$(ECO_DIR)/2_clocks.odb,$(PNR_HOOKS)))
$(eval $(call eco_stage,4_repair,$(ECO_DIR)/3_route.odb,$(ECO_SDC_FUNC) $(PNR_HOOKS)))
$(eval $(call eco_stage,5_final,$(ECO_DIR)/4_repair.odb,$(PNR_HOOKS)))

.PHONY: eco-layout
eco-layout: $(ECO_DIR)/5_final.odb

$(ECO_DIR)/12_final.odb $(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/final.spef: $(ECO_DIR)/5_final.odb ;

# GDS
# Streamed as the 1.3 top is, with the macros' LEF views and the lane's GDS.
ECO_MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(LANE_DIR)/$(LANE).lef

$(ECO_DIR)/gds.sum: FORCE
	@$(STAMP) $@ scripts/def_to_gds.py $(ECO_MACRO_LEFS) $(LANE_DIR)/final.gds

$(ECO_DIR)/final.gds: $(ECO_DIR)/5_final.odb $(ECO_DIR)/gds.sum
	@echo "eco: GDS"
	@$(GDS_RUN) $(ECO_DIR)/final.def $@ --top $(TOP) $(addprefix --lef ,$(ECO_MACRO_LEFS)) \
	  $(addprefix --cells ,$(GDS_CELLS) $(LANE_DIR)/final.gds) > $(ECO_DIR)/gds.log 2>&1 \
	  || { tail -n 20 $(ECO_DIR)/gds.log; exit 1; }

eco-layout: $(ECO_DIR)/final.gds
