create_clock -name mesh_clk -period 1111 [get_ports clk]
