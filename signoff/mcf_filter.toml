# Filter-array partition
include = "signoff/mcf_filter.limits.toml"
design = "designs/mcf_filter.json"

[files]
synth = "build/mcf_filter/synth.v"
def = "build/spares/960mhz/mcf_filter/final.def"
gds = "build/spares/960mhz/mcf_filter/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mcf_filter.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mcf_filter.sdc"]

# Port budgets chosen for the partition, derived in its constraints
# Spares go into free sites of the routed database, with only fill taken out
# where a group goes, so every other cell, the tree, the pins and the outline
# stay those of the start.
[frozen]
start = "build/mcf_filter/final.def"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline"]
except = ["spare_*_dff"]
reason = "the spare stage adds spare groups and their tie nets to the routed database and moves nothing, and the clock tree check counts each spare flop as a new sink although its clock pin is tied low"

# Minimum input budgets, in ps, each group's own: the earliest arrival that release
# 1.1's routed top gives at its pins, less the margin of the top's rebuild, as derived
# in the constraints (make input-budgets on the layouts of commit 3d057f3). The
# maximum is that of "*" at this period. Each entry comes ahead of "*", since the
# first entry that matches a port binds.
[[timing.port]]
name = "core_rst_n"
input_ns = [0.0902, 0.3125]

[[timing.port]]
name = "scan_in*"
input_ns = [0.1004, 0.3125]

[[timing.port]]
name = "slice_data*"
input_ns = [0.0275, 0.3125]

[[timing.port]]
name = "slice_first"
input_ns = [0.0266, 0.3125]

[[timing.port]]
name = "slice_info*"
input_ns = [0.0311, 0.3125]

[[timing.port]]
name = "slice_valid"
input_ns = [0.0364, 0.3125]

[[timing.port]]
name = "*"
# The minimum allows the largest of the input budgets above (100.4 ps)
input_pct = [9.7, 30]
output_pct = [0, 70]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# SRAMs of the other levels, which the top-level bench around this partition needs
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
