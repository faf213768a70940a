source flow/common.tcl
if {[file exists flow/$design/clock.tcl]} {
  source flow/$design/clock.tcl
}
source flow/stages/clock_report.tcl
source flow/b0/common.tcl
set_thread_count $threads

# ECO rounds
# ROUTE_INPUT names the ECO's database with the touched nets' wires removed,
# ROUTE_OUTPUT the routed database, ROUTE_FINAL the filled and extracted one,
# and ROUTE_REPORT the reports. The defaults are those of a single round.
set route_input 6_1_eco_grt
set route_output 6_2_eco_route
set route_final 6_final
set report $build_dir/reports/eco_route
if {[info exists ::env(ROUTE_INPUT)]} {
  set route_input $::env(ROUTE_INPUT)
  set route_output $::env(ROUTE_OUTPUT)
  set route_final $::env(ROUTE_FINAL)
  set report $build_dir/reports/$::env(ROUTE_REPORT)
}

# detailed route
# The ECO stage removed the wires of the nets that it touched, and only those
# are routed again, along the guides that the ECO stage wrote; every other net
# keeps its A0 wires.
source flow/stages/eco_detail_run.tcl
set attempts [route_eco $build_dir/$route_input.odb $build_dir/$route_output.odb $report]
puts "eco route: routed in $attempts attempt(s)"

read_libraries $repair_corners
read_db $build_dir/$route_output.odb
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_clock_layer
set block [ord::get_db_block]
check_antennas -report_file $report.antenna.rpt

set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  error "eco route: $unrouted nets without wires"
}

# fill and files, as at the A0 final stage
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supplies
write_db $build_dir/$route_final.odb
write_def $build_dir/$route_final.def
set tap_master TAPCELL_ASAP7_75t_[dict get $vt_tags [lindex $vts 0]]
write_verilog -remove_cells [concat $fill_cells $tap_master] $build_dir/$route_final.v
set lefs [concat [list $tech_lef] [cell_lefs $vts] [macro_lefs]]
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform/KLayout/asap7.lyt --output $build_dir/klayout.lyt \
  --lef-files {*}$lefs --reference-dir $build_dir

# B0 timing on the new extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/$route_final.spef
file delete $design.totCap
foreach corner $repair_corners {
  read_spef -corner $corner $build_dir/$route_final.spef
}
set ::clock_tree_built 1
read_constraints $sdc_files
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports $scan_enable_port]
puts "eco route: B0 database $route_final"
report_corner_slack
report_hold_misses
utl::redirectStringBegin
report_check_types -max_slew -violators
puts "eco route: [regexp -all {VIOLATED} [utl::redirectStringEnd]] slew violations"
report_clock_tree $report.clock.rpt
foreach corner $repair_corners {
  report_checks -scenes $corner -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $report.setup_$corner.rpt
  report_checks -scenes $corner -path_delay min -group_path_count 20 -format full_clock_expanded \
    -digits 1 > $report.hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.rpt

report_design_area
