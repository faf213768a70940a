# detailed route of the saved global route
# Run alone (openroad flow/stages/detail_route.tcl with DESIGN set), this file
# takes 5_1_grt.odb, which keeps the global route's guides, so that the router
# can run again with other bounds without the global route and repair.
if {![info exists build_dir]} {
  source flow/common.tcl
  set_thread_count $threads
  set report $build_dir/reports/route
  read_db $build_dir/5_1_grt.odb
}

# antennas
# The ASAP7 technology LEF states no antenna rules and the kit has no diode,
# so there is nothing for repair_antennas to do. The check still runs after
# detailed routing.

# level's own rules for the detailed router
if {[file exists flow/$design/detail_route.tcl]} {
  source flow/$design/detail_route.tcl
}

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
