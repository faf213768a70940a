create_clock -name mesh_clk -period 1111 [get_ports clk]

# the gate passes the clock while scan_enable is held low
set_case_analysis 0 [get_ports scan_enable]
