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

# insertion delay
# The top delivers the clock to the block's pin early by the mean late
# latency of the block's flip-flops. The view's max_clock_tree_path is the
# latest flip-flop's latency without derates, 56 ps over that mean at SS
# (run r20), so a top balanced on it clocked the block's registers early.
# A placed view has ideal clocks and no insertion.
set insertion 0.0
if {$source ne "3_place"} {
  source flow/stages/clock_report.tcl
  set flops {}
  dict for {key values} [clock_latencies] {
    if {[string match flops,* $key]} {
      lappend flops {*}[lmap value $values {lindex $value 0}]
    }
  }
  if {[llength $flops] == 0} {
    error "abstract: no flip-flop has a propagated clock arrival"
  }
  set insertion [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
  puts [format "abstract: mean flip-flop latency %.1f ps over %d flip-flops at %s" $insertion [llength $flops] $corner]
}
set output [open $build_dir/views/${design}_$corner.insertion w]
puts $output [format %.1f $insertion]
close $output

# one corner a session
write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/views/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$design.lef
}
