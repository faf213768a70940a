# detailed route of an ECO, one attempt in a session of its own
# An ECO stage (flow/stages/eco.tcl, flow/b0/eco_route.tcl) runs this file up
# to three times with ECO_INPUT, its database after the incremental global
# route, ECO_OUTPUT, ECO_REPORT and ECO_NO_ACCESS. Each attempt reads the
# input as written, removes the wires of every net on a cell whose pin the
# router found no access point for in an earlier attempt (DRT-1231, listed
# in ECO_NO_ACCESS), and routes every net without wires along the guides
# in ECO_GUIDES. A retry in the
# session of the stopped attempt began with the violations that the stopped
# pass had left and never cleared them (run r24), so no attempt continues
# from another's state.
source flow/common.tcl
set_thread_count $threads
set report $::env(ECO_REPORT)
set no_access $::env(ECO_NO_ACCESS)

read_db $::env(ECO_INPUT)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_clock_layer
read_guides $::env(ECO_GUIDES)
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
puts "eco detail: $to_route nets to route, $cleared of them on a cell without pin access in an earlier attempt"

# As at the route stage, ROUTE_ITERATIONS sets a shorter bound for trials.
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
write_db $::env(ECO_OUTPUT)
