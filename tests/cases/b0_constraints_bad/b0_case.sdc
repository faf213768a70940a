# A0 figures, with no B0 file read after them
create_clock -name case_clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks case_clk]
set_clock_uncertainty -hold 5 [get_clocks case_clk]
set_max_transition 100 [current_design]
