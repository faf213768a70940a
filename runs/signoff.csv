name,figure,value
llc_bank,bench_capacity_lines,4096
llc_bank,bench_cycles,6269
llc_bank,bench_dat_in_rate_pct,96
llc_bank,bench_dat_out_rate_pct,96
llc_bank,bench_hit_latency_cycles,11
llc_bank,bench_lookup_rate_pct,96
llc_bank,bench_miss_wait_max_cycles,491
llc_bank,bench_reservation_wait_cycles,6
llc_bank,bench_victim_read_back_to_back,16
llc_bank,cell_area_um2,4263.73
llc_bank,core_area_um2,25351.9
llc_bank,die_area_um2,25540.4
llc_bank,excepted_endpoints,0
llc_bank,exceptions,2
llc_bank,hold_slack_ns,0.002839
llc_bank,period_ns,1.111
llc_bank,power_mw,73.6166
llc_bank,setup_slack_ns,0.017706
llc_bank,synth_cells,20748
llc_bank,timed_endpoints,22782
llc_bank,wire_length_um,279999
llc_slice,bench_capacity_lines,4096
llc_slice,bench_cycles,6269
llc_slice,bench_dat_in_rate_pct,96
llc_slice,bench_dat_out_rate_pct,96
llc_slice,bench_hit_latency_cycles,11
llc_slice,bench_lookup_rate_pct,96
llc_slice,bench_miss_wait_max_cycles,491
llc_slice,bench_victim_read_back_to_back,16
llc_slice,cell_area_um2,15131.3
llc_slice,core_area_um2,308190
llc_slice,die_area_um2,313191
llc_slice,excepted_endpoints,48
llc_slice,exceptions,5
llc_slice,hold_slack_ns,-0.057441
llc_slice,max_delays_ns,0.5
llc_slice,period_ns,1.111
llc_slice,power_mw,643.123
llc_slice,setup_slack_ns,-0.242096
llc_slice,synth_cells,66275
llc_slice,timed_endpoints,58826
llc_slice,wire_length_um,2.1284e+06
