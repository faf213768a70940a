# scan clock
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks scan_clk]
set_clock_uncertainty -hold 5 [get_clocks scan_clk]

# the tester holds scan_enable high for the whole shift, so only shift paths are timed
set_case_analysis 1 [get_ports scan_enable]
