# Faulty partition and its top: one clock with the project's derates
create_clock -name core_clk -period $::env(CORE_PERIOD) [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
