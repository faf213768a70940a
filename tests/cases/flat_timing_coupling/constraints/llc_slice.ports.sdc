source /opt/signoff/sdc.tcl

set outside [at_mean_arrival mesh_clk]
set_input_delay {*}$outside -max 300 [get_ports d]
set_input_delay {*}$outside -min 100 [get_ports d]
set_output_delay {*}$outside -max 300 [get_ports {q* p*}]
set_output_delay {*}$outside -min 0 [get_ports {q* p*}]
