source flow/common.tcl
set_thread_count $threads
set corner $::env(CORNER)
set source $::env(ABSTRACT_SOURCE)
file mkdir $build_dir/views $build_dir/abstract

read_libraries $corner
read_db $build_dir/$source.odb

# Views are written from a copy of the constraints without set_driving_cell,
# which write_timing_model would count into every arc.
set copies {}
foreach file $sdc_files {
  set input [open $file]
  set text [read $input]
  close $input
  regsub -all -line {^\s*set_driving_cell\M.*$} $text {} text
  set copy $build_dir/abstract/[file tail $file]
  set output [open $copy w]
  puts -nonewline $output $text
  close $output
  lappend copies $copy
}

# A routed block is timed through its built tree with its extracted
# parasitics, a block with a tree but no wires through that tree on estimated
# wires, and a placed one with ideal clocks. A placed view still carries a
# clock tree path, the delay of the unbuffered clock net, which a top with
# ideal clocks takes from every clock-to-output arc.
if {$source eq "6_final"} {
  read_spef $build_dir/6_final.spef
  set ::clock_tree_built 1
  read_constraints $copies
  set_propagated_clock [all_clocks]
} elseif {$source eq "4_cts"} {
  set ::clock_tree_built 1
  read_constraints $copies
  set_propagated_clock [all_clocks]
  source $platform/setRC.tcl
  if {[file exists flow/$design/clock.tcl]} {
    source flow/$design/clock.tcl
  }
  if {[info exists clock_wire_layer]} {
    set_wire_rc -clock -layer $clock_wire_layer
  }
  estimate_parasitics -placement
} else {
  read_constraints $copies
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# one corner a session
write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/views/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$design.lef
}
