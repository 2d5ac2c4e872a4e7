# Filter-array partition: limits of the specification

kind = "block"
kit = "asap7"
# planned 24,000 cells at four output columns
cells = 48000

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

# outline at the specification's 58% utilization, frozen at RTL freeze: 46.548 x 94.770 um = 4,411 um2
[[goal]]
figure = "die_area_um2"
min = 4360
max = 4460
