create_clock -name scan_clk -period 10000 [get_ports clk]

# the clock gate's SE pin is held at 1 with the flip-flops' SE pins
set_case_analysis 1 [get_ports scan_enable]
