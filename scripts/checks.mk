# Checks of the targets that sign-off does not measure: SLVT share, port-register
# clocks across the levels and the split of the static IR drop. Included by the Makefile.

CHECKS_DIR ?= $(BUILD)/checks
CHECK_CORNERS ?= slow typical fast
CHECK_CLOCK = core_clk

# Layout of a level: the routed DEF, else the clock-tree database, else the placed one.
# LAYOUT_LEVEL=... names another, such as an ECO database.
# CHECK_LAYOUTS=... names the folder of every level's layout, such as the released ones.
CHECK_LAYOUTS ?= $(BUILD)
checks_layout = $(or $(LAYOUT_$1),$(firstword $(wildcard $(CHECK_LAYOUTS)/$1/final.def $(CHECK_LAYOUTS)/$1/7_cts.odb $(CHECK_LAYOUTS)/$1/6_detail_place.odb)))
checks_layout_env = $(if $(filter %.def,$2),CHECK_DEF=$2 CHECK_LEFS="$(call check_lefs,$1)",CHECK_DB=$2)

# Liberty of one corner, read as the flow reads it, with the partitions' views at the top
checks_corner_tag = $(if $(filter slow,$1),SS,$(if $(filter fast,$1),FF,TT))
checks_cell_libs = $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach vt,RVT LVT SLVT, \
    $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(call checks_corner_tag,$1)_nldm_2*.lib*)))
checks_level_libs = $(call checks_cell_libs,$2) $(MACRO_LIBS_$1) \
    $(if $(filter mcf_top,$1),$(foreach p,$(PARTITIONS),$(CHECK_LAYOUTS)/$p/$p_$2.lib))

# Parasitics of a routed level, extracted with the kit's one set of rules for every corner
checks_spef = $(if $(filter %final.def,$(call checks_layout,$1)),$(wildcard $(dir $(call checks_layout,$1))final.spef))

.PHONY: check-slvt $(LEVELS:%=check-slvt-%) check-slvt-bad check-port-skew check-port-skew-bad \
    check-ir-split check-ir-split-bad check-channels-bad checks checks-bad \
    check-sdc-standalone-bad check-handoff-timing-bad

checks: check-slvt check-port-skew check-ir-split
checks-bad: check-slvt-bad check-channels-bad check-port-skew-bad check-ir-split-bad \
    check-sdc-standalone-bad check-handoff-timing-bad

# $(call checks_expect_failure,LOG,WHAT,MESSAGES): after a check's status, it must have failed with each message
checks_expect_failure = if [ $$status -eq 0 ]; then echo "$2 passed the check"; exit 1; fi; \
    for message in $3; do \
        grep -q "^FAIL .*$$message" $1 || { echo "no failure for: $$message"; exit 1; }; \
    done; \
    echo "$2 failed the check as it must"

# SLVT share of every level
check-slvt: $(LEVELS:%=check-slvt-%)

$(LEVELS:%=check-slvt-%): check-slvt-%:
	@mkdir -p $(CHECKS_DIR)
	@test -n "$(call checks_layout,$*)" || { echo "FAIL $*: no layout in $(CHECK_LAYOUTS)/$*"; exit 1; }
	@CHECK_LEVEL=$* $(call checks_layout_env,$*,$(call checks_layout,$*)) \
	$(PNR) $(PNR_OPTIONS) scripts/check_slvt.tcl > $(CHECKS_DIR)/slvt_$*.log 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL)" $(CHECKS_DIR)/slvt_$*.log || tail -5 $(CHECKS_DIR)/slvt_$*.log; exit $$status

SLVT_BAD = tests/cases/slvt_bad

check-slvt-bad:
	@mkdir -p $(CHECKS_DIR)
	@CHECK_LEVEL=slvt_bad CHECK_DEF=$(SLVT_BAD)/cells.def CHECK_LEFS="$(PHYS_LEFS)" \
	$(PNR) $(PNR_OPTIONS) scripts/check_slvt.tcl > $(CHECKS_DIR)/slvt_bad.log 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL)" $(CHECKS_DIR)/slvt_bad.log; \
	$(call checks_expect_failure,$(CHECKS_DIR)/slvt_bad.log,the faulty level,"SLVT 3 of 11")

# Channels of the top, which the floorplan check measures, on a faulty row whose
# second channel is 12 um wide and the others 4.32 um
CHANNELS_BAD = tests/cases/channels_bad

check-channels-bad:
	@mkdir -p $(CHECKS_DIR)
	@CHECK_LEVEL=mcf_top CHECK_DEF=$(CHANNELS_BAD)/mcf_top.def CHECK_LEFS="$(PHYS_LEFS) $(CHANNELS_BAD)/partitions.lef" \
	CHECK_SETTINGS="flow/hierarchy.tcl flow/mcf_top.tcl" \
	$(PNR) $(PNR_OPTIONS) scripts/check_floorplan.tcl > $(CHECKS_DIR)/channels_bad.log 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL) channel" $(CHECKS_DIR)/channels_bad.log; \
	grep -q "^PASS channel u_cache0 to u_cache1: 4.32 um" $(CHECKS_DIR)/channels_bad.log || { echo "the 4.32 um channel failed"; exit 1; }; \
	$(call checks_expect_failure,$(CHECKS_DIR)/channels_bad.log,the faulty row,"channel u_cache1 to u_filter: 12.00 um")

# Clock arrival at the port registers of one level at one corner, in a session of its own.
# A session that fails leaves no table, and the check then fails on it.
# $(call checks_port_clocks,LEVEL,CORNER,LAYOUT ENV,LIBS,SDC,SPEF,PARTITIONS,TABLE)
define checks_port_clocks
	@mkdir -p $(dir $8)
	@rm -f $8
	@CHECK_LEVEL=$1 CHECK_CORNER=$2 $3 CHECK_LIBS="$4" CHECK_SDC="$5" CHECK_SPEF="$6" CHECK_PARTITIONS="$7" \
	CHECK_RC=$(WIRE_RC) CHECK_PERIOD=$(FAST_PERIOD) CHECK_CLOCK=$(CHECK_CLOCK) CHECK_OUT="$8" \
	$(PNR) $(PNR_OPTIONS) scripts/port_clocks.tcl > $(basename $8).log 2>&1 \
	    && tail -1 $(basename $8).log || { tail -5 $(basename $8).log; rm -f $8; }
endef

.PHONY: checks-rerun
checks-rerun:

# Tables are named LEVEL.CORNER.tsv
table_level = $(basename $*)
table_corner = $(subst .,,$(suffix $*))
table_layout = $(call checks_layout_env,$(table_level),$(call checks_layout,$(table_level)))
table_libs = $(call checks_level_libs,$(table_level),$(table_corner))
table_spef = $(call checks_spef,$(table_level),$(table_corner))
table_partitions = $(if $(filter mcf_top,$(table_level)),$(PARTITIONS))
PORT_TABLES = $(foreach corner,$(CHECK_CORNERS),$(foreach level,$(LEVELS),$(CHECKS_DIR)/port_clocks/$(level).$(corner).tsv))

$(CHECKS_DIR)/port_clocks/%.tsv: checks-rerun
	$(call checks_port_clocks,$(table_level),$(table_corner),$(table_layout),$(table_libs),constraints/$(table_level).sdc,$(table_spef),$(table_partitions),$@)

# The clock tree is frozen across the raise, so the bound follows the 1.0 GHz period.
check-port-skew: $(PORT_TABLES)
	@python3 scripts/check_port_skew.py --dir $(CHECKS_DIR)/port_clocks --top mcf_top --partitions $(PARTITIONS) \
	    --corners $(CHECK_CORNERS) --period $(FAST_PERIOD)

# A faulty partition and its top at the slow corner
PORT_SKEW_BAD = tests/cases/port_skew_bad
BAD_TABLES = $(CHECKS_DIR)/port_skew_bad
BAD_PART_LAYOUT = CHECK_DEF=$(PORT_SKEW_BAD)/skew_part.def CHECK_LEFS="$(PHYS_LEFS)"
BAD_TOP_LAYOUT = CHECK_DEF=$(PORT_SKEW_BAD)/skew_top.def CHECK_LEFS="$(PHYS_LEFS) $(PORT_SKEW_BAD)/skew_part.lef"

$(BAD_TABLES)/skew_part.slow.tsv: checks-rerun
	$(call checks_port_clocks,skew_part,slow,$(BAD_PART_LAYOUT),$(call checks_cell_libs,slow),$(PORT_SKEW_BAD)/skew.sdc,,,$@)

$(BAD_TABLES)/skew_top.slow.tsv: checks-rerun
	$(call checks_port_clocks,skew_top,slow,$(BAD_TOP_LAYOUT),$(call checks_cell_libs,slow) $(PORT_SKEW_BAD)/skew_part.lib,$(PORT_SKEW_BAD)/skew.sdc,,skew_part,$@)

check-port-skew-bad: $(BAD_TABLES)/skew_part.slow.tsv $(BAD_TABLES)/skew_top.slow.tsv
	@python3 scripts/check_port_skew.py --dir $(BAD_TABLES) --top skew_top --partitions skew_part \
	    --corners slow --period $(FAST_PERIOD) > $(BAD_TABLES)/check.txt; status=$$?; \
	cat $(BAD_TABLES)/check.txt; \
	$(call checks_expect_failure,$(BAD_TABLES)/check.txt,the faulty partition,"u_part: insertion delay" "u_part: 4 port registers of both levels")

# Static IR drop of each partition and the top together, from the sign-off reports
IR_REPORTS ?= $(BUILD)/signoff

check-ir-split:
	@python3 scripts/check_ir_split.py --reports $(IR_REPORTS) --top mcf_top --partitions $(PARTITIONS)

IR_SPLIT_BAD = tests/cases/ir_split_bad

check-ir-split-bad:
	@mkdir -p $(CHECKS_DIR)
	@python3 scripts/check_ir_split.py --reports $(IR_SPLIT_BAD) --top mcf_top --partitions $(PARTITIONS) \
	    > $(CHECKS_DIR)/ir_split_bad.txt; status=$$?; \
	cat $(CHECKS_DIR)/ir_split_bad.txt; \
	$(call checks_expect_failure,$(CHECKS_DIR)/ir_split_bad.txt,the faulty reports,"mcf_cache: the sign-off run left" "mcf_filter 0.500% and mcf_top 2.600%")

# A handed SDC that reads the environment, sources the sign-off helper, runs
# programs and reads files, beside lines that name pins with a dollar in braces
SDC_STANDALONE_BAD = tests/cases/sdc_standalone_bad

check-sdc-standalone-bad:
	@mkdir -p $(CHECKS_DIR)
	@python3 scripts/check_sdc_standalone.py $(SDC_STANDALONE_BAD)/mcf_filter_func_slow.sdc \
	    > $(CHECKS_DIR)/sdc_standalone_bad.txt; status=$$?; \
	cat $(CHECKS_DIR)/sdc_standalone_bad.txt; \
	$(call checks_expect_failure,$(CHECKS_DIR)/sdc_standalone_bad.txt,the faulty SDC,"3: reads an environment variable" \
	    "5: sources a file" "7: runs a program" "8: opens a file" "9: lists files" "10: reads the file system" "11: reads a variable")

# Scan-hop lengths of each routed level: the distance between consecutive flops of
# its chains, a measurement with no bound
.PHONY: scan-hops $(LEVELS:%=scan-hops-%)

scan-hops: $(LEVELS:%=scan-hops-%)

$(LEVELS:%=scan-hops-%): scan-hops-%:
	@echo "$*: scan hops of $(BUILD)/$*/final.def"
	@python3 scripts/scan_hops.py --def $(BUILD)/$*/final.def --chains $(BUILD)/$*/scan_chains.txt

# Hold buffers of each routed level by the path they sit on, one line a buffer in LEVEL.tsv
HOLD_BUFFERS_DIR = $(BUILD)/hold_buffers

.PHONY: hold-buffers hold-buffers-bad

hold-buffers: $(LEVELS:%=$(HOLD_BUFFERS_DIR)/%.txt)

$(HOLD_BUFFERS_DIR)/%.txt: checks-rerun
	@mkdir -p $(HOLD_BUFFERS_DIR)
	@python3 scripts/hold_buffers.py $(BUILD)/$*/final.v --lef $(call check_lefs,$*) \
	    --list $(HOLD_BUFFERS_DIR)/$*.tsv > $@.part; status=$$?; \
	cat $@.part; if [ $$status -eq 0 ]; then mv $@.part $@; else rm -f $@.part; exit $$status; fi

# A hold buffer that drives nothing, and one whose pins cannot be read
HOLD_BUFFERS_BAD = tests/cases/hold_buffers_bad

hold-buffers-bad:
	@mkdir -p $(HOLD_BUFFERS_DIR)
	@python3 scripts/hold_buffers.py $(HOLD_BUFFERS_BAD)/dangling.v --lef $(PHYS_LEFS) \
	    > $(HOLD_BUFFERS_DIR)/bad_dangling.txt; status=$$?; \
	cat $(HOLD_BUFFERS_DIR)/bad_dangling.txt; \
	$(call checks_expect_failure,$(HOLD_BUFFERS_DIR)/bad_dangling.txt,the dangling buffer,"hold4: output net open_0 of hold4 drives nothing")
	@python3 scripts/hold_buffers.py $(HOLD_BUFFERS_BAD)/unparsed.v --lef $(PHYS_LEFS) \
	    > $(HOLD_BUFFERS_DIR)/bad_unparsed.txt; status=$$?; \
	cat $(HOLD_BUFFERS_DIR)/bad_unparsed.txt; \
	$(call checks_expect_failure,$(HOLD_BUFFERS_DIR)/bad_unparsed.txt,the unreadable buffer,"line 38: malformed pin")
