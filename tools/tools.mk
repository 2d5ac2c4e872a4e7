# Tool commands of the flow, included by the Makefile

SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_EFFORT ?= medium

PNR = laypnr
PNR_OPTIONS = -exit -no_init -no_splash -threads $(THREADS)

SIM = poppy
SIM_RUN = $(SIM) sim

# Netlists run with zero delay, from the kit's cell models read as libraries
SIM_THREADS ?= 2
SIM_GATE_OPTIONS = -nospecify --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)
SIM_TOP = --top
SIM_DEFINE = -D
SIM_LIBRARY = -v

EQUIV = eqcheck
EQUIV_SCRIPT = tools/equiv.tcl
EQUIV_BUDGET ?= 1800

TOOL_VERSIONS = $(SYNTH) --version; $(PNR) -version; $(SIM) --version; $(EQUIV) --version

# $(call run_synthesis,LEVEL[,FOLDER[,FILES]]): netlist, reports and stages in FOLDER,
# $(BUILD)/LEVEL unless given, from FILES or the level's RTL
define run_synthesis
	@mkdir -p $(or $2,$(BUILD)/$1)
	@echo "synthesis of $1, log in $(or $2,$(BUILD)/$1)/synth.log"
	@SYNTH_TOP=$1 SYNTH_OUT=$(or $2,$(BUILD)/$1) SYNTH_SDC=constraints/$1.sdc \
	SYNTH_FILES="$(or $3,$(RTL_$1))" SYNTH_BLACKBOXES="$(BLACKBOXES_$1)" \
	SYNTH_CELL_LIBS="$(SLOW_CELL_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS_$1)" \
	SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS_$1)" SYNTH_WIRE_RC=$(WIRE_RC) \
	SYNTH_DONT_USE="$(DONT_USE_CELLS)" SYNTH_PERIOD=$(CORE_PERIOD) SYNTH_FAST_PERIOD=$(FAST_PERIOD) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) SIGNOFF_HOME=$(SIGNOFF_HOME) THREADS=$(THREADS) \
	$(SYNTH) $(SYNTH_SCRIPT) > $(or $2,$(BUILD)/$1)/synth.log 2>&1 || { tail -30 $(or $2,$(BUILD)/$1)/synth.log; exit 1; }
	@grep -h "^Note: \[FLOW-040\]" $(or $2,$(BUILD)/$1)/synth.log | sed 's/^Note: \[FLOW-040\] /estimate: /' >> $(or $2,$(BUILD)/$1)/timing.txt
	@sed -n 's/.*met with \([0-9.]*\) ps to spare.*/\1/p; s/.*missed by \([0-9.]*\) ps.*/-\1/p' $(or $2,$(BUILD)/$1)/timing.txt | \
	    awk '{ printf "estimate_slack_ps %.1f period_ps $(CORE_PERIOD)\nestimate_slack_ps %.1f period_ps $(FAST_PERIOD) (same netlist, register paths lose the difference)\n", $$1, $$1 - ($(CORE_PERIOD) - $(FAST_PERIOD)) }' >> $(or $2,$(BUILD)/$1)/timing.txt
	@cat $(or $2,$(BUILD)/$1)/cells.txt $(or $2,$(BUILD)/$1)/timing.txt
endef

# $(call run_equivalence,LEVEL,NETLIST,WORK,STAGES,IGNORED CELLS)
define run_equivalence
	@echo "equivalence of $2 with the RTL of $1, in $3"
	@tclsh $(EQUIV_SCRIPT) top $1 netlist $2 work $3 stages "$4" ignored "$5" \
	    clocks "$(CLOCKS_$1)" libs "$(SLOW_CELL_LIBS) $(MACRO_LIBS_$1)" files "$(RTL_$1)" \
	    blackboxes "$(BLACKBOXES_$1)" threads $(THREADS) budget $(EQUIV_BUDGET)
endef
