source /opt/signoff/sdc.tcl

set outside [at_mean_arrival [get_name [lindex [all_clocks] 0]]]
set_input_delay {*}$outside -max 300 [get_ports {d enable scan_in*}]
set_input_delay {*}$outside -min 100 [get_ports {d enable scan_in*}]
set_output_delay {*}$outside -max 300 [get_ports {q* p* scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {q* p* scan_out*}]
