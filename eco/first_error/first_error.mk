# ERROR_INFO keeps the first error's ID: the RTL and bench patches of this change,
# applied to a copy of the frozen sources, included by the Makefile.
# The frozen RTL and bench stay as they are; the patched copy and its design
# description are built under $(BUILD)/first_error.

FE_DIR = eco/first_error
FE_BUILD = $(BUILD)/first_error
FE_SRC = $(FE_BUILD)/src
FE_PATCHES = $(FE_DIR)/rtl.patch $(wildcard $(FE_DIR)/bench.patch)
FE_BENCH_RUNS = +test=first_error
FE_FROZEN = design.json $(RTL_mcf_top) $(wildcard tb/*.sv)

.PHONY: first-error-sources

first-error-sources: $(FE_BUILD)/design.json

# The copy holds the top's RTL and the bench; the design description names the copy
$(FE_BUILD)/design.json: $(FE_FROZEN) $(FE_PATCHES) $(FE_DIR)/design.py
	@rm -rf $(FE_SRC) && mkdir -p $(FE_SRC)
	@cp --parents $(RTL_mcf_top) $(wildcard tb/*.sv) $(FE_SRC)/
	@for p in $(FE_PATCHES); do \
	    echo "applying $$p"; patch --batch --forward -p1 -d $(FE_SRC) < $$p || exit 1; done
	@python3 $(FE_DIR)/design.py --design design.json --prefix $(FE_SRC) $(FE_BENCH_RUNS:%=--plusargs=%) --out $@.tmp && mv $@.tmp $@
	@echo "patched copy in $(FE_SRC), design description $@"
