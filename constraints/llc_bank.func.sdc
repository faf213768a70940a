# mesh clock
create_clock -name mesh_clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks mesh_clk]
set_clock_uncertainty -hold 5 [get_clocks mesh_clk]

# scan_enable is tied low by the chip's test controller in functional mode
set_case_analysis 0 [get_ports scan_enable]
