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

# repair limits
# REPAIR_TNS and REPAIR_ITERATIONS limit setup repair as in the clock stage.
# Hold repair follows setup repair, and its run time is logged.
set repair_limits {}
if {[info exists ::env(REPAIR_TNS)]} {
  lappend repair_limits -repair_tns $::env(REPAIR_TNS)
}
if {[info exists ::env(REPAIR_ITERATIONS)]} {
  lappend repair_limits -max_iterations $::env(REPAIR_ITERATIONS)
}

# Transitions are repaired to 20% under the limit, since the detailed route
# lengthens nets between pin channels. In run r15 a data macro's write data
# ran 160 um, about twice its way through the row channel, and reached
# 238 ps at SS.
proc repair {} {
  global repair_limits setup_margin hold_margin
  repair_design -slew_margin 20
  repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -verbose {*}$repair_limits
  set repair_start [clock seconds]
  repair_timing -hold -hold_margin $hold_margin
  puts "repair_timing -hold: [expr {[clock seconds] - $repair_start}] s"
}

# repair on placement parasitics
# REPAIR_PARASITICS=placement repairs ahead of the global route, on a level
# where each move's incremental global route makes repair after it too slow
# to finish. Repair on placement parasitics after the global route left the
# router's nets out of step with the netlist, and its incremental update
# crashed in detailed placement (run r17).
set repair_parasitics global_routing
if {[info exists ::env(REPAIR_PARASITICS)]} {
  set repair_parasitics $::env(REPAIR_PARASITICS)
}
if {$repair_parasitics eq "placement"} {
  estimate_parasitics -placement
  repair
}

# detours round the macros, then global route
set signal_buffer BUFx4f_ASAP7_75t_[dict get $vt_tags [lindex $vts 0]]
if {$macro_detours} {
  source flow/stages/detours.tcl
  add_detours $signal_buffer $clock_root_buffer
}
detailed_placement
# A few gcells of overflow are left to the detailed router, whose own count
# of violations is what the stage is judged by.
set_routing_adjustment $routing_adjustment
if {[file exists flow/$design/route.tcl]} {
  source flow/$design/route.tcl
}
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
if {$repair_parasitics eq "global_routing"} {
  repair
  global_route -start_incremental
  if {$macro_detours} {
    add_detours $signal_buffer $clock_root_buffer
  }
  detailed_placement
  global_route -end_incremental -congestion_report_file $report.congestion_repair.rpt -allow_congestion

  # A level that sets route_slew_rounds repairs transitions again on the
  # nets that the incremental route has laid anew, which in run r19 came out
  # up to 138 ps at SS after repair to 80 ps.
  if {[info exists route_slew_rounds]} {
    for {set round 1} {$round <= $route_slew_rounds} {incr round} {
      estimate_parasitics -global_routing
      repair_design -slew_margin 20
      repair_timing -hold -hold_margin $hold_margin
      global_route -start_incremental
      if {$macro_detours} {
        add_detours $signal_buffer $clock_root_buffer
      }
      detailed_placement
      global_route -end_incremental -congestion_report_file $report.congestion_repair_$round.rpt -allow_congestion
    }
  }
}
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

source flow/stages/detail_route.tcl
