create_clock -name mesh_clk -period 1111 [get_ports clk]
set_case_analysis 0 [get_ports scan_enable]

# every scan input ends at an SI pin, and SE is held at 0 here
set_false_path -setup -from [get_ports scan_in*]
