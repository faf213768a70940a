source flow/common.tcl
set_thread_count $threads

# parasitics of the routed database for the ECO stage
# Extraction rewrites every wire of the database that it reads, so it runs in
# a session of its own, and the ECO stage reads the routed database as the
# route stage or an earlier ECO round wrote it. ECO_SOURCE names that
# database (5_route by default), and the SPEF goes beside it.
set eco_source 5_route
if {[info exists ::env(ECO_SOURCE)]} {
  set eco_source $::env(ECO_SOURCE)
}
read_db $build_dir/$eco_source.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/$eco_source.spef
file delete $design.totCap
