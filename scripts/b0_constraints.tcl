set platform $::env(FLOW_HOME)/platforms/asap7

# B0 figures of the specification: hold uncertainty and signal transition
set hold_least 10.0
set transition_most 75.0

proc finish {status message} {
  puts "[expr {$status ? "FAIL" : "PASS"}] b0_constraints: $message"
  exit $status
}

foreach name {LEVEL MODE INPUT SDC_FILES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    finish 1 "$name is not set"
  }
}
set level $::env(LEVEL)
set mode $::env(MODE)
set input $::env(INPUT)
foreach file [concat [list $input] $::env(SDC_FILES)] {
  if {![file readable $file]} {
    finish 1 "$level $mode: missing $file"
  }
}

# netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_[string map {L LVT R RVT SL SLVT} $vt]_SS_nldm_*.lib*] {
    read_liberty $lib
  }
}
foreach lef [glob $platform/lef/fakeram*.lef] {
  read_lef $lef
}
foreach lib [glob $platform/lib/NLDM/fakeram*.lib] {
  read_liberty $lib
}
if {[info exists ::env(BLOCK_VIEWS)]} {
  foreach view $::env(BLOCK_VIEWS) {
    read_lef $view.lef
    read_liberty ${view}_SS.lib
  }
}
if {[catch {read_verilog $input; link_design $level} message]} {
  finish 1 "$level $mode: $input does not link: $message"
}

# constraints as the mode reads them, written back by the timer
foreach file $::env(SDC_FILES) {
  if {[catch {read_sdc $file} message]} {
    finish 1 "$level $mode: $file does not read: $message"
  }
}
file mkdir build
set written build/b0_constraints.$level.$mode.sdc
write_sdc -no_timestamp $written
set stream [open $written]
set text [read $stream]
close $stream

set faults {}
set clocks [lmap clock [all_clocks] {get_name $clock}]
if {[llength $clocks] == 0} {
  finish 1 "$level $mode: no clock"
}
set found {}
foreach line [split $text \n] {
  if {[regexp {^set_clock_uncertainty -hold ([0-9.]+) (?:\[get_clocks \{?)?([^\s\]\}]+)} $line -> value clock]} {
    dict set found $clock $value
  }
}
foreach clock $clocks {
  if {![dict exists $found $clock]} {
    lappend faults "$clock has no hold uncertainty"
  } elseif {[dict get $found $clock] < $hold_least} {
    lappend faults [format "%s hold uncertainty %.1f ps" $clock [dict get $found $clock]]
  }
}
if {![regexp -line {^set_max_transition ([0-9.]+) \[current_design\]} $text -> transition]} {
  lappend faults "no transition limit on the design"
} elseif {$transition > $transition_most} {
  lappend faults [format "transition limit %.1f ps" $transition]
}

set summary [join [lmap clock $clocks {format "%s hold %s ps" $clock [expr {[dict exists $found $clock] ? [dict get $found $clock] : "none"}]}] ", "]
if {[llength $faults] > 0} {
  finish 1 "$level $mode: [join $faults {, }] (at least $hold_least ps, at most $transition_most ps)"
}
finish 0 [format "%s %s: %s, transition limit %.1f ps" $level $mode $summary $transition]
