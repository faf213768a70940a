source /opt/signoff/sdc.tcl

set mode_clock [lindex [all_clocks] 0]
set period [get_property $mode_clock period]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the fakeram views are typical only, so their delays take 10%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram*}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram*}]

# transition limits
set_max_transition 100 [current_design]
set_max_transition -clock_path 75 [all_clocks]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set outside [at_mean_arrival [get_name $mode_clock]]

# bank edge: every port is registered inside the bank, which keeps 30% of the
# period on its side and leaves 70% to the top's spine
set edge_budget [expr {0.70 * $period}]
set edge_inputs [get_ports {rst_n cmd_valid cmd_op* cmd_set* cmd_tag* cmd_mask* cmd_way* cmd_dirty cmd_id* wr_valid wr_data* rd_pop}]
set edge_outputs [get_ports {cmd_credit wr_credit sts_* rd_valid rd_id* rd_beat rd_err rd_data*}]
set_input_delay {*}$outside -max $edge_budget $edge_inputs
set_input_delay {*}$outside -min 0 $edge_inputs
set_output_delay {*}$outside -max $edge_budget $edge_outputs
set_output_delay {*}$outside -min 0 $edge_outputs

# scan ports, timed against the top's scan routing at a third of the period
set scan_budget [expr {$period / 3.0}]
set_input_delay {*}$outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
