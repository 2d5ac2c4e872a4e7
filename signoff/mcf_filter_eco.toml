# Filter-array partition, 1.0 GHz revision: timing ECO rounds on the routed base database
include = "signoff/mcf_filter.limits.toml"
design = "designs/mcf_filter.json"

[files]
synth = "build/mcf_filter/synth.v"
def = "build/spares/1ghz/mcf_filter/final.def"
gds = "build/spares/1ghz/mcf_filter/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mcf_filter.sdc"]
vars = { CORE_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/mcf_filter.sdc"]

# Held against the base revision's routed database, which the first round
# starts from. The rounds may only add buffers and resize cells, and the spare
# stage adds its groups in free sites. The partition's supply grid shares M1 to
# M6 with signal wires, so make check-eco-changes holds its wiring, and here the
# layers above the partition's routing, which the top uses, must stay empty.
[frozen]
start = "build/mcf_filter/final.def"
keep = ["ports", "logic", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9"]
except = ["spare_*_dff"]
reason = "the rounds add buffers and resize cells, which the logic, placement and clock tree items allow, and the spare stage adds spare groups and their tie nets in free sites. The logic and clock tree items count each spare flop as a new register and sink, although its clock pin is tied low"

[[goal]]
figure = "period_ns"
max = 1.0

# The workload runs at the revision's period, so that its power is that of 1.0 GHz
[power]
workload = "test=workload +period_ns=1.0"

# Port budgets chosen for the partition, derived in its constraints
# Minimum input budgets, in ps, each group's own: the earliest arrival that release
# 1.1's routed top gives at its pins, less the margin of the top's rebuild, as derived
# in the constraints (make input-budgets on the layouts of commit 3d057f3). The
# maximum is that of "*" at this period. Each entry comes ahead of "*", since the
# first entry that matches a port binds.
[[timing.port]]
name = "core_rst_n"
input_ns = [0.0902, 0.3]

[[timing.port]]
name = "scan_in*"
input_ns = [0.1004, 0.3]

[[timing.port]]
name = "slice_data*"
input_ns = [0.0275, 0.3]

[[timing.port]]
name = "slice_first"
input_ns = [0.0266, 0.3]

[[timing.port]]
name = "slice_info*"
input_ns = [0.0311, 0.3]

[[timing.port]]
name = "slice_valid"
input_ns = [0.0364, 0.3]

[[timing.port]]
name = "*"
# The minimum allows the largest of the input budgets above (100.4 ps)
input_pct = [10.1, 30]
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
