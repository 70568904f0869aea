# OWN CHECKS OF THE ECO TOP
# The checks of the 1.3 top run again on the ECO's layout, with its patched bench, constraints and
# chain list, and the clock slew and floorplan checks with them.
ECO_CHECKS_DIR := $(BUILD)/checks_refused
ECO_CHECK_VARS = CHECK_TOP_DIR=$(ECO_DIR) CHECK_TOP_NETLIST=$(ECO_NETLIST) CHECK_DESIGN=$(ECO_SRC)/design.json \
  CHECK_SDC_DIR=$(ECO_SRC)/constraints CHECK_XPROP_BENCH=$(ECO_SRC)/tests/xprop/stap_xprop_tb.sv \
  CHECK_SIGNOFF=$(BUILD)/signoff/$(ECO) CHECKS_DIR=$(ECO_CHECKS_DIR) CHECK_SPARES_IN_USE=$(ECO_DIR)/5_final.record
ECO_CLOCK_SLEW_LOGS := $(foreach mode,func shift,$(foreach corner,$(CLOCK_CORNERS),$(ECO_DIR)/clock_slew_$(mode)_$(corner).log))

define eco_clock_slew
$(ECO_DIR)/clock_slew_$(1)_%.log: $(ECO_DIR)/5_final.odb $(ECO_SRC)/design.json scripts/clock_slew.tcl
	@CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) CORNER=$$* LEVEL=$(TOP) BUILD_DIR=$(ECO_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	  SDC=$(ECO_SRC)/constraints/$(TOP)_$(1).sdc $$(call PNR_RUN,scripts/clock_slew.tcl,$$@)
	@grep "^CLOCK SLEW: $(TOP)_$(1)" $$@
endef
$(foreach mode,func shift,$(eval $(call eco_clock_slew,$(mode))))

.PHONY: eco-checks eco-check-floorplan eco-check-clock-slew
eco-check-clock-slew: $(ECO_CLOCK_SLEW_LOGS)

# The final layout with the spares in use listed by the ECO's record, and the reach of those left
eco-check-floorplan: $(ECO_DIR)/5_final.odb
	$(FLOORPLAN_CHECK) --level $(TOP) --build $(ECO_DIR) --def $(ECO_DIR)/final.def --start-def $(TOP_DIR)/3_scan.def \
	  --in-use $(ECO_DIR)/5_final.record

eco-checks: $(ECO_SRC)/design.json
	@status=0; for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check $(ECO_CHECK_VARS) || status=1; done; \
	for check in eco-check-floorplan eco-check-clock-slew; do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

SIGNOFF_SCRIPTS += eco-checks

# PICTURE
# The ECO's layout with its spares in use marked
$(ECO_DIR)/spares_in_use.txt: $(ECO_DIR)/5_final.odb
	@awk -F'\t' '$$1 == "cell" {print $$2}' $(ECO_DIR)/5_final.record > $@
	@test -s $@ || { echo "eco: the record names no spare in use"; exit 1; }

doc/images/$(ECO).png: $(ECO_DIR)/5_final.odb $(ECO_DIR)/spares_in_use.txt scripts/layout_picture.tcl
	@mkdir -p $(@D)
	@PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$(ECO_MACRO_LEFS)" DEF=$(ECO_DIR)/final.def IMAGE=$@ \
	  WIDTH=$(PICTURE_WIDTH_$(TOP)) DRAW_WIDTH=$(PICTURE_DRAW_WIDTH_$(TOP)) \
	  MARK_LIST=$(ECO_DIR)/spares_in_use.txt MARK_TEXT="1.3.1 spares in use" \
	  $(call PICTURE_RUN,scripts/layout_picture.tcl,$(ECO_DIR)/picture.log) > /dev/null 2>&1 \
	  || { tail -n 20 $(ECO_DIR)/picture.log; exit 1; }
	@$(MAGICK) $@ -resize $(PICTURE_WIDTH_$(TOP))x $@
	@if command -v pngquant > /dev/null; then pngquant 24 --speed 1 --nofs --force --output $@ -- $@; fi

pictures: doc/images/$(ECO).png
