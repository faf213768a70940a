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

# A block's insertion delay at a corner is the mean late latency of its
# flip-flops, which its abstract stage writes beside its timing view.
proc view_insertion {name corner} {
  set file build/$name/views/${name}_$corner.insertion
  if {![file exists $file]} {
    error "clock report: no insertion delay in $file"
  }
  set input [open $file]
  set value [string trim [read $input]]
  close $input
  if {![string is double -strict $value]} {
    error "clock report: $file holds '$value', not a delay in ps"
  }
  return $value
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

  # bank edges
  # Each block's registers are clocked at its pin's arrival plus the view's
  # insertion delay. They are compared with the flip-flops of this level
  # that stand over the block's width, in the spine beside it.
  if {[llength $::blocks] > 0} {
    set found [clock_latencies]
    set flops {}
    foreach key [dict keys $found flops,*] {
      set corner [lindex [split $key ,] 1]
      foreach value [dict get $found $key] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins [lindex $value 1]]]]
        lassign [$inst getLocation] x y
        dict lappend flops $corner [list $x $y [lindex $value 0]]
      }
    }
    puts $output [format "%-7s %-28s %8s %9s %8s %9s %8s" corner "block clock pin" pin insertion block "top mean" skew]
    foreach key [lsort [dict keys $found macros,*]] {
      set corner [lindex [split $key ,] 1]
      foreach value [dict get $found $key] {
        lassign $value time pin
        set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]]
        if {[[$inst getMaster] getName] ni $::blocks} {
          continue
        }
        set box [$inst getBBox]
        set insertion [view_insertion [[$inst getMaster] getName] $corner]
        set beside {}
        foreach flop [dict get $flops $corner] {
          if {[lindex $flop 0] >= [$box xMin] && [lindex $flop 0] <= [$box xMax] &&
              ([lindex $flop 1] < [$box yMin] || [lindex $flop 1] > [$box yMax])} {
            lappend beside [lindex $flop 2]
          }
        }
        set top_mean [expr {[tcl::mathop::+ {*}$beside] / max(1, [llength $beside])}]
        set block_time [expr {$time + $insertion}]
        puts $output [format "%-7s %-28s %8.1f %9.1f %8.1f %9.1f %8.1f" $corner $pin $time $insertion $block_time $top_mean [expr {$block_time - $top_mean}]]
      }
    }
  }

  utl::redirectStringBegin
  report_clock_skew -digits 1
  puts -nonewline $output [utl::redirectStringEnd]
  close $output
}

# worst setup and hold slack at each corner, with the total of hold misses
proc report_corner_slack {} {
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    puts [format "slack %s: setup %.1f ps, hold %.1f ps, hold total %.1f ps" $name \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
  }
}

# hold misses by endpoint, scan inputs apart from the rest
proc report_hold_misses {} {
  set shift 0
  set other 0
  foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    if {[get_property [get_property $path endpoint] lib_pin_name] eq "SI"} {
      incr shift
    } else {
      incr other
    }
  }
  puts "hold misses: $shift at scan inputs, $other at other endpoints"
}
