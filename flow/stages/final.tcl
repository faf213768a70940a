source flow/common.tcl
source flow/stages/clock_report.tcl
set_thread_count $threads
file mkdir $build_dir/reports
set report $build_dir/reports/final

read_libraries $repair_corners
# A level whose routed database takes an ECO names that stage in FINAL_SOURCE.
set final_source 5_route
if {[info exists ::env(FINAL_SOURCE)]} {
  set final_source $::env(FINAL_SOURCE)
}
read_db $build_dir/$final_source.odb

# port net names
# Each port's net takes the port's name. A net named after another bit of a
# bus port, as scan stitching can leave behind, is written to Verilog as
# that bit and gives it a second driver.
set block [ord::get_db_block]
set renames {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getName] ne [$bterm getName] && [llength [$net getBTerms]] == 1} {
    lappend renames $net [$bterm getName]
  }
}
set index 0
foreach {net name} $renames {
  $net rename port_net_[incr index]
}
foreach {net name} $renames {
  set other [$block findNet $name]
  if {$other ne "NULL"} {
    $other rename ${name}_inner
  }
  $net rename $name
}
puts "final: [expr {[llength $renames] / 2}] port nets renamed after their ports"

# fill
# With FILL_OVER_BLOCKAGES set, the placement blockages go first, so that
# fill closes every row and each n-well reaches a tap. The bank's corner
# blockages of run r23 left 32 n-wells without a tap at sign-off.
if {[info exists ::env(FILL_OVER_BLOCKAGES)]} {
  foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
  }
}
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supplies

# files
# The database and the DEF are written before extraction, which drops the
# detailed router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
set tap_master TAPCELL_ASAP7_75t_[dict get $vt_tags [lindex $vts 0]]
write_verilog -remove_cells [concat $fill_cells $tap_master] $build_dir/6_final.v

# The stream-out reads the DEF with LEF paths taken from the DEF's folder.
# Paths from anywhere else lose every via, with warnings only.
set lefs [concat [list $tech_lef] [cell_lefs $vts] [macro_lefs]]
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform/KLayout/asap7.lyt --output $build_dir/klayout.lyt \
  --lef-files {*}$lefs --reference-dir $build_dir

# parasitics
# ASAP7 has one set of extraction rules, so one SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/6_final.spef
file delete $design.totCap

# timing at each corner with the built tree
foreach corner $repair_corners {
  read_spef -corner $corner $build_dir/6_final.spef
}
set ::clock_tree_built 1
read_constraints $sdc_files
set_propagated_clock [all_clocks]
report_clock_tree $report.clock.rpt
foreach corner $repair_corners {
  report_checks -scenes $corner -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $report.setup_$corner.rpt
  report_checks -scenes $corner -path_delay min -group_path_count 20 -format full_clock_expanded \
    -digits 1 > $report.hold_$corner.rpt
  puts "final: worst paths at $corner"
  report_checks -scenes $corner -path_delay min_max -format end -group_path_count 1 -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area
utl::redirectFileBegin $report.cells.rpt
report_cell_usage -verbose
utl::redirectFileEnd

# picture
save_image -resolution 0.08 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} $build_dir/reports/route.png
