# Spare cells on the routed databases of both revisions, included by the Makefile
# The 960 MHz revision starts from the base flow's databases and the 1.0 GHz
# revision from its timing ECO's, which stay as make builds them. The partitions
# go first, and the top takes their spared views and layouts of the same revision.

SPARE_REVISIONS := 960mhz 1ghz
SPARE_START_960mhz = $(BUILD)
SPARE_START_1ghz = $(ECO_BUILD)
SPARE_TIE_NETS = spare_[0-9][0-9][0-9]_tie

.PHONY: spares check-spares check-spares-bad $(foreach r,$(SPARE_REVISIONS),$(LEVELS:%=spares-$r-%))

spares: $(foreach r,$(SPARE_REVISIONS),$(LEVELS:%=spares-$r-%))

# $(call spare_run,REVISION,LEVEL,STEP,LOG,VARIABLES): one session of the stage
define spare_run
	@mkdir -p $(SPARES_BUILD)/$1/$2/logs
	@echo "spares $3 of $2 at $1, log in $(SPARES_BUILD)/$1/$2/logs/$4.log"
	@LEVEL=$2 BUILD_DIR=$(SPARES_BUILD)/$1/$2 PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	CORE_PERIOD=$(CORE_PERIOD) FAST_PERIOD=$(FAST_PERIOD) MACROS="$(MACROS_$2)" \
	DONT_USE="$(DONT_USE_CELLS)" SPARE_STEP=$3 SPARE_START=$(SPARE_START_$1)/$2/10_final.odb $5 \
	$(PNR) $(PNR_OPTIONS) flow/$(if $(filter abstract,$3),abstract,spares).tcl > $(SPARES_BUILD)/$1/$2/logs/$4.log 2>&1 \
	    || { tail -30 $(SPARES_BUILD)/$1/$2/logs/$4.log; exit 1; }
endef

define spare_level
$(SPARES_BUILD)/$1/$2/spares_placed.odb $(SPARES_BUILD)/$1/$2/spares_placed.def &: \
    $(SPARE_START_$1)/$2/10_final.odb flow/spares.tcl $(PHYS_FLOW)
	$$(call spare_run,$1,$2,place,place)
	@grep -E "^(grid|reach|groups)" $(SPARES_BUILD)/$1/$2/logs/place.log

$(SPARES_BUILD)/$1/$2/spares_routed.def: $(SPARES_BUILD)/$1/$2/spares_placed.def
	$$(call spare_run,$1,$2,route,route)
	@grep -E "^(nets held|Violations left)|DRT-9910" $(SPARES_BUILD)/$1/$2/logs/route.log || true

# Wires of every net that was there before must be as they were, and the tie
# nets as the scratch session routed them
$(SPARES_BUILD)/$1/$2/10_final.odb $(SPARES_BUILD)/$1/$2/final.def $(SPARES_BUILD)/$1/$2/final.v \
    $(SPARES_BUILD)/$1/$2/final.spef $(SPARES_BUILD)/$1/$2/reports/spares.txt &: \
    $(SPARES_BUILD)/$1/$2/spares_placed.odb $(SPARES_BUILD)/$1/$2/spares_routed.def
	$$(call spare_run,$1,$2,final,final)
	@python3 scripts/compare_wiring.py --before $(SPARE_START_$1)/$2/final.def --after $(SPARES_BUILD)/$1/$2/final.def \
	    --changed '$(SPARE_TIE_NETS)' > $(SPARES_BUILD)/$1/$2/reports/wiring.txt; status=$$$$?; \
	python3 scripts/compare_wiring.py --before $(SPARES_BUILD)/$1/$2/spares_routed.def --after $(SPARES_BUILD)/$1/$2/final.def \
	    --only '$(SPARE_TIE_NETS)' > $(SPARES_BUILD)/$1/$2/reports/tie_wiring.txt || status=1; \
	grep -E "^(nets changed|PASS|FAIL)" $(SPARES_BUILD)/$1/$2/reports/wiring.txt | sed 's/^/wiring against the start: /' \
	    >> $(SPARES_BUILD)/$1/$2/reports/spares.txt; \
	grep -E "^(PASS|FAIL)" $(SPARES_BUILD)/$1/$2/reports/tie_wiring.txt | sed 's/^/tie nets against the scratch session: /' \
	    >> $(SPARES_BUILD)/$1/$2/reports/spares.txt; \
	grep -h "Number of violations" $(SPARES_BUILD)/$1/$2/logs/final.log | tail -1 | sed 's/.*Number/router check: number/' \
	    >> $(SPARES_BUILD)/$1/$2/reports/spares.txt; \
	cat $(SPARES_BUILD)/$1/$2/reports/spares.txt; \
	if [ $$$$status -ne 0 ]; then mv $(SPARES_BUILD)/$1/$2/10_final.odb $(SPARES_BUILD)/$1/$2/10_final.failed.odb; exit 1; fi

$(SPARES_BUILD)/$1/$2/final.gds: $(SPARES_BUILD)/$1/$2/final.def scripts/merge_gds.py
	@echo "GDS of $2 with spares at $1, log in $(SPARES_BUILD)/$1/$2/logs/gds_final.log"
	@$(GDS_PYTHON) scripts/merge_gds.py --def $(SPARES_BUILD)/$1/$2/final.def --out $$@ --lyt $(GDS_TECHNOLOGY) \
	    --lef $(TECH_LEF) $(GDS_CELL_LEFS) $(MACRO_LEFS_$2) $(foreach p,$(GDS_PARTITIONS_$2),$(SPARES_BUILD)/$1/$p/$p.lef) \
	    --gds $(GDS_CELL_LAYOUTS) $(call macro_layouts,$2) $(foreach p,$(GDS_PARTITIONS_$2),$(SPARES_BUILD)/$1/$p/final.gds) \
	    $(if $(call black_boxes,$2),--black-box $(call black_boxes,$2)) > $(SPARES_BUILD)/$1/$2/logs/gds_final.log 2>&1; status=$$$$?; \
	grep -E "^(PASS|FAIL|  |cells|time|merge_gds)" $(SPARES_BUILD)/$1/$2/logs/gds_final.log; exit $$$$status

# Views, one corner a session
$(SPARES_BUILD)/$1/$2/$2.lef $(SPARES_BUILD)/$1/$2/$2_slow.lib &: $(SPARES_BUILD)/$1/$2/10_final.odb $(SPARES_BUILD)/$1/$2/final.spef flow/abstract.tcl
	$$(call spare_run,$1,$2,abstract,abstract_slow,CORNER=slow VIEW_STAGE=10_final)

$(SPARES_BUILD)/$1/$2/$2_typical.lib: $(SPARES_BUILD)/$1/$2/10_final.odb $(SPARES_BUILD)/$1/$2/final.spef flow/abstract.tcl
	$$(call spare_run,$1,$2,abstract,abstract_typical,CORNER=typical VIEW_STAGE=10_final)

$(SPARES_BUILD)/$1/$2/$2_fast.lib: $(SPARES_BUILD)/$1/$2/10_final.odb $(SPARES_BUILD)/$1/$2/final.spef flow/abstract.tcl
	$$(call spare_run,$1,$2,abstract,abstract_fast,CORNER=fast VIEW_STAGE=10_final)

spares-$1-$2: $(SPARES_BUILD)/$1/$2/final.gds \
    $(if $(filter $(PARTITIONS),$2),$(SPARES_BUILD)/$1/$2/$2.lef $(SPARES_BUILD)/$1/$2/$2_typical.lib $(SPARES_BUILD)/$1/$2/$2_fast.lib)

# The top reads the spared partitions' views and merges their layouts
$(SPARES_BUILD)/$1/mcf_top/spares_placed.odb: $(foreach p,$(PARTITIONS),$(SPARES_BUILD)/$1/$p/$p.lef $(SPARES_BUILD)/$1/$p/$p_slow.lib)
$(SPARES_BUILD)/$1/mcf_top/final.gds: $(foreach p,$(PARTITIONS),$(SPARES_BUILD)/$1/$p/final.gds $(SPARES_BUILD)/$1/$p/$p.lef)
endef
$(foreach r,$(SPARE_REVISIONS),$(foreach level,$(LEVELS),$(eval $(call spare_level,$r,$(level)))))

# Every level of both revisions against its start: wires of the nets that were
# there, and the spares' share of the placed cells
check-spares: $(foreach r,$(SPARE_REVISIONS),$(foreach level,$(LEVELS),$(SPARES_BUILD)/$r/$(level)/reports/spares.txt))
	@failed=0; \
	for revision in $(SPARE_REVISIONS); do for level in $(LEVELS); do \
	    start=$$([ $$revision = 960mhz ] && echo $(SPARE_START_960mhz) || echo $(SPARE_START_1ghz)); \
	    python3 scripts/compare_wiring.py --before $$start/$$level/final.def --after $(SPARES_BUILD)/$$revision/$$level/final.def \
	        --changed '$(SPARE_TIE_NETS)' > $(SPARES_BUILD)/$$revision/$$level/reports/wiring.txt \
	        || failed=$$((failed + 1)); \
	    echo "$$revision $$level: $$(grep -E '^(PASS|FAIL)' $(SPARES_BUILD)/$$revision/$$level/reports/wiring.txt | head -1)"; \
	    grep -E "^share of spares .* of the placed logic cells" $(SPARES_BUILD)/$$revision/$$level/reports/spares.txt \
	        | awk '{ share = $$4 + 0; print "  " $$0; if (share >= 1) exit 1 }' || failed=$$((failed + 1)); \
	done; done; \
	test $$failed -eq 0

# The wiring comparison on a copy of the filter's routed DEF with one wire moved
check-spares-bad: $(BUILD)/mcf_filter/final.def
	@mkdir -p $(SPARES_BUILD)/wiring_bad
	@awk '/^NETS /{nets=1} nets && !done && /\+ ROUTED M[0-9]+ \( [0-9]+ /{sub(/\+ ROUTED M[0-9]+ \( /, "&1"); done=1} {print}' \
	    $< > $(SPARES_BUILD)/wiring_bad/final.def
	@python3 scripts/compare_wiring.py --before $< --after $(SPARES_BUILD)/wiring_bad/final.def --changed '$(SPARE_TIE_NETS)' \
	    > $(SPARES_BUILD)/wiring_bad/wiring.txt; status=$$?; \
	cat $(SPARES_BUILD)/wiring_bad/wiring.txt; \
	$(call checks_expect_failure,$(SPARES_BUILD)/wiring_bad/wiring.txt,the moved wire,"1 nets wiring changed")

# Maps of the spare groups at 960 MHz (the 1.0 GHz revision places them alike),
# generated from the spared DEF and committed
.PHONY: pictures-spares

pictures-spares: $(LEVELS:%=doc/images/spares_%.png)

$(LEVELS:%=doc/images/spares_%.png): doc/images/spares_%.png: $(SPARES_BUILD)/960mhz/%/final.def flow/picture.tcl
	@mkdir -p doc/images
	LEVEL=$* PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(MACROS_$*)" PICTURE_DEF=$< PICTURE_PNG=$@ \
	PICTURE_LEFS="$(if $(filter mcf_top,$*),$(foreach p,$(PARTITIONS),$(SPARES_BUILD)/960mhz/$p/$p.lef))" \
	PICTURE_WIDTH=$(PICTURE_WIDTH_$*) PICTURE_HIGHLIGHT='spare_*' QT_QPA_PLATFORM=offscreen \
	$(PICTURE_TOOL) -no_init -exit flow/picture.tcl > $(SPARES_BUILD)/960mhz/$*/logs/picture.log 2>&1 \
	    || { tail -20 $(SPARES_BUILD)/960mhz/$*/logs/picture.log; exit 1; }
