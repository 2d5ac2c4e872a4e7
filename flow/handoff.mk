# Hand-off of both revisions and of the top of each with the first-error change,
# included by the Makefile
# Views come from each level's routed layout with spares, parasitics from the sign-off
# run that judged it, and the constraints are written out per mode and corner in the router.
# A first-error revision holds only the changed top, whose partitions are those of its
# base revision.

HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_WORK = $(BUILD)/handoff_work
HANDOFF_REVISIONS = 960mhz 1ghz 960mhz_first_error 1ghz_first_error
HANDOFF_MODES = func shift
HANDOFF_CORNERS = slow typical fast
HANDOFF_ECO_SCRIPTS = eco/eco.mk eco/round.tcl
HANDOFF_FIRST_ERROR_SCRIPTS = $(addprefix $(FE_DIR)/,first_error.mk rtl.patch bench.patch design.py cone.py netlist.py \
    eco.tcl splice_def.py)
handoff_scripts = $(if $(findstring first_error,$1),$(HANDOFF_FIRST_ERROR_SCRIPTS),$(if $(filter 1ghz,$1),$(HANDOFF_ECO_SCRIPTS)))
STA ?= sta

# $(call handoff_layouts,REVISION,LEVEL), $(call handoff_run,REVISION,LEVEL) and so on
handoff_base = $(subst _first_error,,$1)
handoff_changed = $(and $(findstring first_error,$1),$(filter mcf_top,$2))
handoff_levels = $(if $(findstring first_error,$1),mcf_top,$(LEVELS))
handoff_layouts = $(if $(call handoff_changed,$1,$2),$(FE_BUILD)/$(call handoff_base,$1),$(SPARES_BUILD)/$(call handoff_base,$1))
handoff_period = $(if $(filter 1ghz%,$1),$(FAST_PERIOD),$(CORE_PERIOD))
handoff_run = $(BUILD)/signoff/$2$(if $(filter 1ghz%,$1),_eco)$(if $(findstring first_error,$1),_first_error)
handoff_tag = $(if $(filter slow,$1),SS,$(if $(filter fast,$1),FF,TT))
handoff_partitions = $(if $(filter mcf_top,$1),$(PARTITIONS))
handoff_lefs = $(PHYS_LEFS) $(MACRO_LEFS_$2) $(foreach p,$(call handoff_partitions,$2),$(call handoff_layouts,$1,$p)/$p/$p.lef)
handoff_libs = $(call checks_cell_libs,$3) $(MACRO_LIBS_$2) \
    $(foreach p,$(call handoff_partitions,$2),$(call handoff_layouts,$1,$p)/$p/$p_$3.lib)
handoff_sdcs = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$1_$(mode)_%.sdc))
handoff_files = $1.gds $1.lef $(HANDOFF_CORNERS:%=$1_%.lib) $1.v $1_sim.v $1_scan.txt $1_pins.txt \
    $(HANDOFF_CORNERS:%=$1_%.spef) $(call handoff_sdcs,$1)

.PHONY: handoff $(HANDOFF_REVISIONS:%=handoff-%) check-handoff-sdc check-handoff-timing check-handoff-pins \
    check-handoff-timing-bad

handoff: $(HANDOFF_REVISIONS:%=handoff-%) check-handoff-pins

# A sign-off run is never started from here
$(BUILD)/signoff/%/report.json:
	@echo "no sign-off run in $(@D): the hand-off takes its parasitics and verdict from it"; exit 1

# $(call handoff_session,SCRIPT,LOG,VARIABLES): one router session
define handoff_session
	@mkdir -p $(dir $2)
	@THREADS=$(THREADS) $3 $(PNR) $(PNR_OPTIONS) flow/$1.tcl > $2 2>&1 || { tail -20 $2; exit 1; }
endef

# $(call handoff_level,REVISION,LEVEL)
define handoff_level
HANDOFF_OUT_$1_$2 = $(addprefix $(HANDOFF_DIR)/$1/$2/,$(call handoff_files,$2))

$(HANDOFF_DIR)/$1/$2/$2.gds: $(call handoff_layouts,$1,$2)/$2/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$1/$2/$2.v: $(call handoff_layouts,$1,$2)/$2/final.v
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$1/$2/$2.lef: $(call handoff_layouts,$1,$2)/$2/$2.lef
	@mkdir -p $$(@D)
	cp $$< $$@

$(foreach corner,$(HANDOFF_CORNERS),
$(HANDOFF_DIR)/$1/$2/$2_$(corner).lib: $(call handoff_layouts,$1,$2)/$2/$2_$(corner).lib
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$1/$2/$2_$(corner).spef: $(call handoff_run,$1,$2)/report.json
	@mkdir -p $$(@D)
	cp $(call handoff_run,$1,$2)/parasitics/$(call handoff_tag,$(corner)).spef $$@
)

# Netlist for simulation, scan chains and pins
$(HANDOFF_DIR)/$1/$2/$2_sim.v $(HANDOFF_DIR)/$1/$2/$2_scan.txt $(HANDOFF_DIR)/$1/$2/$2_pins.txt &: \
    $(call handoff_layouts,$1,$2)/$2/final.def $(BUILD)/$2/scan_chains.txt flow/handoff_netlist.tcl \
    $(foreach p,$(call handoff_partitions,$2),$(HANDOFF_DIR)/$(call handoff_base,$1)/$p/$p_scan.txt)
	@mkdir -p $$(@D)
	@echo "netlist, scan chains and pins of $2, $1"
	$$(call handoff_session,handoff_netlist,$(HANDOFF_WORK)/$1/$2/netlist.log,LEVEL=$2 \
	    HANDOFF_DEF=$(call handoff_layouts,$1,$2)/$2/final.def HANDOFF_LEFS="$(call handoff_lefs,$1,$2)" \
	    HANDOFF_LAYOUT_ONLY="$(LAYOUT_ONLY_CELLS)" HANDOFF_CHAINS=$(BUILD)/$2/scan_chains.txt \
	    HANDOFF_PARTITION_SCAN="$(foreach p,$(call handoff_partitions,$2),$p=$(HANDOFF_DIR)/$(call handoff_base,$1)/$p/$p_scan.txt)" \
	    HANDOFF_SIM_NETLIST=$(HANDOFF_DIR)/$1/$2/$2_sim.v HANDOFF_SCAN=$(HANDOFF_DIR)/$1/$2/$2_scan.txt \
	    HANDOFF_PINS=$(HANDOFF_DIR)/$1/$2/$2_pins.txt)
	@grep "^scan chain" $(HANDOFF_WORK)/$1/$2/netlist.log

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),
# Paths that sign-off named, timed again in each session
$(HANDOFF_WORK)/$1/$2/$(mode)_$(corner).paths: $(call handoff_run,$1,$2)/report.json scripts/check_handoff_timing.py
	@mkdir -p $$(@D)
	@python3 scripts/check_handoff_timing.py paths --report $$< --mode $(mode) --corner $(corner) --out $$@

# Constraints as sign-off reads them, timed and written out by the router
$(HANDOFF_WORK)/$1/$2/$(mode)_$(corner).router.sdc $(HANDOFF_WORK)/$1/$2/$(mode)_$(corner).signoff.tsv &: \
    $(call handoff_layouts,$1,$2)/$2/final.def $(HANDOFF_DIR)/$1/$2/$2_$(corner).spef constraints/$2.sdc \
    $(HANDOFF_WORK)/$1/$2/$(mode)_$(corner).paths flow/handoff_timing.tcl \
    $(foreach p,$(call handoff_partitions,$2),$(call handoff_layouts,$1,$p)/$p/$p_$(corner).lib $(call handoff_layouts,$1,$p)/$p/$p.lef)
	@echo "constraints of $2, $1, $(mode) at the $(corner) corner"
	$$(call handoff_session,handoff_timing,$(HANDOFF_WORK)/$1/$2/$(mode)_$(corner).signoff.log,LEVEL=$2 \
	    HANDOFF_MODE=$(mode) HANDOFF_CORNER=$(corner) HANDOFF_PERIOD=$(call handoff_period,$1) \
	    HANDOFF_RUN=$(call handoff_run,$1,$2) HANDOFF_DEF=$(call handoff_layouts,$1,$2)/$2/final.def \
	    HANDOFF_LEFS="$(call handoff_lefs,$1,$2)" HANDOFF_LIBS="$(call handoff_libs,$1,$2,$(corner))" \
	    HANDOFF_SPEF=$(HANDOFF_DIR)/$1/$2/$2_$(corner).spef HANDOFF_SDC=constraints/$2.sdc \
	    HANDOFF_SDC_OUT=$(HANDOFF_WORK)/$1/$2/$(mode)_$(corner).router.sdc HANDOFF_PARTITIONS="$(call handoff_partitions,$2)" \
	    HANDOFF_PATHS=$(HANDOFF_WORK)/$1/$2/$(mode)_$(corner).paths \
	    HANDOFF_FIGURES=$(HANDOFF_WORK)/$1/$2/$(mode)_$(corner).signoff.tsv)

# The handed SDC: the router's, with the reference registers that sign-off chose
$(HANDOFF_DIR)/$1/$2/$2_$(mode)_$(corner).sdc: $(HANDOFF_WORK)/$1/$2/$(mode)_$(corner).router.sdc \
    $(call handoff_run,$1,$2)/report.json scripts/handoff_sdc.py
	@python3 scripts/handoff_sdc.py --written $$< --out $$@ \
	    --applied $(call handoff_run,$1,$2)/timing/$(mode)/$(call handoff_tag,$(corner))/effective.sdc

# The handed netlist, SDC and parasitics, timed alone
$(HANDOFF_WORK)/$1/$2/$(mode)_$(corner).handoff.tsv: $(HANDOFF_DIR)/$1/$2/$2.v $(HANDOFF_DIR)/$1/$2/$2_$(corner).spef \
    $(HANDOFF_DIR)/$1/$2/$2_$(mode)_$(corner).sdc $(HANDOFF_WORK)/$1/$2/$(mode)_$(corner).paths flow/handoff_timing.tcl
	$$(call handoff_session,handoff_timing,$(HANDOFF_WORK)/$1/$2/$(mode)_$(corner).handoff.log,LEVEL=$2 \
	    HANDOFF_MODE=$(mode) HANDOFF_CORNER=$(corner) HANDOFF_RUN=$(call handoff_run,$1,$2) \
	    HANDOFF_NETLIST=$(HANDOFF_DIR)/$1/$2/$2.v HANDOFF_LEFS="$(call handoff_lefs,$1,$2)" \
	    HANDOFF_LIBS="$(call handoff_libs,$1,$2,$(corner))" HANDOFF_SPEF=$(HANDOFF_DIR)/$1/$2/$2_$(corner).spef \
	    HANDOFF_SDC=$(HANDOFF_DIR)/$1/$2/$2_$(mode)_$(corner).sdc HANDOFF_PARTITIONS="$(call handoff_partitions,$2)" \
	    HANDOFF_PATHS=$(HANDOFF_WORK)/$1/$2/$(mode)_$(corner).paths \
	    HANDOFF_FIGURES=$$@)

# The same in OpenSTA, the engine of sign-off's timing check
$(HANDOFF_WORK)/$1/$2/$(mode)_$(corner).sta.tsv: $(HANDOFF_DIR)/$1/$2/$2.v $(HANDOFF_DIR)/$1/$2/$2_$(corner).spef \
    $(HANDOFF_DIR)/$1/$2/$2_$(mode)_$(corner).sdc $(HANDOFF_WORK)/$1/$2/$(mode)_$(corner).paths flow/handoff_sta.tcl \
    $(foreach p,$(call handoff_partitions,$2),$(call handoff_layouts,$1,$p)/$p/$p_$(corner).lib)
	@LEVEL=$2 HANDOFF_MODE=$(mode) HANDOFF_CORNER=$(corner) HANDOFF_RUN=$(call handoff_run,$1,$2) \
	    HANDOFF_NETLIST=$(HANDOFF_DIR)/$1/$2/$2.v HANDOFF_LIBS="$(call handoff_libs,$1,$2,$(corner))" \
	    HANDOFF_SPEF=$(HANDOFF_DIR)/$1/$2/$2_$(corner).spef HANDOFF_SDC=$(HANDOFF_DIR)/$1/$2/$2_$(mode)_$(corner).sdc \
	    HANDOFF_PATHS=$(HANDOFF_WORK)/$1/$2/$(mode)_$(corner).paths HANDOFF_FIGURES=$$@ \
	    $(STA) -no_splash -exit flow/handoff_sta.tcl > $(HANDOFF_WORK)/$1/$2/$(mode)_$(corner).sta.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/$1/$2/$(mode)_$(corner).sta.log; exit 1; }

))
endef
$(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(call handoff_levels,$(revision)),$(eval $(call handoff_level,$(revision),$(level)))))

# $(call handoff_revision,REVISION)
define handoff_revision
HANDOFF_OUT_$1 = $(foreach level,$(call handoff_levels,$1),$(HANDOFF_OUT_$1_$(level)))

$(HANDOFF_DIR)/$1/manifest.txt: $$(HANDOFF_OUT_$1) $(call handoff_scripts,$1) \
    scripts/handoff_manifest.py scripts/check_sdc_standalone.py
	@python3 scripts/check_sdc_standalone.py $$(filter %.sdc,$$(HANDOFF_OUT_$1))
	$(if $(call handoff_scripts,$1),@cp --parents $(call handoff_scripts,$1) $(HANDOFF_DIR)/$1/)
	@python3 scripts/handoff_manifest.py --revision $1 --period-ps $(call handoff_period,$1) --dir $(HANDOFF_DIR)/$1 \
	    $(foreach level,$(call handoff_levels,$1),--level $(level)=$(call handoff_run,$1,$(level)):$(call handoff_layouts,$1,$(level))/$(level)/final.def:$(call handoff_layouts,$1,$(level))/$(level)/final.gds) \
	    $(if $(call handoff_scripts,$1),--scripts $(call handoff_scripts,$1)) --out $$@

handoff-$1: $(HANDOFF_DIR)/$1/manifest.txt
endef
$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_revision,$(revision))))

# No handed SDC reads a variable or a file
check-handoff-sdc:
	@python3 scripts/check_sdc_standalone.py $(foreach revision,$(HANDOFF_REVISIONS),$(filter %.sdc,$(HANDOFF_OUT_$(revision))))

# Pins and their order are frozen across the raise and the first-error change
check-handoff-pins: $(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(call handoff_levels,$(revision)),$(HANDOFF_DIR)/$(revision)/$(level)/$(level)_pins.txt))
	@for level in $(LEVELS); do \
	    if cmp -s $(HANDOFF_DIR)/960mhz/$$level/$${level}_pins.txt $(HANDOFF_DIR)/1ghz/$$level/$${level}_pins.txt; then \
	        echo "PASS $$level: $$(grep -vc '^#' $(HANDOFF_DIR)/960mhz/$$level/$${level}_pins.txt) pins alike in both revisions"; \
	    else \
	        echo "FAIL $$level: the pins differ between the revisions"; exit 1; \
	    fi; \
	done
	@for revision in 960mhz 1ghz; do \
	    if cmp -s $(HANDOFF_DIR)/$$revision/mcf_top/mcf_top_pins.txt $(HANDOFF_DIR)/$${revision}_first_error/mcf_top/mcf_top_pins.txt; then \
	        echo "PASS mcf_top: pins alike with and without the first-error change, $$revision"; \
	    else \
	        echo "FAIL mcf_top: the first-error change moved pins, $$revision"; exit 1; \
	    fi; \
	done

# Timing of the handed views against the sign-off runs, with a report in each revision's folder
define handoff_newline


endef

# $(call handoff_run_line,REVISION,LEVEL,MODE,CORNER): one line of the comparison's list
handoff_run_line = $2 $3 $4 $(call handoff_run,$1,$2) $(HANDOFF_WORK)/$1/$2/$3_$4.signoff.tsv \
    $(HANDOFF_WORK)/$1/$2/$3_$4.handoff.tsv $(HANDOFF_DIR)/$1/$2/$2_$3_$4.sdc \
    $(call handoff_run,$1,$2)/timing/$3/$(call handoff_tag,$4)/effective.sdc \
    $(HANDOFF_WORK)/$1/$2/$3_$4.sta.tsv$(handoff_newline)
handoff_run_lines = $(foreach level,$(call handoff_levels,$1),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
    $(call handoff_run_line,$1,$(level),$(mode),$(corner)))))

define handoff_timing_check
check-handoff-timing-$1: $(foreach level,$(call handoff_levels,$1),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
    $(HANDOFF_WORK)/$1/$(level)/$(mode)_$(corner).signoff.tsv $(HANDOFF_WORK)/$1/$(level)/$(mode)_$(corner).handoff.tsv \
    $(HANDOFF_WORK)/$1/$(level)/$(mode)_$(corner).sta.tsv)))
	$$(file > $(HANDOFF_WORK)/$1/runs.txt,$$(call handoff_run_lines,$1))
	@python3 scripts/check_handoff_timing.py compare --runs $(HANDOFF_WORK)/$1/runs.txt --out $(HANDOFF_DIR)/$1/timing.txt
endef
$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_timing_check,$(revision))))

.PHONY: $(HANDOFF_REVISIONS:%=check-handoff-timing-%)

# The timing sessions run HANDOFF_JOBS at a time, and every revision is compared
# even when another one fails
HANDOFF_JOBS ?= 4

check-handoff-timing:
	@$(MAKE) --no-print-directory -k -j$(HANDOFF_JOBS) $(HANDOFF_REVISIONS:%=check-handoff-timing-%)

# The comparison and the SDC writer fail on a faulty case
HANDOFF_TIMING_BAD = tests/cases/handoff_timing_bad

check-handoff-timing-bad:
	@mkdir -p $(CHECKS_DIR)
	@python3 scripts/check_handoff_timing.py compare --runs $(HANDOFF_TIMING_BAD)/runs.txt \
	    --out $(CHECKS_DIR)/handoff_timing_bad.txt > $(CHECKS_DIR)/handoff_timing_bad.log 2>&1; status=$$?; \
	$(call checks_expect_failure,$(CHECKS_DIR)/handoff_timing_bad.log,the faulty hand-off timing case,\
	    "handed.SDC.counts.from" "setup:.OpenSTA.reads" "worst.setup:.OpenSTA.reads")
	@python3 scripts/handoff_sdc.py --written $(HANDOFF_TIMING_BAD)/two_references.sdc \
	    --applied $(HANDOFF_TIMING_BAD)/run/applied.sdc --out $(CHECKS_DIR)/two_references.sdc \
	    > $(CHECKS_DIR)/handoff_sdc_bad.log 2>&1; status=$$?; \
	$(call checks_expect_failure,$(CHECKS_DIR)/handoff_sdc_bad.log,an SDC with two reference registers for one clock,\
	    "counts.from.2.reference.pins")
