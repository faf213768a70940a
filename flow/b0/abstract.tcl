source flow/common.tcl
source flow/stages/clock_report.tcl
source flow/b0/common.tcl
set_thread_count $threads
set corner $::env(CORNER)
file mkdir $build_dir/views $build_dir/abstract

read_libraries $corner
read_db $build_dir/6_final.odb
read_spef $build_dir/6_final.spef

# As for A0, the views are timed without set_driving_cell, which
# write_timing_model would count into every arc.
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
set ::clock_tree_built 1
read_constraints $copies
set_propagated_clock [all_clocks]

# insertion delay, the mean late latency of the flip-flops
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
set output [open $build_dir/views/${design}_$corner.insertion w]
puts $output [format %.1f $insertion]
close $output

# one corner a session
write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/views/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$design.lef
}
