create_clock -name core_clk -period 1000.000000 [get_ports {core_clk}]
set_input_delay 300.000000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {r1/CLK}] [get_ports {in1}]
set_input_delay 300.000000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {r2/CLK}] [get_ports {in2}]
