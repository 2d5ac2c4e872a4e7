# Scan shift and reset simulations of every level's netlist, included by the Makefile

GATELEVEL_BUILD ?= $(BUILD)/gatelevel

# Netlists: routed where the flow has written one, else placed
gate_netlist_of = $(if $(wildcard $(BUILD)/$1/final.v),$(BUILD)/$1/final.v,$(BUILD)/$1/placed.v)
NETLIST_mcf_cache ?= $(call gate_netlist_of,mcf_cache)
NETLIST_mcf_filter ?= $(call gate_netlist_of,mcf_filter)
NETLIST_mcf_top ?= $(call gate_netlist_of,mcf_top)
CHAINS_mcf_cache ?= $(dir $(NETLIST_mcf_cache))scan_chains.txt
CHAINS_mcf_filter ?= $(dir $(NETLIST_mcf_filter))scan_chains.txt
CHAINS_mcf_top ?= $(dir $(NETLIST_mcf_top))scan_chains.txt

# The top is simulated with its partitions' netlists
GATE_NETLISTS_mcf_cache = $(NETLIST_mcf_cache)
GATE_NETLISTS_mcf_filter = $(NETLIST_mcf_filter)
GATE_NETLISTS_mcf_top = $(NETLIST_mcf_cache) $(NETLIST_mcf_filter) $(NETLIST_mcf_top)

# First scan port of each chain list
# The top's ports 2 to 9 carry the chains of u_cache0 to u_cache3 and ports 10 and 11
# those of u_filter, as the RTL of mcf_top connects them.
CHAIN_PORTS_mcf_cache = 0 $(CHAINS_mcf_cache)
CHAIN_PORTS_mcf_filter = 0 $(CHAINS_mcf_filter)
CHAIN_PORTS_mcf_top = 0 $(CHAINS_mcf_top) 2 $(CHAINS_mcf_cache) 4 $(CHAINS_mcf_cache) \
    6 $(CHAINS_mcf_cache) 8 $(CHAINS_mcf_cache) 10 $(CHAINS_mcf_filter)

# Cell and SRAM models
# The kit has functional models of the RVT cells only, so the LVT and SLVT ones are
# copies with the cell names changed. The repository's clock gate model is left out,
# because the netlists use the kit's cell of the same name.
GATE_CELL_MODEL_DIR ?= $(PLATFORM_DIR)/verilog/stdcell
GATE_CELL_MODELS = $(addprefix $(GATE_CELL_MODEL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v \
    asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
    asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)
GATELEVEL_CELLS = $(foreach vt,R L SL,$(GATELEVEL_BUILD)/cells/asap7_$(vt).v)
GATE_SRAM_MODELS = models/fakeram_256x64.sv models/fakeram7_64x28.sv models/fakeregfile_32x46.sv \
    models/fakeram7_256x32.sv

$(GATELEVEL_BUILD)/cells/asap7_%.v: $(GATE_CELL_MODELS)
	@mkdir -p $(dir $@)
	@cat $^ | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

# Test cases that must fail, on the filter's netlist
SCAN_BAD = tests/cases/scan_link_cut
XCHECK_BAD = tests/cases/scan_reset_cut

.PHONY: gatelevel gatelevel-bad scan-bad xcheck-bad $(LEVELS:%=scan-%) $(LEVELS:%=xcheck-%)

gatelevel: $(LEVELS:%=scan-%) $(LEVELS:%=xcheck-%) gatelevel-bad

gatelevel-bad: scan-bad xcheck-bad

# $(call gate_sim,LEVEL,BENCH,NETLISTS,PLUSARGS,LOG): leaves the simulator's exit code in status
define gate_sim
for netlist in $3; do test -f $$netlist || { echo "no netlist $$netlist"; exit 1; }; done; \
	echo "$2 on $3, log in $5"; \
	$(SIM_RUN) $(SIM_GATE_OPTIONS) $(SIM_TOP) $2 $(SIM_DEFINE) LEVEL_$1 \
	    $(foreach file,$(GATELEVEL_CELLS),$(SIM_LIBRARY) $(file)) $(GATE_SRAM_MODELS) $3 \
	    tb/gatelevel/$2.sv $4 > $5 2>&1; \
	status=$$?; \
	grep -E "^(chain [0-9]+: [0-9]+ flops|scan shift:|[a-z_]+: (known|unknown)|at the end:|reset check:)" $5
endef

# $(call gate_expect_failure,LOG,EXPECTED): the faulty netlist must fail, and for the expected reason
define gate_expect_failure
if [ $$status -eq 0 ]; then echo "the faulty netlist passed"; exit 1; fi; \
	while read -r line; do \
	    grep -qE "$$line" $1 || { echo "no line matching: $$line"; exit 1; }; \
	done < $2; \
	echo "the faulty netlist failed as it must"
endef

# Scan shift of every chain
$(LEVELS:%=scan-%): scan-%: $(GATELEVEL_CELLS)
	@mkdir -p $(GATELEVEL_BUILD)/$*
	@lengths=$$(tclsh tb/gatelevel/chain_lengths.tcl $(CHAIN_PORTS_$*)) || exit 1; \
	$(call gate_sim,$*,scan_tb,$(GATE_NETLISTS_$*),$$lengths,$(GATELEVEL_BUILD)/$*/scan.log); \
	test $$status -eq 0 && grep -q "^scan shift: .* 0 failed" $(GATELEVEL_BUILD)/$*/scan.log

# Reset from an unknown state, with no unknown control output after it
$(LEVELS:%=xcheck-%): xcheck-%: $(GATELEVEL_CELLS)
	@mkdir -p $(GATELEVEL_BUILD)/$*
	@$(call gate_sim,$*,reset_tb,$(GATE_NETLISTS_$*),,$(GATELEVEL_BUILD)/$*/reset.log); \
	test $$status -eq 0 && grep -q "^reset check: .* 0 failed" $(GATELEVEL_BUILD)/$*/reset.log

# One flop taken out of a chain
scan-bad: $(GATELEVEL_CELLS)
	@mkdir -p $(GATELEVEL_BUILD)/scan_bad
	@tclsh tb/gatelevel/netlist_fault.tcl $(SCAN_BAD)/fault.tcl $(NETLIST_mcf_filter) \
	    $(CHAINS_mcf_filter) $(GATELEVEL_BUILD)/scan_bad/mcf_filter.v || exit 1; \
	lengths=$$(tclsh tb/gatelevel/chain_lengths.tcl $(CHAIN_PORTS_mcf_filter)) || exit 1; \
	$(call gate_sim,mcf_filter,scan_tb,$(GATELEVEL_BUILD)/scan_bad/mcf_filter.v,$$lengths,$(GATELEVEL_BUILD)/scan_bad/scan.log); \
	$(call gate_expect_failure,$(GATELEVEL_BUILD)/scan_bad/scan.log,$(SCAN_BAD)/expect.txt)

# One reset pin taken off the reset tree
xcheck-bad: $(GATELEVEL_CELLS)
	@mkdir -p $(GATELEVEL_BUILD)/xcheck_bad
	@tclsh tb/gatelevel/netlist_fault.tcl $(XCHECK_BAD)/fault.tcl $(NETLIST_mcf_filter) \
	    $(CHAINS_mcf_filter) $(GATELEVEL_BUILD)/xcheck_bad/mcf_filter.v || exit 1; \
	$(call gate_sim,mcf_filter,reset_tb,$(GATELEVEL_BUILD)/xcheck_bad/mcf_filter.v,,$(GATELEVEL_BUILD)/xcheck_bad/reset.log); \
	$(call gate_expect_failure,$(GATELEVEL_BUILD)/xcheck_bad/reset.log,$(XCHECK_BAD)/expect.txt)
