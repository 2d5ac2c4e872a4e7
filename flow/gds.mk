# GDS of every level: the routed DEF with the kit's cells, the SRAMs that have a layout and the partitions

GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
GDS_TECHNOLOGY = $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_CELL_LEFS = $(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
GDS_CELL_LAYOUTS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The kit ships LEF and Liberty for its SRAMs but no layout, so they stay empty cells,
# which sign-off takes as black boxes. One that gains a GDS is merged instead.
macro_layouts = $(wildcard $(MACROS_$1:%=$(PLATFORM_DIR)/gds/%.gds))
black_boxes = $(filter-out $(notdir $(basename $(call macro_layouts,$1))),$(MACROS_$1))
GDS_PARTITIONS_mcf_top = $(PARTITIONS)

.PHONY: gds $(LEVELS:%=gds-%) $(LEVELS:%=gds-placed-%) check-gds-bad

# $(call merge_gds,LEVEL,STAGE): $(BUILD)/LEVEL/STAGE.def to STAGE.gds
define merge_gds
	@mkdir -p $(BUILD)/$1/logs
	@echo "GDS of $1 from $(BUILD)/$1/$2.def, log in $(BUILD)/$1/logs/gds_$2.log"
	@$(GDS_PYTHON) scripts/merge_gds.py --def $(BUILD)/$1/$2.def --out $(BUILD)/$1/$2.gds --lyt $(GDS_TECHNOLOGY) \
	    --lef $(TECH_LEF) $(GDS_CELL_LEFS) $(MACRO_LEFS_$1) $(foreach p,$(GDS_PARTITIONS_$1),$(BUILD)/$p/$p.lef) \
	    --gds $(GDS_CELL_LAYOUTS) $(call macro_layouts,$1) $(foreach p,$(GDS_PARTITIONS_$1),$(BUILD)/$p/$2.gds) \
	    $(if $(call black_boxes,$1),--black-box $(call black_boxes,$1)) > $(BUILD)/$1/logs/gds_$2.log 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL|  |cells|time|merge_gds)" $(BUILD)/$1/logs/gds_$2.log; exit $$status
endef

gds: $(LEVELS:%=gds-%)

$(LEVELS:%=gds-%): gds-%: $(BUILD)/%/final.gds

$(BUILD)/%/final.gds: $(BUILD)/%/final.def scripts/merge_gds.py
	$(call merge_gds,$*,final)

$(BUILD)/mcf_top/final.gds: $(foreach p,$(PARTITIONS),$(BUILD)/$p/final.gds $(BUILD)/$p/$p.lef)

# A trial GDS of the placed design, whose top takes the partitions' placed GDS
$(LEVELS:%=gds-placed-%): gds-placed-%: $(BUILD)/%/placed.gds

$(BUILD)/%/placed.gds: $(BUILD)/%/placed.def scripts/merge_gds.py
	$(call merge_gds,$*,placed)

$(BUILD)/mcf_top/placed.gds: $(foreach p,$(PARTITIONS),$(BUILD)/$p/placed.gds $(BUILD)/$p/$p.lef)

# A faulty level that the merge must refuse: a missing cell GDS, cells with no layout, and a lost via
GDS_BAD = tests/cases/gds_bad
GDS_BAD_LEFS = $(TECH_LEF) $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_DFFHQNV2X.lef $(LEF_DIR)/fakeram7_64x28.lef

check-gds-bad:
	@mkdir -p $(BUILD)/gds_bad
	@for run in missing unlisted boxes; do \
	    case $$run in \
	    missing) options="--gds $(BUILD)/gds_bad/absent.gds"; fault="missing input: $(BUILD)/gds_bad/absent.gds" ;; \
	    unlisted) options=""; fault="no layout for DFFHQNV2Xx1_ASAP7_75t_R (1 placed), fakeram7_64x28 (1 placed)" ;; \
	    boxes) options="--black-box fakeram7_64x28 DFFHQNV2Xx1_ASAP7_75t_R"; fault="FAIL vias 1, DEF 2" ;; \
	    esac; \
	    $(GDS_PYTHON) scripts/merge_gds.py --def $(GDS_BAD)/gds_bad.def --out $(BUILD)/gds_bad/$$run.gds --lyt $(GDS_TECHNOLOGY) \
	        --lef $(GDS_BAD_LEFS) --gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $$options > $(BUILD)/gds_bad/$$run.log 2>&1 \
	        && { echo "run $$run: the faulty level passed the merge"; exit 1; }; \
	    grep -E "^FAIL|^merge_gds" $(BUILD)/gds_bad/$$run.log; \
	    grep -qF "$$fault" $(BUILD)/gds_bad/$$run.log || { echo "run $$run: no failure for: $$fault"; exit 1; }; \
	done; \
	echo "the faulty level failed the merge as it must"
