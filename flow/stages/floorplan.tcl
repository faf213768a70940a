source flow/common.tcl
set_thread_count $threads
file mkdir $build_dir/reports

read_libraries SS
read_verilog $build_dir/1_synth.v
link_design $design

# outline, macros, pins, taps and grid of the level
source flow/$design/floorplan.tcl

source flow/scan.tcl

# one tie cell for each load
set base_tag [dict get $vt_tags [lindex $vts 0]]
repair_tie_fanout -separation 5 [lindex [get_lib_pins TIELOx1_ASAP7_75t_$base_tag/L] 0]
repair_tie_fanout -separation 5 [lindex [get_lib_pins TIEHIx1_ASAP7_75t_$base_tag/H] 0]

# checks
check_macros
check_supplies -floorplanning
read_constraints $sdc_files

report_design_area
write_db $build_dir/2_floorplan.odb
