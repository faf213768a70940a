# Latency of each register's rising clock edge, late side, by corner. Flip-flops
# and macro clock pins are kept apart, since the macros are clocked early on
# purpose. Clock gates are left out.
proc clock_latencies {} {
  sta::worst_slack_cmd max
  set found {}
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set kind [expr {[[$inst getMaster] isBlock] ? "macros" : "flops"}]
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> corner]} {
        dict lappend found $kind,$corner [list [expr {[$path arrival] * 1e12}] [get_full_name $pin]]
      }
    }
    $paths finish
  }
  return $found
}

proc report_clock_tree {file} {
  set output [open $file w]
  puts $output [format "%-7s %-7s %6s %8s %8s %8s %8s  %s" corner sinks count min mean max spread "latest pin"]
  set means {}
  dict for {key values} [clock_latencies] {
    lassign [split $key ,] kind corner
    set times [lmap value $values {lindex $value 0}]
    set min [tcl::mathfunc::min {*}$times]
    set max [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set means $corner $kind $mean
    set latest [lindex [lsort -real -index 0 $values] end 1]
    puts $output [format "%-7s %-7s %6d %8.1f %8.1f %8.1f %8.1f  %s" $corner $kind [llength $times] $min $mean $max [expr {$max - $min}] $latest]
  }
  dict for {corner kinds} $means {
    if {[dict exists $kinds macros] && [dict exists $kinds flops]} {
      puts $output [format "%-7s macro lead over the flip-flops' mean: %.1f ps" $corner [expr {[dict get $kinds flops] - [dict get $kinds macros]}]]
    }
  }
  utl::redirectStringBegin
  report_clock_skew -digits 1
  puts -nonewline $output [utl::redirectStringEnd]
  close $output
}
