# Stream-cache partition (four placed copies): limits of the specification

kind = "block"
kit = "asap7"
# planned 18,000 cells; synthesis settings alone move the count by half
cells = 36000

[limits]
# 0.5% of the 3% static drop budget, the rest is the top's
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# core clock, 960 MHz base revision
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0417
uncertainty_ns = [0.008, 0.03125]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# macro power for IR analysis
[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_64x28 = 0.6
macro_mw.fakeregfile_32x46 = 0.7

# outline at the specification's 52% utilization, frozen at RTL freeze: 130.734 x 177.120 um = 23,156 um2
[[goal]]
figure = "die_area_um2"
min = 22900
max = 23400
