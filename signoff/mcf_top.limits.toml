# Fetcher top level: limits of the specification

kind = "block"
kit = "asap7"
# planned 12,000 cells of the top's own; the partitions are hardened
cells = 24000

[limits]
# 2.5% of the 3% static drop budget, the rest is the partitions'
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock, 960 MHz base revision
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0417
uncertainty_ns = [0.008, 0.03125]

# register-port clock, asynchronous to core_clk
[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# AXI4 read master, next to the interconnect stop
[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# commands from the front end across the die
[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# prediction output
[[timing.port]]
name = "pred_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# request/acknowledge register port, on reg_clk
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# other ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# macro power for IR analysis
[power]
macro_mw.fakeram7_256x32 = 1.2

# sixteen 1080p30 4:2:0 bi-predicted streams, coded as 1920x1088, need 3.008 G samples/s, 3.134 a cycle at 960 MHz
[[goal]]
figure = "bench_samples_per_kcycle"
min = 3134

# outline about 2.5:1 around the partitions at their utilizations, frozen at RTL freeze: 589.500 x 234.630 um = 138,314 um2
[[goal]]
figure = "die_area_um2"
min = 136900
max = 139700
