# Reference fetcher: synthesis, equivalence, sign-off and CI for every level

THREADS ?= 4
BUILD ?= build
LEVELS := mcf_top mcf_cache mcf_filter
PARTITIONS := mcf_cache mcf_filter
SIGNOFF ?= signoff
SIGNOFF_HOME ?= /opt/signoff
export TMPDIR := /tmp

# Core clock: 960 MHz base revision, 1.0 GHz revision
CORE_PERIOD ?= 1041.7
FAST_PERIOD ?= 1000

# Kit views at the slow corner; SLVT is left to timing repair
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR = $(PLATFORM_DIR)/lef
SYNTH_VTS = RVT LVT
SLOW_CELL_LIBS = $(foreach vt,$(SYNTH_VTS), \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
TECH_LEF = $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS = $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef
WIRE_RC = $(PLATFORM_DIR)/setRC.tcl

# Cells kept out of synthesis: the platform's weak cells, scan flops (swapped in after
# the floorplan), clock gates other than the RTL's own, and flops without a scan twin
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# Cells with no function that layout adds
LAYOUT_ONLY_CELLS = TAPCELL* FILLER* DECAP*

# Levels
design_json = $(if $(filter mcf_top,$1),design.json,designs/$1.json)
json_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $1)
RTL_mcf_top = $(call json_files,design.json)
RTL_mcf_cache = $(call json_files,designs/mcf_cache.json)
RTL_mcf_filter = $(call json_files,designs/mcf_filter.json)

MACROS_mcf_top = fakeram7_256x32
MACROS_mcf_cache = fakeram_256x64 fakeram7_64x28 fakeregfile_32x46
MACROS_mcf_filter =
$(foreach level,$(LEVELS),$(eval MACRO_LIBS_$(level) = $(MACROS_$(level):%=$(LIB_DIR)/%.lib)))
$(foreach level,$(LEVELS),$(eval MACRO_LEFS_$(level) = $(MACROS_$(level):%=$(LEF_DIR)/%.lef)))

BLACKBOXES_mcf_top = $(PARTITIONS)
CLOCKS_mcf_top = core_clk reg_clk
CLOCKS_mcf_cache = core_clk
CLOCKS_mcf_filter = core_clk

# Released layouts: the routed databases of each revision with their spare cells
SPARES_BUILD = $(BUILD)/spares
RELEASE_LAYOUTS = $(SPARES_BUILD)/960mhz
RELEASE_ECO_LAYOUTS = $(SPARES_BUILD)/1ghz

# Netlists and layouts handed between the steps
SYNTH_NETLIST = $(BUILD)/$1/synth.v
PLACED_NETLIST_mcf_cache ?= $(BUILD)/mcf_cache/placed.v
PLACED_DEF_mcf_cache ?= $(BUILD)/mcf_cache/placed.def

include tools/tools.mk

.PHONY: all synth bench early equiv signoff model ci versions clean \
    $(LEVELS:%=mutants-%) $(LEVELS:%=synth-%) $(LEVELS:%=equiv-%) $(LEVELS:%=early-%) $(LEVELS:%=bench-%) $(LEVELS:%=signoff-%)

all: synth

# Synthesis
synth: $(LEVELS:%=synth-%)

$(LEVELS:%=synth-%): synth-%: $(BUILD)/%/synth.v

.SECONDEXPANSION:
$(BUILD)/%/synth.v: $$(RTL_$$*) $$(call design_json,$$*) constraints/%.sdc $(SYNTH_SCRIPT) tools/tools.mk
	$(call run_synthesis,$*)

# Equivalence of the synthesized netlist, or of NETLIST=... with the RTL
equiv: $(LEVELS:%=equiv-%)

$(LEVELS:%=equiv-%): equiv-%: $(BUILD)/%/synth.v
	$(call run_equivalence,$*,$(or $(NETLIST),$(BUILD)/$*/synth.v),$(BUILD)/$*/equiv,$(BUILD)/$*/stages,$(if $(NETLIST),$(LAYOUT_ONLY_CELLS)))

equiv-placed-mcf_cache: $(PLACED_NETLIST_mcf_cache)
	$(call run_equivalence,mcf_cache,$<,$(BUILD)/mcf_cache/equiv_placed,$(BUILD)/mcf_cache/stages,$(LAYOUT_ONLY_CELLS))

# Constraints and taps before routing, on the synthesized netlist or on EARLY=...
early: $(LEVELS:%=early-%)

$(LEVELS:%=early-%): early-%: $(BUILD)/%/synth.v
	$(SIGNOFF) run signoff/$*.toml -j $(THREADS) --early $(or $(EARLY),$(BUILD)/$*/synth.v)

early-placed-mcf_cache: $(PLACED_DEF_mcf_cache)
	$(SIGNOFF) run signoff/mcf_cache.toml -j $(THREADS) --early $<

# Bench on the RTL, at every level
BENCH_CHECKS ?= lock,design,bench

bench: $(LEVELS:%=bench-%)

$(LEVELS:%=bench-%): bench-%:
	$(SIGNOFF) run signoff/$*.toml -j $(THREADS) --only $(BENCH_CHECKS) --out $(BUILD)/signoff_$*

# The same with the mutants, which repeat the runs many times
$(LEVELS:%=mutants-%): mutants-%:
	$(SIGNOFF) run signoff/$*.toml -j $(THREADS) --only $(BENCH_CHECKS),mutants --out $(BUILD)/signoff_$*_mutants

# Full sign-off: every level built to GDS, partitions first, then the project's own checks,
# then the 1.0 GHz revision's ECO rounds and their sign-off, and the hand-off of both.
# Every step runs, and the last line counts them. Steps joined by + run side by
# side, each sign-off run on SIGNOFF_SIDE_JOBS cores: the two partitions fit in
# memory together, while the top's run takes most of it alone.
SIGNOFF_STEPS ?= signoff-mcf_cache+signoff-mcf_filter signoff-mcf_top $(LEVELS:%=views-%) check-spares checks-release \
    check-floorplan flat-timing gatelevel-release checks-bad flat-timing-bad check-gds-bad check-spares-bad \
    signoff-eco-mcf_cache+signoff-eco-mcf_filter signoff-eco-mcf_top $(LEVELS:%=views-eco-%) flat-timing-eco \
    input-budgets-check input-budgets-bad hold-buffers \
    check-eco-changes check-eco-slvt check-eco-changes-bad check-eco-supply-bad \
    signoff-first-error signoff-eco-first-error check-metal-only check-metal-only-bad \
    handoff check-handoff-timing

signoff:
	@mkdir -p $(BUILD)/signoff_steps
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	    start=$$(date +%s); \
	    targets=$$(echo $$step | tr + ' '); \
	    side=$$(echo $$targets | wc -w); \
	    options=$$([ $$side -gt 1 ] && echo "-j$$side SIGNOFF_JOBS=$(SIGNOFF_SIDE_JOBS)"); \
	    if $(MAKE) --no-print-directory $$options $$targets > $(BUILD)/signoff_steps/$$step.log 2>&1; then \
	        passed=$$((passed + 1)); echo "PASS $$step ($$(( $$(date +%s) - start )) s)"; \
	    else \
	        failed=$$((failed + 1)); echo "FAIL $$step ($$(( $$(date +%s) - start )) s)"; tail -25 $(BUILD)/signoff_steps/$$step.log; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Whole sign-off runs may take more cores than the layout stages, whose thread
# count stays pinned so that they repeat; SIGNOFF_OPTIONS can add --record or --release.
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF_SIDE_JOBS ?= $(shell expr \( $(SIGNOFF_JOBS) + 1 \) / 2)
SIGNOFF_OPTIONS ?=

$(LEVELS:%=signoff-%): signoff-%: $(RELEASE_LAYOUTS)/%/final.gds
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_OPTIONS)

# The top is timed by its partitions' views at every corner
signoff-mcf_top: $(foreach p,$(PARTITIONS),$(foreach corner,slow typical fast,$(RELEASE_LAYOUTS)/$p/$p_$(corner).lib))

# Checks of the targets that sign-off does not measure, and the scan and reset
# simulations, on the released layouts
.PHONY: checks-release gatelevel-release

checks-release: $(LEVELS:%=$(RELEASE_LAYOUTS)/%/final.def)
	@$(MAKE) --no-print-directory checks CHECK_LAYOUTS=$(RELEASE_LAYOUTS)

gatelevel-release: $(LEVELS:%=$(RELEASE_LAYOUTS)/%/final.v)
	@$(MAKE) --no-print-directory gatelevel $(foreach level,$(LEVELS),NETLIST_$(level)=$(RELEASE_LAYOUTS)/$(level)/final.v \
	    CHAINS_$(level)=$(BUILD)/$(level)/scan_chains.txt)

# Reference model and layout steps, from their own makefiles
ifneq ($(wildcard model/model.mk),)
include model/model.mk
else
model:
	@echo "model/model.mk is missing"; exit 1
endif

-include flow/physical.mk
include flow/gds.mk
include scripts/checks.mk
include tb/gatelevel.mk
include tb/bench.mk
include eco/eco.mk
include eco/first_error/first_error.mk
-include flow/spares.mk
include flow/handoff.mk

# CI: every step runs, and the last line counts them
# The top's bench, coverage and mutants take longest, so they run beside the
# other steps on threads of their own, and the others run in turn.
CI_SIDE_STEPS ?= function-mcf_top
CI_SIDE_THREADS ?= 8
CI_STEPS ?= $(PARTITIONS:%=coverage-%) synth-mcf_cache place-mcf_cache equiv-placed-mcf_cache \
    early-placed-mcf_cache early-mcf_filter early-mcf_top check-floorplan-mcf_cache check-floorplan-bad \
    scan-mcf_cache xcheck-mcf_cache checks-bad check-eco-changes-bad check-eco-supply-bad check-gds-bad check-metal-only-bad \
    hold-buffers-bad input-budgets-bad

# $(call ci_step,STEP,MAKE OPTIONS): runs one step and prints its result line
ci_step = start=$$(date +%s); \
    if $(MAKE) --no-print-directory $1 $2 > $(BUILD)/ci/$1.log 2>&1; then \
        echo "PASS $1 ($$(( $$(date +%s) - start )) s)"; \
    else \
        echo "FAIL $1 ($$(( $$(date +%s) - start )) s)"; \
    fi

ci:
	@mkdir -p $(BUILD)/ci
	@rm -f $(BUILD)/ci/*.result
	@for step in $(CI_SIDE_STEPS); do \
	    ( $(call ci_step,$$step,THREADS=$(CI_SIDE_THREADS)) ) > $(BUILD)/ci/$$step.result & \
	done; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    $(call ci_step,$$step,) > $(BUILD)/ci/$$step.result; \
	    cat $(BUILD)/ci/$$step.result; \
	    if grep -q "^PASS" $(BUILD)/ci/$$step.result; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); tail -25 $(BUILD)/ci/$$step.log; fi; \
	done; \
	wait; \
	for step in $(CI_SIDE_STEPS); do \
	    cat $(BUILD)/ci/$$step.result; \
	    if grep -q "^PASS" $(BUILD)/ci/$$step.result; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); tail -25 $(BUILD)/ci/$$step.log; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(LEVELS:%=$(BUILD)/%) $(LEVELS:%=$(BUILD)/signoff_%) $(BUILD)/ci
