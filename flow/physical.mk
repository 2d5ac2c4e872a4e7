# Floorplan, power grid, scan and placement of every level, included by the Makefile

PHYS_STAGES := floorplan pdn scan_swap global_place scan_stitch detail_place cts global_route detail_route final
# Stages behind the tree repair hold, so they load both corners
ROUTE_CORNERS = CORNERS="slow fast"
# Partition views for the top come from the final database; a trial of the top
# can take them from placement with VIEW_STAGE=6_detail_place
VIEW_STAGE ?= 10_final
PHYS_FLOW := flow/setup.tcl flow/hierarchy.tcl tools/router.tcl
PICTURE_TOOL ?= openroad
PICTURE_WIDTH_mcf_top = 1000
PICTURE_WIDTH_mcf_cache = 400
PICTURE_WIDTH_mcf_filter = 160
PICTURE_GRID_mcf_top = 8
PICTURE_GRID_mcf_cache = 4
PICTURE_GRID_mcf_filter = 4
PARTITION_VIEWS := $(foreach p,$(PARTITIONS),$(BUILD)/$p/$p.lef $(foreach corner,slow typical fast,$(BUILD)/$p/$p_$(corner).lib))

.PHONY: $(LEVELS:%=views-%) $(LEVELS:%=floorplan-%) $(LEVELS:%=place-%) $(LEVELS:%=cts-%) $(LEVELS:%=route-%) $(LEVELS:%=final-%) $(LEVELS:%=picture-%) $(LEVELS:%=congestion-%) \
    $(LEVELS:%=check-floorplan-%) $(PARTITIONS:%=abstract-%) check-floorplan check-floorplan-bad pictures bump-sources

# $(call phys_run,LEVEL,SCRIPT,LOG,VARIABLES): one stage in a session of its own
define phys_run
	@mkdir -p $(BUILD)/$1/logs
	@echo "$2 of $1, log in $(BUILD)/$1/logs/$3.log"
	@LEVEL=$1 BUILD_DIR=$(BUILD)/$1 PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	CORE_PERIOD=$(CORE_PERIOD) FAST_PERIOD=$(FAST_PERIOD) MACROS="$(MACROS_$1)" \
	DONT_USE="$(DONT_USE_CELLS)" $4 \
	$(PNR) $(PNR_OPTIONS) flow/$2.tcl > $(BUILD)/$1/logs/$3.log 2>&1 \
	    || { tail -30 $(BUILD)/$1/logs/$3.log; exit 1; }
endef

# Databases of every stage are kept for the next runs and for inspection
.PRECIOUS: $(BUILD)/%/synth.v $(BUILD)/%/1_floorplan.odb $(BUILD)/%/2_pdn.odb $(BUILD)/%/3_scan.odb \
    $(BUILD)/%/4_global_place.odb $(BUILD)/%/5_scan_stitch.odb $(BUILD)/%/6_detail_place.odb \
    $(BUILD)/%/placed.def $(BUILD)/%/placed.v $(BUILD)/%/7_cts.odb $(BUILD)/%/8_global_route.odb \
    $(BUILD)/%/9_route.odb $(BUILD)/%/10_final.odb $(BUILD)/%/final.def $(BUILD)/%/final.v $(BUILD)/%/final.spef

# Stages
$(BUILD)/%/1_floorplan.odb: $(BUILD)/%/synth.v flow/floorplan.tcl flow/%.tcl flow/outline_partition.tcl \
    flow/outline_top.tcl flow/macros_cache.tcl flow/macros_top.tcl $(PHYS_FLOW)
	$(call phys_run,$*,floorplan,floorplan)

$(BUILD)/%/2_pdn.odb: $(BUILD)/%/1_floorplan.odb flow/pdn.tcl
	$(call phys_run,$*,pdn,pdn)

$(BUILD)/%/3_scan.odb: $(BUILD)/%/2_pdn.odb flow/scan_swap.tcl
	$(call phys_run,$*,scan_swap,scan_swap)

$(BUILD)/%/4_global_place.odb: $(BUILD)/%/3_scan.odb flow/global_place.tcl constraints/%.sdc
	$(call phys_run,$*,global_place,global_place)

$(BUILD)/%/5_scan_stitch.odb: $(BUILD)/%/4_global_place.odb flow/scan_stitch.tcl
	$(call phys_run,$*,scan_stitch,scan_stitch)

$(BUILD)/%/6_detail_place.odb $(BUILD)/%/placed.def $(BUILD)/%/placed.v: $(BUILD)/%/5_scan_stitch.odb \
    flow/detail_place.tcl constraints/%.sdc
	$(call phys_run,$*,detail_place,detail_place)

$(BUILD)/%/7_cts.odb: $(BUILD)/%/6_detail_place.odb flow/cts.tcl flow/scan_order.tcl
	$(call phys_run,$*,cts,cts,$(ROUTE_CORNERS))

$(BUILD)/%/8_global_route.odb: $(BUILD)/%/7_cts.odb flow/global_route.tcl
	$(call phys_run,$*,global_route,global_route,$(ROUTE_CORNERS))

$(BUILD)/%/9_route.odb: $(BUILD)/%/8_global_route.odb flow/detail_route.tcl
	$(call phys_run,$*,detail_route,detail_route,$(ROUTE_CORNERS))

$(BUILD)/%/10_final.odb $(BUILD)/%/final.def $(BUILD)/%/final.v $(BUILD)/%/final.spef &: $(BUILD)/%/9_route.odb flow/final.tcl
	$(call phys_run,$*,final,final,$(ROUTE_CORNERS))

# The top is placed with the partitions' abstracts and timing models
$(BUILD)/mcf_top/1_floorplan.odb: $(PARTITION_VIEWS)

# Partition views, one corner a session
define partition_views
$(BUILD)/$1/$1.lef $(BUILD)/$1/$1_slow.lib &: $(BUILD)/$1/$(VIEW_STAGE).odb flow/abstract.tcl
	$$(call phys_run,$1,abstract,abstract_slow,CORNER=slow VIEW_STAGE=$(VIEW_STAGE))

$(BUILD)/$1/$1_typical.lib: $(BUILD)/$1/$(VIEW_STAGE).odb flow/abstract.tcl
	$$(call phys_run,$1,abstract,abstract_typical,CORNER=typical VIEW_STAGE=$(VIEW_STAGE))

$(BUILD)/$1/$1_fast.lib: $(BUILD)/$1/$(VIEW_STAGE).odb flow/abstract.tcl
	$$(call phys_run,$1,abstract,abstract_fast,CORNER=fast VIEW_STAGE=$(VIEW_STAGE))

abstract-$1: $(BUILD)/$1/$1.lef $(BUILD)/$1/$1_typical.lib $(BUILD)/$1/$1_fast.lib
endef
$(foreach level,$(LEVELS),$(eval $(call partition_views,$(level))))

# Hand-off views of a level: GDS, abstract, Liberty for each corner, netlist, parasitics and constraints
define handoff_views
views-$1: $(RELEASE_LAYOUTS)/$1/final.gds $(RELEASE_LAYOUTS)/$1/$1.lef $(RELEASE_LAYOUTS)/$1/$1_typical.lib \
    $(RELEASE_LAYOUTS)/$1/$1_fast.lib
	@mkdir -p $(BUILD)/views/$1
	@for file in final.gds $1.lef $1_slow.lib $1_typical.lib $1_fast.lib final.v final.spef; do \
	    cp $(RELEASE_LAYOUTS)/$1/$$$$file $(BUILD)/views/$1/; done
	@cp constraints/$1.sdc $(BUILD)/views/$1/$1.sdc
	@ls -l $(BUILD)/views/$1
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_views,$(level))))


$(LEVELS:%=floorplan-%): floorplan-%: $(BUILD)/%/3_scan.odb

$(LEVELS:%=place-%): place-%: $(BUILD)/%/placed.def

$(LEVELS:%=cts-%): cts-%: $(BUILD)/%/7_cts.odb

$(LEVELS:%=route-%): route-%: $(BUILD)/%/9_route.odb

$(LEVELS:%=final-%): final-%: $(BUILD)/%/final.def

# Congestion of the placed design by a global route, which is not kept
$(LEVELS:%=congestion-%): congestion-%: $(BUILD)/%/6_detail_place.odb flow/congestion.tcl
	$(call phys_run,$*,congestion,congestion)
	@grep -E "GRT-9038|GRT-9011|^Total" $(BUILD)/$*/logs/congestion.log

# Layout pictures, generated from the routed DEF and committed
pictures: $(LEVELS:%=picture-%)

$(LEVELS:%=picture-%): picture-%: doc/images/%.png

doc/images/%.png: $(BUILD)/%/final.def flow/picture.tcl
	@mkdir -p doc/images
	LEVEL=$* PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(MACROS_$*)" PICTURE_DEF=$< PICTURE_PNG=$@ \
	PICTURE_LEFS="$(if $(filter mcf_top,$*),$(foreach p,$(PARTITIONS),$(BUILD)/$p/$p.lef))" \
	PICTURE_WIDTH=$(PICTURE_WIDTH_$*) PICTURE_GRID=$(PICTURE_GRID_$*) QT_QPA_PLATFORM=offscreen \
	$(PICTURE_TOOL) -no_init -exit flow/picture.tcl > $(BUILD)/$*/logs/picture.log 2>&1 \
	    || { tail -20 $(BUILD)/$*/logs/picture.log; exit 1; }

# Floorplan and scan check of the placed levels, and of a faulty case that it must fail
FLOORPLAN_LEVELS ?= $(LEVELS)
PHYS_LEFS = $(TECH_LEF) $(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
check_lefs = $(PHYS_LEFS) $(MACRO_LEFS_$1) $(if $(filter mcf_top,$1),$(foreach p,$(PARTITIONS),$(BUILD)/$p/$p.lef))

# $(call check_floorplan,LEVEL,DEF,SETTINGS,LOG)
define check_floorplan
	@mkdir -p $(dir $4)
	@CHECK_LEVEL=$1 CHECK_DEF=$2 CHECK_LEFS="$(call check_lefs,$1)" CHECK_SETTINGS="$3" \
	$(PNR) $(PNR_OPTIONS) scripts/check_floorplan.tcl > $4 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL|  |die|utilization|check_floorplan)" $4; exit $$status
endef

check-floorplan: $(FLOORPLAN_LEVELS:%=check-floorplan-%) check-floorplan-bad

$(LEVELS:%=check-floorplan-%): check-floorplan-%: $(BUILD)/%/placed.def
	$(call check_floorplan,$*,$<,flow/hierarchy.tcl flow/$*.tcl,$(BUILD)/$*/logs/check_floorplan.log)

check-floorplan-mcf_top: $(PARTITIONS:%=abstract-%)

FLOORPLAN_BAD = tests/cases/floorplan_bad
FLOORPLAN_BAD_FAILS = utilization keep-outs "pins face left" "pin sides" "ends on u_sync.first_stage" \
    "chain 1:" "no chain" "signal routing up to M7" "supply pins"

check-floorplan-bad:
	@mkdir -p $(BUILD)/floorplan_bad
	@CHECK_LEVEL=mcf_cache CHECK_DEF=$(FLOORPLAN_BAD)/mcf_cache.def CHECK_LEFS="$(call check_lefs,mcf_cache)" \
	CHECK_SETTINGS="flow/hierarchy.tcl flow/mcf_cache.tcl $(FLOORPLAN_BAD)/settings.tcl" \
	$(PNR) $(PNR_OPTIONS) scripts/check_floorplan.tcl > $(BUILD)/floorplan_bad/check.log 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL|  |die|check_floorplan)" $(BUILD)/floorplan_bad/check.log | tee $(BUILD)/floorplan_bad/check.txt; \
	if [ $$status -eq 0 ]; then echo "the faulty floorplan passed the check"; exit 1; fi; \
	for fault in $(FLOORPLAN_BAD_FAILS); do \
	    grep -q "^FAIL .*$$fault" $(BUILD)/floorplan_bad/check.txt || { echo "no failure for: $$fault"; exit 1; }; \
	done; \
	echo "the faulty floorplan failed the check as it must"

# Flat timing of the released top with its partitions' netlists and parasitics, each mode and corner in a session of its own
FLAT_RUNS := func_slow func_fast shift_slow shift_fast

.PHONY: flat-timing flat-timing-bad $(FLAT_RUNS:%=flat-%)

flat-timing: $(FLAT_RUNS:%=flat-%)

# $(call flat_run,MODE,CORNER,LOG,VARIABLES)
define flat_run
	@mkdir -p $(BUILD)/flat
	@BUILD_DIR=$(BUILD) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) MACROS="$(sort $(foreach l,$(LEVELS),$(MACROS_$l)))" \
	FLAT_MODE=$1 FLAT_CORNER=$2 $4 $(PNR) $(PNR_OPTIONS) scripts/flat_timing.tcl > $3 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL)" $3; exit $$status
endef

$(FLAT_RUNS:%=flat-%): flat-%: $(LEVELS:%=$(RELEASE_LAYOUTS)/%/final.spef) scripts/flat_timing.tcl constraints/mcf_top.sdc
	$(call flat_run,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(BUILD)/flat/$*.log,BUILD_DIR=$(RELEASE_LAYOUTS))

# A period cut to 600 ps must fail
flat-timing-bad: $(LEVELS:%=$(BUILD)/%/final.spef)
	@if $(MAKE) --no-print-directory flat-func_slow-cut; then echo "flat timing passed a 600 ps period"; exit 1; fi; \
	echo "flat timing failed the 600 ps period as it must"

flat-func_slow-cut:
	$(call flat_run,func,slow,$(BUILD)/flat/func_slow_cut.log,CORE_PERIOD=600)

# Feed points of the top's supply bumps for sign-off's drop check, written from the
# routed top and committed with the sign-off configuration
bump-sources: $(BUILD)/mcf_top/final.def scripts/bump_sources.py
	python3 scripts/bump_sources.py --def $< --out signoff/mcf_top.sources.toml

# Arrivals at the partitions' input pins, flat and alone, in both modes and at both
# corners, for each layout folder in BUDGET_LAYOUTS (make input-budgets); the budgets
# follow from them, less the margin of the specification. make input-budgets-check
# reads the same tables of the released layouts against constraints/input_budgets.txt
# and lists every pin whose flat hold slack is under the margin.
BUDGET_LAYOUTS ?= $(RELEASE_LAYOUTS) $(RELEASE_ECO_LAYOUTS)
BUDGET_MARGIN = 11
BUDGET_DIR = $(BUILD)/input_budgets

.PHONY: input-budgets input-budgets-check input-budgets-tables

input-budgets-tables:
	@for layout in $(BUDGET_LAYOUTS); do \
	    PNR="$(PNR)" PNR_OPTIONS="$(PNR_OPTIONS:-threads $(THREADS)=-threads 2)" PLATFORM_DIR=$(PLATFORM_DIR) \
	    MACROS="$(sort $(foreach l,$(LEVELS),$(MACROS_$l)))" \
	    scripts/input_budget_tables.sh $$layout $(BUDGET_DIR)/$$(basename $$layout) || exit 1; \
	done

input-budgets: input-budgets-tables scripts/input_budgets.py
	python3 scripts/input_budgets.py $(foreach layout,$(BUDGET_LAYOUTS),$(BUDGET_DIR)/$(notdir $(layout))) \
	    --margin $(BUDGET_MARGIN) --out $(BUDGET_DIR)/budgets.txt > $(BUDGET_DIR)/budgets_report.txt; \
	status=$$?; cat $(BUDGET_DIR)/budgets_report.txt; exit $$status

input-budgets-check: input-budgets-tables scripts/input_budgets.py constraints/input_budgets.txt
	python3 scripts/input_budgets.py $(foreach layout,$(BUDGET_LAYOUTS),$(BUDGET_DIR)/$(notdir $(layout))) \
	    --margin $(BUDGET_MARGIN) --budgets constraints/input_budgets.txt > $(BUDGET_DIR)/check.txt; \
	status=$$?; cat $(BUDGET_DIR)/check.txt; exit $$status

# The budget check must fail on a negative flat hold slack and on a line it cannot read
INPUT_BUDGETS_BAD = tests/cases/input_budgets_bad

.PHONY: input-budgets-bad
input-budgets-bad:
	@mkdir -p $(BUDGET_DIR)
	@for case in negative:"1 pins with a negative flat hold slack" unread:"10 fields, 11 expected"; do \
	    name=$${case%%:*}; expected=$${case#*:}; \
	    if python3 scripts/input_budgets.py $(INPUT_BUDGETS_BAD)/$$name --margin $(BUDGET_MARGIN) \
	        --budgets constraints/input_budgets.txt > $(BUDGET_DIR)/bad_$$name.txt 2>&1; then \
	        echo "the $$name tables passed the budget check"; exit 1; fi; \
	    grep -q "^FAIL .*$$expected" $(BUDGET_DIR)/bad_$$name.txt || { echo "no failure for $$name: $$expected"; \
	        cat $(BUDGET_DIR)/bad_$$name.txt; exit 1; }; \
	    echo "the $$name tables failed the budget check as they must: $$(grep '^FAIL' $(BUDGET_DIR)/bad_$$name.txt)"; \
	done
