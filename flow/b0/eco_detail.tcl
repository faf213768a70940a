# detailed route of the B0 ECO, one attempt in a session of its own
# flow/b0/eco_route.tcl runs this file up to three times. Each attempt reads
# the ECO's global-route database as written, removes the wires of every net
# on a cell whose pin the router found no access point for in an earlier
# attempt (DRT-1231, listed in eco_route.no_access), and routes every net
# without wires. A retry in the session of the stopped attempt began with
# the violations that the stopped pass had left and never cleared them
# (run r24), so no attempt continues from another's state.
source flow/common.tcl
if {[file exists flow/$design/clock.tcl]} {
  source flow/$design/clock.tcl
}
source flow/b0/common.tcl
set_thread_count $threads
set report $build_dir/reports/eco_route
set no_access $build_dir/eco_route.no_access

read_db $build_dir/6_1_eco_grt.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_clock_layer
set block [ord::get_db_block]

set cleared 0
if {[file exists $no_access]} {
  set input [open $no_access]
  set pins [split [string trim [read $input]] \n]
  close $input
  foreach pin $pins {
    if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name]} {
      error "eco detail: '$pin' in $no_access is no instance pin"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "eco detail: no instance $inst_name for pin $pin"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
  }
}

set to_route 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr to_route
  }
}
puts "eco detail: $to_route nets to route, $cleared of them untouched by the ECO but on a cell without pin access before"

# As at the A0 route stage, ROUTE_ITERATIONS sets a shorter bound for trials.
set route_iterations 16
if {[info exists ::env(ROUTE_ITERATIONS)]} {
  set route_iterations $::env(ROUTE_ITERATIONS)
}
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $report.drc.rpt -drc_report_iter_step 5 -droute_end_iter $route_iterations -verbose 1} message]
set log [utl::teeStringEnd]
if {$failed} {
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
  if {[llength $pins] == 0} {
    error "eco detail: detailed route failed: $message"
  }
  set output [open $no_access a]
  foreach {- pin} $pins {
    puts $output $pin
  }
  close $output
  puts "eco detail: [expr {[llength $pins] / 2}] pins without access point, listed in $no_access"
  exit 3
}
write_db $build_dir/6_2_eco_route.odb
