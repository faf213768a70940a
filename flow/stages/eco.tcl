source flow/common.tcl
if {[file exists flow/$design/clock.tcl]} {
  source flow/$design/clock.tcl
}
source flow/stages/clock_report.tcl
set_thread_count $threads
file mkdir $build_dir/reports
set report $build_dir/reports/eco

read_libraries $repair_corners
read_db $build_dir/5_route.odb
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_clock_layer
set_dont_use $dont_use
set block [ord::get_db_block]

# parasitics of the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/5_2_eco.spef
file delete $design.totCap
foreach corner $repair_corners {
  read_spef -corner $corner $build_dir/5_2_eco.spef
}

# As at the route stage, the scan enable stays free, so that shift paths
# keep their hold repair.
set ::clock_tree_built 1
read_constraints $sdc_files
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports $scan_enable_port]

proc slew_violations {} {
  utl::redirectStringBegin
  report_check_types -max_slew -violators
  set text [utl::redirectStringEnd]
  regexp -all {VIOLATED} $text
}

puts "eco: before repair"
report_corner_slack
report_hold_misses
set slews_before [slew_violations]
puts "eco: $slews_before slew violations"

# state before the edits
set masters {}
set locations {}
foreach inst [$block getInsts] {
  dict set masters $inst [[$inst getMaster] getName]
  dict set locations $inst [$inst getLocation]
}
# The route stage's markers are counted from its report, since the database
# keeps them in sets that Tcl cannot walk.
set marked {}
set markers 0
set input [open build/$design/reports/route.drc.rpt]
foreach line [split [read $input] \n] {
  if {[string match "*violation type:*" $line]} {
    incr markers
  }
  if {[regexp {^\s*srcs:} $line]} {
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set marked $name $net
      }
    }
  }
}
close $input
puts "eco: $markers router markers on [dict size $marked] signal nets"

# repair on the routed wires
# The margins are a little under the route stage's, since these parasitics
# are the extracted ones that sign-off also reads.
set eco_setup_margin 5
set eco_hold_margin 5
set repair_limits {}
if {[info exists ::env(REPAIR_ITERATIONS)]} {
  lappend repair_limits -max_iterations $::env(REPAIR_ITERATIONS)
}
repair_design -slew_margin 10
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp -verbose {*}$repair_limits
repair_timing -hold -hold_margin $eco_hold_margin

# new and resized cells
set added {}
set resized {}
foreach inst [$block getInsts] {
  if {![dict exists $masters $inst]} {
    dict set added $inst 1
  } elseif {[dict get $masters $inst] ne [[$inst getMaster] getName]} {
    dict set resized $inst 1
  }
}

# Only new and resized cells move in legalization, so that the cells that
# repair timed keep their places.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $added $inst] && ![dict exists $resized $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets whose pins changed or moved
set moved 0
set touched {}
foreach inst [$block getInsts] {
  set changed [expr {[dict exists $added $inst] || [dict exists $resized $inst]}]
  if {!$changed && [dict exists $locations $inst] && [dict get $locations $inst] ne [$inst getLocation]} {
    set changed 1
    incr moved
  }
  if {!$changed} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
puts "eco: [dict size $added] cells added, [dict size $resized] resized, $moved moved, [dict size $touched] nets touched"

# route again
# Every signal wire is removed and the level is routed again as the route
# stage routes it. With only the touched nets' wires removed, incremental
# global route and detailed route stopped in the router's first pass on
# connectivity errors of nets that had not been touched (run r18).
# Without a touched net the routed database stands as it is.
set removed 0
if {[dict size $touched] > 0} {
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
  set_routing_adjustment $routing_adjustment
  global_route -congestion_report_file $report.congestion.rpt -congestion_iterations 20 -allow_congestion -verbose
  set route_iterations 16
  if {[info exists ::env(ROUTE_ITERATIONS)]} {
    set route_iterations $::env(ROUTE_ITERATIONS)
  }
  detailed_route -output_drc $report.drc.rpt -drc_report_iter_step 5 -droute_end_iter $route_iterations -verbose 1
  check_antennas -report_file $report.antenna.rpt
}
puts "eco: wires of $removed nets routed again"

set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  error "eco: $unrouted nets without wires"
}

# changes and the estimate after repair
set output [open $report.changes.rpt w]
puts $output "router markers before: $markers on [dict size $marked] signal nets"
puts $output "slew violations before: $slews_before"
puts $output "cells added: [dict size $added]"
puts $output "cells resized: [dict size $resized]"
puts $output "cells moved by legalization: $moved"
puts $output "nets touched: [dict size $touched]"
puts $output "nets routed again: $removed"
foreach inst [dict keys $added] {
  puts $output "added [$inst getName] [[$inst getMaster] getName]"
}
foreach inst [dict keys $resized] {
  puts $output "resized [$inst getName] [dict get $masters $inst] -> [[$inst getMaster] getName]"
}
close $output
report_design_area
write_db $build_dir/5_2_eco.odb
