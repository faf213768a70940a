if {$design eq "llc_slice"} {
  set max_routing_layer M9
}
