# Timing ECO of the 1.0 GHz revision, included by the Makefile
# Each level's rounds start from its routed base database, which stays as make
# builds it. The partitions go first, and the top's rounds time them by the
# views of their ECO databases.

ECO_BUILD = $(BUILD)/eco
ECO_ROUNDS_mcf_cache ?= 1
ECO_ROUNDS_mcf_filter ?= 1
ECO_ROUNDS_mcf_top ?= 1

.PHONY: eco $(LEVELS:%=eco-%) $(LEVELS:%=signoff-eco-%) $(LEVELS:%=views-eco-%) check-eco-changes \
    $(LEVELS:%=check-eco-changes-%) check-eco-changes-bad check-eco-supply-bad check-eco-slvt

eco: $(LEVELS:%=eco-%)

# $(call eco_round,LEVEL,ROUND,START): one round in a session of its own
define eco_round
	@mkdir -p $(ECO_BUILD)/$1/logs $(ECO_BUILD)/$1/reports
	@echo "ECO round $2 of $1 from $3, log in $(ECO_BUILD)/$1/logs/round_$2.log"
	@LEVEL=$1 BUILD_DIR=$(ECO_BUILD)/$1 PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	CORE_PERIOD=$(CORE_PERIOD) FAST_PERIOD=$(FAST_PERIOD) MACROS="$(MACROS_$1)" \
	DONT_USE="$(DONT_USE_CELLS)" CORNERS="slow fast" ECO_ROUND=$2 ECO_START=$3 \
	$(PNR) $(PNR_OPTIONS) eco/round.tcl > $(ECO_BUILD)/$1/logs/round_$2.log 2>&1 \
	    || { tail -30 $(ECO_BUILD)/$1/logs/round_$2.log; exit 1; }
	@grep -E "^(round|hold|worst|tns|SLVT|Design area|wiring)" $(ECO_BUILD)/$1/logs/round_$2.log
endef

# $(call eco_view,LEVEL,CORNER): a partition's view of one corner, as the base flow writes it
define eco_view
	@echo "view $2 of the ECO database of $1, log in $(ECO_BUILD)/$1/logs/abstract_$2.log"
	@LEVEL=$1 BUILD_DIR=$(ECO_BUILD)/$1 PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	CORE_PERIOD=$(CORE_PERIOD) FAST_PERIOD=$(FAST_PERIOD) MACROS="$(MACROS_$1)" \
	DONT_USE="$(DONT_USE_CELLS)" CORNER=$2 VIEW_STAGE=10_final \
	$(PNR) $(PNR_OPTIONS) flow/abstract.tcl > $(ECO_BUILD)/$1/logs/abstract_$2.log 2>&1 \
	    || { tail -30 $(ECO_BUILD)/$1/logs/abstract_$2.log; exit 1; }
endef

# $(call eco_next_round,LEVEL,ROUND,PREVIOUS)
define eco_next_round
$(ECO_BUILD)/$1/round_$2.odb: $(ECO_BUILD)/$1/round_$3.odb eco/round.tcl $(PHYS_FLOW)
	$$(call eco_round,$1,$2,$$<)
endef

define eco_level
ECO_LAST_$1 = round_$$(ECO_ROUNDS_$1)

$(ECO_BUILD)/$1/round_1.odb: $(BUILD)/$1/10_final.odb eco/round.tcl $(PHYS_FLOW)
	$$(call eco_round,$1,1,$$<)

$(foreach round,2 3 4 5,$(eval $(call eco_next_round,$1,$(round),$(shell expr $(round) - 1))))

# The last round is the ECO's final database
$(ECO_BUILD)/$1/10_final.odb $(ECO_BUILD)/$1/final.def $(ECO_BUILD)/$1/final.v $(ECO_BUILD)/$1/final.spef &: \
    $(ECO_BUILD)/$1/$$(ECO_LAST_$1).odb
	@for suffix in odb def v spef; do \
	    cp $(ECO_BUILD)/$1/$$(ECO_LAST_$1).$$$$suffix $(ECO_BUILD)/$1/final.$$$$suffix; done
	@mv $(ECO_BUILD)/$1/final.odb $(ECO_BUILD)/$1/10_final.odb
	@echo "ECO of $1: $$(ECO_ROUNDS_$1) rounds, final database from $$(ECO_LAST_$1)"

$(ECO_BUILD)/$1/final.gds: $(ECO_BUILD)/$1/final.def scripts/merge_gds.py
	@echo "GDS of the ECO database of $1, log in $(ECO_BUILD)/$1/logs/gds_final.log"
	@$(GDS_PYTHON) scripts/merge_gds.py --def $(ECO_BUILD)/$1/final.def --out $$@ --lyt $(GDS_TECHNOLOGY) \
	    --lef $(TECH_LEF) $(GDS_CELL_LEFS) $(MACRO_LEFS_$1) $(foreach p,$(GDS_PARTITIONS_$1),$(ECO_BUILD)/$p/$p.lef) \
	    --gds $(GDS_CELL_LAYOUTS) $(call macro_layouts,$1) $(foreach p,$(GDS_PARTITIONS_$1),$(ECO_BUILD)/$p/final.gds) \
	    $(if $(call black_boxes,$1),--black-box $(call black_boxes,$1)) > $(ECO_BUILD)/$1/logs/gds_final.log 2>&1; status=$$$$?; \
	grep -E "^(PASS|FAIL|  |cells|time|merge_gds)" $(ECO_BUILD)/$1/logs/gds_final.log; exit $$$$status

# Views, one corner a session
$(ECO_BUILD)/$1/$1.lef $(ECO_BUILD)/$1/$1_slow.lib &: $(ECO_BUILD)/$1/10_final.odb $(ECO_BUILD)/$1/final.spef flow/abstract.tcl
	$$(call eco_view,$1,slow)

$(ECO_BUILD)/$1/$1_typical.lib: $(ECO_BUILD)/$1/10_final.odb $(ECO_BUILD)/$1/final.spef flow/abstract.tcl
	$$(call eco_view,$1,typical)

$(ECO_BUILD)/$1/$1_fast.lib: $(ECO_BUILD)/$1/10_final.odb $(ECO_BUILD)/$1/final.spef flow/abstract.tcl
	$$(call eco_view,$1,fast)

eco-$1: $(ECO_BUILD)/$1/final.gds

views-eco-$1: $(RELEASE_ECO_LAYOUTS)/$1/final.gds $(RELEASE_ECO_LAYOUTS)/$1/$1.lef $(RELEASE_ECO_LAYOUTS)/$1/$1_typical.lib \
    $(RELEASE_ECO_LAYOUTS)/$1/$1_fast.lib
	@mkdir -p $(BUILD)/views/eco/$1
	@for file in final.gds $1.lef $1_slow.lib $1_typical.lib $1_fast.lib final.v final.spef; do \
	    cp $(RELEASE_ECO_LAYOUTS)/$1/$$$$file $(BUILD)/views/eco/$1/; done
	@cp constraints/$1.sdc $(BUILD)/views/eco/$1/$1.sdc
	@ls -l $(BUILD)/views/eco/$1

signoff-eco-$1: $(RELEASE_ECO_LAYOUTS)/$1/final.gds
	$(SIGNOFF) run signoff/$1_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_OPTIONS)

# Cells added, removed, resized or moved against the base database, spares included,
# and the supply wiring, die area and rows, which must be the base's
check-eco-changes-$1: $(RELEASE_ECO_LAYOUTS)/$1/final.def
	@python3 scripts/check_eco_changes.py --base $(BUILD)/$1/final.def --eco $$< --share 4 --supply
endef
$(foreach level,$(LEVELS),$(eval $(call eco_level,$(level))))

# The top's rounds read the partitions' ECO views, and its GDS their ECO layouts
$(ECO_BUILD)/mcf_top/round_1.odb: $(foreach p,$(PARTITIONS),$(ECO_BUILD)/$p/$p.lef $(ECO_BUILD)/$p/$p_slow.lib $(ECO_BUILD)/$p/$p_fast.lib)
$(ECO_BUILD)/mcf_top/final.gds: $(foreach p,$(PARTITIONS),$(ECO_BUILD)/$p/final.gds $(ECO_BUILD)/$p/$p.lef)

# Sign-off of the top times the partitions by their released views at every corner
signoff-eco-mcf_top: $(foreach p,$(PARTITIONS),$(foreach corner,slow typical fast,$(RELEASE_ECO_LAYOUTS)/$p/$p_$(corner).lib))

check-eco-changes: $(LEVELS:%=check-eco-changes-%)

# SLVT share of the released 1.0 GHz databases
check-eco-slvt: $(LEVELS:%=$(RELEASE_ECO_LAYOUTS)/%/final.def)
	@$(MAKE) --no-print-directory check-slvt CHECK_LAYOUTS=$(RELEASE_ECO_LAYOUTS)

# A faulty ECO that changes 5 of 20 cells, which the check must fail at 4%
ECO_CHANGES_BAD = tests/cases/eco_changes_bad

check-eco-changes-bad:
	@python3 scripts/check_eco_changes.py --base $(ECO_CHANGES_BAD)/base.def --eco $(ECO_CHANGES_BAD)/eco.def --share 4 \
	    > $(BUILD)/eco_changes_bad.txt; status=$$?; \
	cat $(BUILD)/eco_changes_bad.txt; \
	$(call checks_expect_failure,$(BUILD)/eco_changes_bad.txt,the faulty ECO,"changed 5 of 20")

# A faulty ECO that keeps its cells but widens the die, drops a row and moves
# one VDD via, each of which the check must fail
ECO_SUPPLY_BAD = tests/cases/eco_supply_bad

check-eco-supply-bad:
	@python3 scripts/check_eco_changes.py --base $(ECO_SUPPLY_BAD)/base.def --eco $(ECO_SUPPLY_BAD)/eco.def --share 4 --supply \
	    > $(BUILD)/eco_supply_bad.txt; status=$$?; \
	cat $(BUILD)/eco_supply_bad.txt; \
	$(call checks_expect_failure,$(BUILD)/eco_supply_bad.txt,the faulty ECO,"die area" "rows differ" "supply net VDD")

# Flat timing of the released 1.0 GHz databases, each mode and corner in a session of its own
ECO_FLAT_RUNS = $(FLAT_RUNS:%=flat-eco-%)

.PHONY: flat-timing-eco $(ECO_FLAT_RUNS)

flat-timing-eco: $(ECO_FLAT_RUNS)

$(ECO_FLAT_RUNS): flat-eco-%: $(LEVELS:%=$(RELEASE_ECO_LAYOUTS)/%/final.spef) scripts/flat_timing.tcl constraints/mcf_top.sdc
	$(call flat_run,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(BUILD)/flat/eco_$*.log,BUILD_DIR=$(RELEASE_ECO_LAYOUTS) CORE_PERIOD=$(FAST_PERIOD))
