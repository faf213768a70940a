# Global route of a placed database for judging a placement
# Two rounds against overflow at the level's own layer adjustments, so that
# a placement is judged in a few minutes without the clock stage.
# Run from the repository's root:
#   DESIGN=llc_slice INPUT=build/llc_slice/3_place.odb OUT=DIR/grt \
#     openroad -exit -no_init -threads 4 scripts/quick_grt.tcl
# It writes OUT.congestion.rpt (every overflowing gcell with the nets
# through it) and OUT.odb.
source flow/common.tcl
set_thread_count $threads
read_libraries $repair_corners
read_db $::env(INPUT)
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_clock_layer
set_routing_adjustment $routing_adjustment
global_route -congestion_report_file $::env(OUT).congestion.rpt -congestion_iterations 2 -allow_congestion -verbose
write_db $::env(OUT).odb
