# Fetcher top level, 1.0 GHz revision: timing ECO rounds on the routed base database
include = ["signoff/mcf_top.limits.toml", "signoff/mcf_top.sources.toml"]
design = "design.json"

[files]
synth = "build/mcf_top/synth.v"
def = "build/spares/1ghz/mcf_top/final.def"
gds = "build/spares/1ghz/mcf_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mcf_top.sdc"]
vars = { CORE_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/mcf_top.sdc"]

# Held against the base revision's routed database, which the first round
# starts from. The rounds may only add buffers and resize cells, and the spare
# stage adds its groups in free sites. Signals route up to M7, so the grid's V7,
# M8, V8 and M9 are held here, and make check-eco-changes holds its wiring on
# the layers that signals share.
[frozen]
start = "build/mcf_top/final.def"
keep = ["ports", "logic", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
except = ["spare_*_dff"]
reason = "the rounds add buffers and resize cells, which the logic, placement and clock tree items allow, and the spare stage adds spare groups and their tie nets in free sites. The logic and clock tree items count each spare flop as a new register and sink, although its clock pin is tied low"

[[goal]]
figure = "period_ns"
max = 1.0

# The workload runs at the revision's period, so that its power is that of 1.0 GHz
[power]
workload = "test=workload +period_ns=1.0"

# Hardened partitions, with the views that their own layout writes
# Both revisions of a partition share one layout, so each names the sign-off run
# of its own revision, whose power the top counts.
[[macro]]
name = "mcf_cache"
lef = "build/spares/1ghz/mcf_cache/mcf_cache.lef"
gds = "build/spares/1ghz/mcf_cache/final.gds"
lib = { slow = "build/spares/1ghz/mcf_cache/mcf_cache_slow.lib", typical = "build/spares/1ghz/mcf_cache/mcf_cache_typical.lib", fast = "build/spares/1ghz/mcf_cache/mcf_cache_fast.lib" }
report = "build/signoff/mcf_cache_eco/report.json"

[[macro]]
name = "mcf_filter"
lef = "build/spares/1ghz/mcf_filter/mcf_filter.lef"
gds = "build/spares/1ghz/mcf_filter/final.gds"
lib = { slow = "build/spares/1ghz/mcf_filter/mcf_filter_slow.lib", typical = "build/spares/1ghz/mcf_filter/mcf_filter_typical.lib", fast = "build/spares/1ghz/mcf_filter/mcf_filter_fast.lib" }
report = "build/signoff/mcf_filter_eco/report.json"

# SRAMs, at both levels. The kit ships no model or a wrong one for some of these, so ours stand in.
[[macro]]
name = "fakeram7_256x32"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib" }
model = ["models/fakeram7_256x32.sv"]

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

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asserted asynchronously into the reset synchronizers, whose gates hold the handshake outputs low at once, and into the register port's reg_clk flag of the core reset; the logic's resets are asserted and released on clock edges"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "scan_en holds the synchronizers' outputs inactive while shifting, so the resets reach no logic"

# Register port between reg_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request"]
reason = "the request level stays high until the access is acknowledged, after the core has shown done, and enters core_clk through u_registers.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.busy", "u_registers.done"]
reason = "busy and done change one at a time, so the pair seen through u_busy_sync and u_done_sync is always a real state; a core reset clears both at once, and the port then takes no acknowledge until its flag of the core reset has risen, after the synchronizers show the core's state after the reset"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.access_write", "u_reg_port.access_address", "u_reg_port.access_write_data"]
reason = "the access copy loads only while the core shows idle and reg_ack is low, and holds until the access is acknowledged and the core has shown done"

[[crossing]]
scheme = "qualified"
from = ["u_registers.read_data"]
reason = "read data holds while done is shown, and reg_rdata loads it only once done is seen through its synchronizer"

# Tied AXI fields
[[allow]]
what = "constant_output"
names = ["m_axi_arlen", "m_axi_arsize", "m_axi_arburst"]
reason = "every read is one line of two 32-byte beats in an INCR burst, so these fields are constants"

[[allow]]
what = "unread_input"
names = ["m_axi_rdata[240]", "m_axi_rdata[241]", "m_axi_rdata[242]", "m_axi_rdata[243]", "m_axi_rdata[244]", "m_axi_rdata[245]", "m_axi_rdata[246]", "m_axi_rdata[247]", "m_axi_rdata[248]", "m_axi_rdata[249]", "m_axi_rdata[250]", "m_axi_rdata[251]", "m_axi_rdata[252]", "m_axi_rdata[253]", "m_axi_rdata[254]", "m_axi_rdata[255]", "m_axi_rresp[0]"]
reason = "a beat carries two 120-bit tile rows in bits 239 to 0, and rresp[0] only tells EXOKAY from OKAY and DECERR from SLVERR, which the fetcher treats alike, as the interface document states"

# Scan inputs of the partitions
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_cache*.scan_in", "u_filter.scan_in"]
modes = ["func"]
reason = "scan_en is 0 in the functional mode, so the partitions' scan inputs reach only scan muxes that do not select them; the shift mode times them against their clock"
