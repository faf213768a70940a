source flow/common.tcl
if {[file exists flow/$design/clock.tcl]} {
  source flow/$design/clock.tcl
}
source flow/stages/clock_report.tcl
set_thread_count $threads
file mkdir $build_dir/reports
set report $build_dir/reports/route

read_libraries $repair_corners
read_db $build_dir/4_cts.odb
source $platform/setRC.tcl
if {[info exists clock_wire_layer]} {
  set_wire_rc -clock -layer $clock_wire_layer
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_clock_layer
set_dont_use $dont_use

# The port delays count from the built tree's mean arrival. The scan enable
# stays free, so that shift paths keep their hold repair.
set ::clock_tree_built 1
read_constraints $sdc_files
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports $scan_enable_port]

# detours round the macros, then global route
set signal_buffer BUFx4f_ASAP7_75t_[dict get $vt_tags [lindex $vts 0]]
if {$macro_detours} {
  source flow/stages/detours.tcl
  add_detours $signal_buffer $clock_root_buffer
}
detailed_placement
# A few gcells of overflow are left to the detailed router, whose own count
# of violations is what the stage is judged by.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -congestion_report_file $report.congestion.rpt -congestion_iterations 20 -allow_congestion -verbose
estimate_parasitics -global_routing
report_clock_tree $report.clock.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_corner_slack
report_hold_misses
save_image -resolution 0.5 -display_option {Nets/* false} -display_option {Instances/StdCells/* false} \
  -display_option {Instances/Physical/* false} -display_option {{Heat Maps/Routing Congestion} true} \
  $report.congestion.png

# repair with global-route parasitics
# Transitions are repaired to 20% under the limit, since the detailed route
# lengthens nets between pin channels. In run r15 a data macro's write data
# ran 160 um, about twice its way through the row channel, and reached
# 238 ps at SS.
# REPAIR_TNS and REPAIR_ITERATIONS limit setup repair as in the clock stage.
# Hold repair follows, and its run time is logged.
set repair_limits {}
if {[info exists ::env(REPAIR_TNS)]} {
  lappend repair_limits -repair_tns $::env(REPAIR_TNS)
}
if {[info exists ::env(REPAIR_ITERATIONS)]} {
  lappend repair_limits -max_iterations $::env(REPAIR_ITERATIONS)
}
repair_design -slew_margin 20
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -verbose {*}$repair_limits
set repair_start [clock seconds]
repair_timing -hold -hold_margin $hold_margin
puts "repair_timing -hold: [expr {[clock seconds] - $repair_start}] s"
global_route -start_incremental
if {$macro_detours} {
  add_detours $signal_buffer $clock_root_buffer
}
detailed_placement
global_route -end_incremental -congestion_report_file $report.congestion_repair.rpt -allow_congestion
check_placement -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_corner_slack
report_hold_misses
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $report.hold.rpt
write_db $build_dir/5_1_grt.odb

# antennas
# The ASAP7 technology LEF states no antenna rules and the kit has no diode,
# so there is nothing for repair_antennas to do. The check still runs after
# detailed routing.

# detailed route
# The router's passes are bounded, so that a few markers it cannot clear end
# the stage rather than hold it for an hour. Whatever is left stands in the
# report and is judged by sign-off. ROUTE_ITERATIONS sets a shorter bound for
# trials, which report their markers after every pass.
set route_iterations 16
set report_step 5
if {[info exists ::env(ROUTE_ITERATIONS)]} {
  set route_iterations $::env(ROUTE_ITERATIONS)
  set report_step 1
}
detailed_route -output_drc $report.drc.rpt -drc_report_iter_step $report_step -droute_end_iter $route_iterations -verbose 1
check_antennas -report_file $report.antenna.rpt

set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  error "route: $unrouted nets without wires"
}
report_design_area
write_db $build_dir/5_route.odb
