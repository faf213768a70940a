source /opt/signoff/sdc.tcl

set mode_clock [lindex [all_clocks] 0]
set period [get_property $mode_clock period]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# transition limits
set_max_transition 100 [current_design]
set_max_transition -clock_path 75 [all_clocks]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set outside [at_mean_arrival [get_name $mode_clock]]

# mesh port, 445 ps outside at the mesh clock and the same share of the scan clock
set mesh_inputs [get_ports {mesh_rx*_valid mesh_rx*_flit* mesh_tx*_credit}]
set mesh_outputs [get_ports {mesh_tx*_valid mesh_tx*_flit* mesh_rx*_credit mesh_rst_n}]
set mesh_budget [expr {445.0 * $period / 1111.0}]
set_input_delay {*}$outside -max $mesh_budget $mesh_inputs
set_input_delay {*}$outside -min 0 $mesh_inputs
set_output_delay {*}$outside -max $mesh_budget $mesh_outputs
set_output_delay {*}$outside -min 0 $mesh_outputs

# feedthrough, 555 ps outside at the mesh clock
set ft_inputs [get_ports {ft_we_in* ft_ew_in*}]
set ft_outputs [get_ports {ft_we_out* ft_ew_out*}]
set ft_budget [expr {555.0 * $period / 1111.0}]
set_input_delay {*}$outside -max $ft_budget $ft_inputs
set_input_delay {*}$outside -min 0 $ft_inputs
set_output_delay {*}$outside -max $ft_budget $ft_outputs
set_output_delay {*}$outside -min 0 $ft_outputs

# scan ports, timed against the tester at a third of the period
set scan_budget [expr {$period / 3.0}]
set_input_delay {*}$outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# por_n and rst_n are asynchronous and enter two-stage synchronizers, so they are
# bounded in delay instead of timed against the clock
set_max_delay -ignore_clock_latency 500 -from [get_ports {por_n rst_n}]
# no hold relation exists for an asynchronous input
set_false_path -hold -from [get_ports {por_n rst_n}]
