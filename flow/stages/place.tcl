source flow/common.tcl
set_thread_count $threads
file mkdir $build_dir/reports

read_libraries SS
read_db $build_dir/2_floorplan.odb
read_constraints $sdc_files
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_clock_layer
set_dont_use $dont_use

# The functional constraints hold the scan enable by case analysis, which hides
# its 4,700 loads from repair. The case is lifted until the net is buffered.
unset_case_analysis [get_ports $scan_enable_port]

# global placement
# The mapper's buffer trees are replaced by gain-based ones before placement.
# Left unbuffered to the timing-driven placer, the reset net and the other
# large fanouts took its repair over ten minutes.
remove_buffers
repair_design -pre_placement
# steps of the level's own ahead of global placement
if {[file exists flow/$design/preplace.tcl]} {
  source flow/$design/preplace.tcl
}

# A level that sets place_routability also places for routability: the
# placer inflates the cells of the bins that the router's estimate, at the
# level's place_routability_adjustment, finds over capacity.
set place_options {}
if {[info exists place_routability] && $place_routability} {
  set_routing_adjustment $place_routability_adjustment
  lappend place_options -routability_driven
}
global_placement -timing_driven {*}$place_options -density $place_density

# steps of the level's own between global placement and repair
if {[file exists flow/$design/place.tcl]} {
  source flow/$design/place.tcl
}

# scan chains, stitched by location
# The level's own steps come first, since they may move registers and walk
# nets that expect one load on each register's output.
source flow/stages/scan_stitch.tcl
estimate_parasitics -placement
report_worst_slack -max -digits 1

# electrical repair
repair_design
if {$macro_detours} {
  source flow/stages/detours.tcl
  add_detours BUFx4f_ASAP7_75t_[dict get $vt_tags [lindex $vts 0]] {}
}
set_case_analysis 0 [get_ports $scan_enable_port]
estimate_parasitics -placement

# legalization
# Partial blockages only steer global placement. The legalizer counts them as
# hard, so they are removed before it runs.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}
detailed_placement

# setup repair
# One pass after legalization, for the paths that distance leaves short once
# electrical repair is done. Its run time is logged.
estimate_parasitics -placement
set repair_start [clock seconds]
repair_timing -setup
puts "repair_timing: [expr {[clock seconds] - $repair_start}] s"
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
check_supplies
estimate_parasitics -placement

# reports at the slow corner
set report $build_dir/reports/place
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $report.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area
utl::redirectFileBegin $report.cells.rpt
report_cell_usage -verbose
utl::redirectFileEnd

write_db $build_dir/3_place.odb

# picture
save_image -resolution 0.08 -display_option {Nets/* false} -display_option {Instances/Physical/* false} \
  $build_dir/reports/place.png
