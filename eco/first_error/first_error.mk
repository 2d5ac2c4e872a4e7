# ERROR_INFO keeps the first error's ID: the RTL and bench patches of this change,
# applied to a copy of the frozen sources, included by the Makefile.
# The frozen RTL and bench stay as they are; the patched copy and its design
# description are built under $(BUILD)/first_error.

FE_DIR = eco/first_error
FE_BUILD = $(BUILD)/first_error
FE_SRC = $(FE_BUILD)/src
FE_PATCHES = $(FE_DIR)/rtl.patch $(wildcard $(FE_DIR)/bench.patch)
FE_FROZEN = design.json $(RTL_mcf_top) $(wildcard tb/*.sv)

.PHONY: first-error-sources

first-error-sources: $(FE_BUILD)/design.json

# The copy holds the top's RTL and the bench; the design description names the copy
$(FE_BUILD)/design.json: $(FE_FROZEN) $(FE_PATCHES) $(FE_DIR)/design.py
	@rm -rf $(FE_SRC) && mkdir -p $(FE_SRC)
	@cp --parents $(RTL_mcf_top) $(wildcard tb/*.sv) $(FE_SRC)/
	@for p in $(FE_PATCHES); do \
	    echo "applying $$p"; patch --batch --forward -p1 -d $(FE_SRC) < $$p || exit 1; done
	@python3 $(FE_DIR)/design.py --design design.json --prefix $(FE_SRC) --out $@.tmp && mv $@.tmp $@
	@echo "patched copy in $(FE_SRC), design description $@"

# Synthesis of the patched copy, by the frozen top's script and settings
FE_RTL = $(addprefix $(FE_SRC)/,$(RTL_mcf_top))

.PHONY: first-error-synth

first-error-synth: $(FE_BUILD)/mcf_top/synth.v

$(FE_BUILD)/mcf_top/synth.v: $(FE_BUILD)/design.json constraints/mcf_top.sdc $(SYNTH_SCRIPT) tools/tools.mk
	$(call run_synthesis,mcf_top,$(FE_BUILD)/mcf_top,$(FE_RTL))

# Metal-only change on each revision's routed top with spares
FE_REVISIONS := 960mhz 1ghz
FE_SCRIPTS = $(FE_DIR)/eco.tcl flow/setup.tcl

.PHONY: first-error $(FE_REVISIONS:%=first-error-%) check-metal-only check-metal-only-bad \
    $(FE_REVISIONS:%=check-metal-only-%) signoff-first-error signoff-eco-first-error

first-error: $(FE_REVISIONS:%=first-error-%)

# $(call fe_step,REVISION,STEP)
define fe_step
	@echo "first-error $2 of $1, log in $(FE_BUILD)/$1/mcf_top/logs/$2.log"
	@mkdir -p $(FE_BUILD)/$1/mcf_top/logs
	@LEVEL=mcf_top BUILD_DIR=$(SPARES_BUILD)/$1/mcf_top ECO_OUT=$(FE_BUILD)/$1/mcf_top PLATFORM_DIR=$(PLATFORM_DIR) \
	THREADS=$(THREADS) CORE_PERIOD=$(CORE_PERIOD) FAST_PERIOD=$(FAST_PERIOD) MACROS="$(MACROS_mcf_top)" \
	DONT_USE="$(DONT_USE_CELLS)" ECO_STEP=$2 ECO_PATCH=$(FE_BUILD)/$1/mcf_top/patch.txt \
	$(PNR) $(PNR_OPTIONS) $(FE_DIR)/eco.tcl > $(FE_BUILD)/$1/mcf_top/logs/$2.log 2>&1 \
	    || { tail -30 $(FE_BUILD)/$1/mcf_top/logs/$2.log; exit 1; }
endef

# $(call fe_timing,REVISION,WHICH,FOLDER,CORNER): changed paths of one database at one corner
define fe_timing
	@echo "changed paths of the $2 database of $1 at the $4 corner, log in $(FE_BUILD)/$1/mcf_top/logs/timing_$2_$4.log"
	@mkdir -p $(FE_BUILD)/$1/mcf_top/reports/timing
	@LEVEL=mcf_top BUILD_DIR=$(SPARES_BUILD)/$1/mcf_top PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	CORE_PERIOD=$(CORE_PERIOD) FAST_PERIOD=$(FAST_PERIOD) MACROS="$(MACROS_mcf_top)" CORNER=$4 \
	TIMING_DB=$3/10_final.odb TIMING_SPEF=$3/final.spef TIMING_REPORT=$(FE_BUILD)/$1/mcf_top/reports/timing/$2_$4.txt \
	$(PNR) $(PNR_OPTIONS) $(FE_DIR)/timing.tcl > $(FE_BUILD)/$1/mcf_top/logs/timing_$2_$4.log 2>&1 \
	    || { tail -30 $(FE_BUILD)/$1/mcf_top/logs/timing_$2_$4.log; exit 1; }
endef

define fe_revision
FE_OUT_$1 = $(FE_BUILD)/$1/mcf_top
FE_START_$1 = $(SPARES_BUILD)/$1/mcf_top

# Changed cone and its patch in spare gates, proved in Yosys
$$(FE_OUT_$1)/patch.json $$(FE_OUT_$1)/patch.txt &: $$(FE_START_$1)/final.v $(FE_BUILD)/mcf_top/synth.v $(FE_DIR)/cone.py $(FE_DIR)/netlist.py
	@mkdir -p $$(FE_OUT_$1)/logs
	@echo "changed cone of $1, log in $$(FE_OUT_$1)/logs/cone.log"
	@python3 $(FE_DIR)/cone.py --frozen $$(FE_START_$1)/final.v --patched $(FE_BUILD)/mcf_top/synth.v \
	    --out $$(FE_OUT_$1)/patch.json --work $$(FE_OUT_$1)/cone > $$(FE_OUT_$1)/logs/cone.log 2>&1; status=$$$$?; \
	grep -E "^(changed|  reg:|patch at|  g[0-9]|proof|PASS|FAIL)" $$(FE_OUT_$1)/logs/cone.log; exit $$$$status

$$(FE_OUT_$1)/edit.def $$(FE_OUT_$1)/touched_nets.txt $$(FE_OUT_$1)/dont_touch.txt &: $$(FE_OUT_$1)/patch.txt $$(FE_START_$1)/10_final.odb $(FE_SCRIPTS)
	$$(call fe_step,$1,edit)
	@grep -E "^(spare|net to route)" $$(FE_OUT_$1)/logs/edit.log

$$(FE_OUT_$1)/routed.def: $$(FE_OUT_$1)/edit.def
	$$(call fe_step,$1,route)
	@grep -E "^(nets held)|Number of violations|DRT-9910" $$(FE_OUT_$1)/logs/route.log | tail -3 || true

$$(FE_OUT_$1)/final.def: $$(FE_OUT_$1)/routed.def $(FE_DIR)/splice_def.py
	@python3 $(FE_DIR)/splice_def.py --edited $$(FE_OUT_$1)/edit.def --routed $$< --nets $$(FE_OUT_$1)/touched_nets.txt \
	    --out $$@.tmp && mv $$@.tmp $$@

$$(FE_OUT_$1)/10_final.odb $$(FE_OUT_$1)/final.v $$(FE_OUT_$1)/final.spef &: $$(FE_OUT_$1)/final.def
	$$(call fe_step,$1,final)
	@python3 $(FE_DIR)/check_metal_only.py --start $$(FE_START_$1)/final.def --eco $$(FE_OUT_$1)/final.def \
	    --nets $$(FE_OUT_$1)/touched_nets.txt > $$(FE_OUT_$1)/reports/metal_only.txt; status=$$$$?; \
	grep -E "^(layers|PASS|FAIL)" $$(FE_OUT_$1)/reports/metal_only.txt; \
	sed -i '/^layers/d' $$(FE_OUT_$1)/reports/eco.txt; \
	grep -E "^layers" $$(FE_OUT_$1)/reports/metal_only.txt >> $$(FE_OUT_$1)/reports/eco.txt; exit $$$$status

# GDS with the partitions of the same revision
$$(FE_OUT_$1)/final.gds: $$(FE_OUT_$1)/final.def scripts/merge_gds.py \
    $(foreach p,$(PARTITIONS),$(SPARES_BUILD)/$1/$p/final.gds $(SPARES_BUILD)/$1/$p/$p.lef)
	@echo "GDS of the first-error top of $1, log in $$(FE_OUT_$1)/logs/gds_final.log"
	@$(GDS_PYTHON) scripts/merge_gds.py --def $$(FE_OUT_$1)/final.def --out $$@ --lyt $(GDS_TECHNOLOGY) \
	    --lef $(TECH_LEF) $(GDS_CELL_LEFS) $(MACRO_LEFS_mcf_top) $(foreach p,$(PARTITIONS),$(SPARES_BUILD)/$1/$p/$p.lef) \
	    --gds $(GDS_CELL_LAYOUTS) $(call macro_layouts,mcf_top) $(foreach p,$(PARTITIONS),$(SPARES_BUILD)/$1/$p/final.gds) \
	    $(if $(call black_boxes,mcf_top),--black-box $(call black_boxes,mcf_top)) > $$(FE_OUT_$1)/logs/gds_final.log 2>&1; status=$$$$?; \
	grep -E "^(PASS|FAIL|  |cells|time|merge_gds)" $$(FE_OUT_$1)/logs/gds_final.log; exit $$$$status

# The routed netlist with the patch against the patched synthesis
$$(FE_OUT_$1)/reports/verify.txt: $$(FE_OUT_$1)/final.v $(FE_BUILD)/mcf_top/synth.v $(FE_DIR)/cone.py $(FE_DIR)/netlist.py
	@python3 $(FE_DIR)/cone.py --verify --frozen $$< --patched $(FE_BUILD)/mcf_top/synth.v --out /dev/null \
	    --work $$(FE_OUT_$1)/verify > $$@.tmp; status=$$$$?; grep -E "^(points|proof|PASS|FAIL)" $$@.tmp; \
	[ $$$$status -eq 0 ] && mv $$@.tmp $$@

# Changed paths at both periods, each database and corner in a session of its own
$$(FE_OUT_$1)/reports/changed_paths.txt: $$(FE_OUT_$1)/10_final.odb $$(FE_OUT_$1)/final.spef $(FE_DIR)/timing.tcl \
    $(FE_DIR)/changed_paths.py
	$$(call fe_timing,$1,start,$$(FE_START_$1),slow)
	$$(call fe_timing,$1,start,$$(FE_START_$1),fast)
	$$(call fe_timing,$1,eco,$$(FE_OUT_$1),slow)
	$$(call fe_timing,$1,eco,$$(FE_OUT_$1),fast)
	@python3 $(FE_DIR)/changed_paths.py --folder $$(FE_OUT_$1)/reports/timing --out $$@

first-error-$1: $$(FE_OUT_$1)/final.gds $$(FE_OUT_$1)/10_final.odb $$(FE_OUT_$1)/reports/verify.txt \
    $$(FE_OUT_$1)/reports/changed_paths.txt

check-metal-only-$1: $$(FE_OUT_$1)/final.def
	@python3 $(FE_DIR)/check_metal_only.py --start $$(FE_START_$1)/final.def --eco $$< --nets $$(FE_OUT_$1)/touched_nets.txt
endef
$(foreach revision,$(FE_REVISIONS),$(eval $(call fe_revision,$(revision))))

check-metal-only: $(FE_REVISIONS:%=check-metal-only-%)

# Sign-off of the changed tops, each timed by its revision's partition views
signoff-first-error: $(FE_BUILD)/960mhz/mcf_top/final.gds
	$(SIGNOFF) run signoff/mcf_top_first_error.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_OPTIONS)

signoff-eco-first-error: $(FE_BUILD)/1ghz/mcf_top/final.gds
	$(SIGNOFF) run signoff/mcf_top_eco_first_error.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_OPTIONS)

# A faulty ECO that moves a cell and reroutes an unlisted net, which the check must fail
METAL_ONLY_BAD = tests/cases/metal_only_bad

check-metal-only-bad:
	@mkdir -p $(FE_BUILD)
	@python3 $(FE_DIR)/check_metal_only.py --start $(METAL_ONLY_BAD)/start.def --eco $(METAL_ONLY_BAD)/eco.def \
	    --nets $(METAL_ONLY_BAD)/nets.txt > $(FE_BUILD)/metal_only_bad.txt; status=$$?; \
	cat $(FE_BUILD)/metal_only_bad.txt; \
	if [ $$status -eq 0 ]; then echo "the faulty ECO passed the check"; exit 1; fi; \
	for message in "cell other changed" "net b changed but is not listed"; do \
	    grep -q "^FAIL: $$message" $(FE_BUILD)/metal_only_bad.txt || { echo "no failure for: $$message"; exit 1; }; done; \
	echo "the faulty ECO failed the check as it must"

# Mutants drawn in the changed register block alone, in the patched copy: the
# configuration of the 960 MHz top with every other module kept as written
FE_MUTANT_KEEP = mcf_sync mcf_reset_sync mcf_cache mcf_filter mcf_top_ingress mcf_top_scheduler \
    mcf_top_axi_master mcf_top_crossbar mcf_top_egress mcf_top_reg_port

.PHONY: mutants-first-error-registers

$(FE_BUILD)/registers_mutants.toml: signoff/mcf_top_first_error.toml $(FE_DIR)/first_error.mk
	@mkdir -p $(@D)
	@{ echo "# Written by make from $<, with mutants in mcf_top_registers alone"; \
	   cat $<; \
	   for module in $(FE_MUTANT_KEEP); do \
	       printf '\n[[mutants.keep]]\nmodule = "%s"\nreason = "mutants drawn in mcf_top_registers alone"\n' $$module; \
	   done; } > $@

mutants-first-error-registers: $(FE_BUILD)/registers_mutants.toml $(FE_BUILD)/design.json
	$(SIGNOFF) run $< -j $(THREADS) --only design,bench,mutants --out $(FE_BUILD)/signoff_registers_mutants

# Views of the changed tops for the hand-off, one corner a session as the base
# flow writes them. The view script reads the partitions' views beside the top,
# so those of the same revision are copied there.
define fe_view
	@echo "view $2 of the first-error top of $1, log in $(FE_BUILD)/$1/mcf_top/logs/abstract_$2.log"
	@LEVEL=mcf_top BUILD_DIR=$(FE_BUILD)/$1/mcf_top PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	CORE_PERIOD=$(CORE_PERIOD) FAST_PERIOD=$(FAST_PERIOD) MACROS="$(MACROS_mcf_top)" \
	DONT_USE="$(DONT_USE_CELLS)" CORNER=$2 VIEW_STAGE=10_final \
	$(PNR) $(PNR_OPTIONS) flow/abstract.tcl > $(FE_BUILD)/$1/mcf_top/logs/abstract_$2.log 2>&1 \
	    || { tail -30 $(FE_BUILD)/$1/mcf_top/logs/abstract_$2.log; exit 1; }
endef

define fe_revision_views
FE_PARTITION_VIEWS_$1 = $(foreach p,$(PARTITIONS),$(FE_BUILD)/$1/$p/$p.lef \
    $(foreach corner,slow typical fast,$(FE_BUILD)/$1/$p/$p_$(corner).lib))

$(FE_BUILD)/$1/%.lef: $(SPARES_BUILD)/$1/%.lef
	@mkdir -p $$(@D) && cp $$< $$@

$(FE_BUILD)/$1/%.lib: $(SPARES_BUILD)/$1/%.lib
	@mkdir -p $$(@D) && cp $$< $$@

$(FE_BUILD)/$1/mcf_top/mcf_top.lef $(FE_BUILD)/$1/mcf_top/mcf_top_slow.lib &: $(FE_BUILD)/$1/mcf_top/10_final.odb \
    $(FE_BUILD)/$1/mcf_top/final.spef flow/abstract.tcl $$(FE_PARTITION_VIEWS_$1)
	$$(call fe_view,$1,slow)

$(FE_BUILD)/$1/mcf_top/mcf_top_typical.lib: $(FE_BUILD)/$1/mcf_top/10_final.odb $(FE_BUILD)/$1/mcf_top/final.spef \
    flow/abstract.tcl $$(FE_PARTITION_VIEWS_$1)
	$$(call fe_view,$1,typical)

$(FE_BUILD)/$1/mcf_top/mcf_top_fast.lib: $(FE_BUILD)/$1/mcf_top/10_final.odb $(FE_BUILD)/$1/mcf_top/final.spef \
    flow/abstract.tcl $$(FE_PARTITION_VIEWS_$1)
	$$(call fe_view,$1,fast)
endef
$(foreach revision,$(FE_REVISIONS),$(eval $(call fe_revision_views,$(revision))))

# The patched bench on the frozen RTL must fail the first-error case
FE_FROZEN_SRC = $(FE_BUILD)/frozen_rtl/src

.PHONY: check-first-error-frozen

$(FE_BUILD)/frozen_rtl/design.json: $(FE_FROZEN) $(FE_DIR)/bench.patch $(FE_DIR)/design.py
	@rm -rf $(FE_FROZEN_SRC) && mkdir -p $(FE_FROZEN_SRC)
	@cp --parents $(RTL_mcf_top) $(wildcard tb/*.sv) $(FE_FROZEN_SRC)/
	@patch --batch --forward -p1 -d $(FE_FROZEN_SRC) < $(FE_DIR)/bench.patch
	@python3 $(FE_DIR)/design.py --design design.json --prefix $(FE_FROZEN_SRC) --out $@.tmp && mv $@.tmp $@

$(FE_BUILD)/frozen_rtl/bench.toml: signoff/mcf_top_first_error.toml
	@mkdir -p $(@D)
	@{ echo "# Written by make from $<, with the frozen RTL and the patched bench"; \
	   sed 's#^design = .*#design = "$(FE_BUILD)/frozen_rtl/design.json"#' $<; } > $@

check-first-error-frozen: $(FE_BUILD)/frozen_rtl/bench.toml $(FE_BUILD)/frozen_rtl/design.json
	@$(SIGNOFF) run $< -j $(THREADS) --only design,bench --out $(FE_BUILD)/frozen_rtl/run \
	    > $(FE_BUILD)/frozen_rtl/run.log 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL|SIGNOFF)" $(FE_BUILD)/frozen_rtl/run.log; \
	if [ $$status -eq 0 ]; then echo "the patched bench passed on the frozen RTL"; exit 1; fi; \
	grep -h "BENCH FAIL.*offset 0 from a clear" $(FE_BUILD)/frozen_rtl/run/bench/run.test=registers.log | head -1 \
	    || { echo "no failure of the first-error case"; exit 1; }; \
	echo "the first-error case failed on the frozen RTL as it must"
