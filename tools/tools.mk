# TOOLS
GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# LIBRARIES
# Synthesis maps at the slow corner and may mix these thresholds. The macro
# views come last, because the first library sets the units (ps and fF).
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
ASAP7_NLDM := $(ASAP7_DIR)/lib/NLDM
SYNTH_VTS ?= RVT LVT SLVT
SYNTH_CELL_LIBS := $(foreach vt,$(SYNTH_VTS), \
  $(ASAP7_NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
SYNTH_MACRO_LIBS := $(ASAP7_NLDM)/fakeram_256x64.lib $(ASAP7_NLDM)/fakeregfile_64x64.lib
SYNTH_LEFS := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(SYNTH_VTS),$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef) \
  $(ASAP7_DIR)/lef/fakeram_256x64.lef $(ASAP7_DIR)/lef/fakeregfile_64x64.lef

# SYNTHESIS
# $(call SYNTH_RUN,top module,sources,constraints,black boxes,folder,netlist,block models)
# Cell choice, registers and clock gating are set in tools/synth.tcl. The SDC
# sources the sign-off helper, hence the extra SDC folder.
SYNTH_RUN = mkdir -p $(5) && \
  SYNTH_TOP='$(1)' SYNTH_SOURCES='$(2)' SYNTH_SDC='$(3)' SYNTH_BLACKBOXES='$(4)' \
  SYNTH_OUT='$(5)' SYNTH_NETLIST='$(6)' SYNTH_THREADS='$(TOOL_THREADS)' SYNTH_SDC_DIR=/opt/signoff \
  SYNTH_LIBS='$(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS) $(7)' SYNTH_LEFS='$(SYNTH_LEFS)' \
  $(GATESYN) --run-record $(5)/synth.run.json tools/synth.tcl > $(5)/synth.log 2>&1 \
  || { tail -n 40 $(5)/synth.log; exit 1; }

# $(call REFERENCE_RUN,top module,sources,black boxes,output,outputs to leave out)
# The flat word-level reference that the equivalence check compares against.
REFERENCE_RUN = $(GATESYN) ref --top $(1) $(addprefix --lib ,$(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS)) \
  $(addprefix --blackbox ,$(3)) $(addprefix --remove-port ,$(5)) --findings $(4).findings -o $(4) $(2)

# EQUIVALENCE
# $(call EQUIV_RUN,folder,job)
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the resolved folder with every input one level below. Only exit 0
# passes (2 means no answer), and then only with a report of a decided proof
# (tools/equivalence/report.py).
EQUIV_REPORT := $(CURDIR)/tools/equivalence/report.py
EQUIV_RUN = cd $$(realpath $(1)) && { $(EQCHECK) --config $(2) > eqcheck.log 2>&1 \
  || { tail -n 30 eqcheck.log; exit 1; }; } && $(PYTHON) $(EQUIV_REPORT) proof report.json
EQUIV_BUDGET_S ?= 1800

# PLACE AND ROUTE
# $(call PNR_RUN,script,log)
# The layout scripts reach the router's own commands through the procs of the hook file.
PNR_HOOKS := tools/pnr_hooks.tcl
PNR_RUN = PNR_HOOKS=$(PNR_HOOKS) $(LAYPNR) -threads $(TOOL_THREADS) -no_splash -exit -log $(2) $(1) > /dev/null \
  || { tail -n 30 $(2); exit 1; }

# SIMULATION
# $(call SIM_RUN,file list,top,seed)
SIM_RUN = $(POPPY) sim -f $(1) --top $(2) --seed $(3)

# OWN CHECKS
# Netlist simulations, router Tcl runs with a time-out, and netlists in JSON.
SIM_NETLIST := tools/netlist_sim.sh
PNR_TCL := tools/pnr_tcl.sh
NETLIST_JSON := tools/netlist_json.sh

# EQUIVALENCE JOBS
# A job is filled in from its template. Where the reference holds x (reads
# past the end of an array), the netlist may give any value there. A block
# below the level is compared at its pins, by its timing model.
# $(call equiv_job,template,folder,top,clocks,control rule,block models)
define equiv_job
golden_x=free; \
if grep -qE '^(x|undriven|full_case|parallel_case) ' $(2)/in/ref.v.findings; then golden_x=dont_care; fi; \
sed -e "s|@TOP@|$(3)|" -e "s|@CLOCKS@|$(4)|" -e "s|@CONTROL_RULE@|$(5)|" -e "s|@GOLDEN_X@|$$golden_x|" \
  -e "s|@LIBS@|$(foreach lib,$(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS),'$(lib)', )$(foreach lib,$(6),'in/$(notdir $(lib))', )|; s|, \]|]|" \
  -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" -e "s|@THREADS@|$(TOOL_THREADS)|" $(1) > $(2)/job.yaml
endef
