source flow/common.tcl
set_thread_count $threads

# parasitics of the routed database for the ECO stage
# Extraction rewrites every wire of the database that it reads, so it runs in
# a session of its own, and the ECO stage reads the routed database as the
# route stage wrote it.
read_db $build_dir/5_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/5_route.spef
file delete $design.totCap
