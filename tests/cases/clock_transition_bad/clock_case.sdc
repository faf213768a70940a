# the A0 transition limits: 100 ps on the design, 75 ps on clock paths
create_clock -name case_clk -period 1111 [get_ports clk]
set_max_transition 100 [current_design]
set_max_transition -clock_path 75 [all_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
