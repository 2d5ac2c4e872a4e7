# Stream-cache partition, 1.0 GHz revision: timing ECO rounds on the routed base database
include = "signoff/mcf_cache.limits.toml"
design = "designs/mcf_cache.json"

[files]
synth = "build/mcf_cache/synth.v"
def = "build/spares/1ghz/mcf_cache/final.def"
gds = "build/spares/1ghz/mcf_cache/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mcf_cache.sdc"]
vars = { CORE_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/mcf_cache.sdc"]

# Held against the base revision's routed database, which the first round
# starts from. The rounds may only add buffers and resize cells, and the spare
# stage adds its groups in free sites. The partition's supply grid shares M1 to
# M6 with signal wires, so make check-eco-changes holds its wiring, and here the
# layers above the partition's routing, which the top uses, must stay empty.
[frozen]
start = "build/mcf_cache/final.def"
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
input_ns = [0.0890, 0.3]

[[timing.port]]
name = "desc_data*"
input_ns = [0.0399, 0.3]

[[timing.port]]
name = "desc_valid"
input_ns = [0.0490, 0.3]

[[timing.port]]
name = "fill_data*"
input_ns = [0.0416, 0.3]

[[timing.port]]
name = "fill_entry*"
input_ns = [0.0829, 0.3]

[[timing.port]]
name = "fill_last"
input_ns = [0.1241, 0.3]

[[timing.port]]
name = "fill_valid"
input_ns = [0.0302, 0.3]

[[timing.port]]
name = "inv_picture*"
input_ns = [0.0591, 0.3]

[[timing.port]]
name = "inv_stream*"
input_ns = [0.0458, 0.3]

[[timing.port]]
name = "inv_valid"
input_ns = [0.0631, 0.3]

[[timing.port]]
name = "miss_ready"
input_ns = [0.0336, 0.3]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0073, 0.3]

[[timing.port]]
name = "slice_grant"
input_ns = [0.0236, 0.3]

[[timing.port]]
name = "*"
# The minimum allows the largest of the input budgets above (124.1 ps)
input_pct = [12.5, 30]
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
