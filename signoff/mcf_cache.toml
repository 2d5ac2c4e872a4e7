# Stream-cache partition, hardened once and placed four times
include = "signoff/mcf_cache.limits.toml"
design = "designs/mcf_cache.json"

[files]
synth = "build/mcf_cache/synth.v"
def = "build/spares/960mhz/mcf_cache/final.def"
gds = "build/spares/960mhz/mcf_cache/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mcf_cache.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mcf_cache.sdc"]

# Port budgets chosen for the partition, derived in its constraints
# Spares go into free sites of the routed database, with only fill taken out
# where a group goes, so every other cell, the tree, the pins and the outline
# stay those of the start.
[frozen]
start = "build/mcf_cache/final.def"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline"]
except = ["spare_*_dff"]
reason = "the spare stage adds spare groups and their tie nets to the routed database and moves nothing, and the clock tree check counts each spare flop as a new sink although its clock pin is tied low"

[[timing.port]]
name = "*"
input_pct = [0, 30]
output_pct = [0, 70]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# The kit ships no model or a wrong one for some of these, so ours stand in.
[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x28"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x28.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x28.lib" }
model = ["models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeregfile_32x46"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_32x46.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib" }
model = ["models/fakeregfile_32x46.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# The top's SRAM, which the top-level bench around this partition needs
[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]
