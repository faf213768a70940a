# Transition of every pin on a clock path against the constraints' clock-path
# limit (set_max_transition -clock_path), at one corner and in one mode.
# Sign-off's electrical group and the timer's report_check_types judge every
# pin against the design's limit only, so a clock pin between the clock-path
# limit (75 ps) and the design's (100 ps) passes both.
#
# LEVEL     name of the design
# MODE      mode, for the report only
# CORNER    SS, TT or FF
# INPUT     routed database (.odb) with SPEF, or a netlist (.v) timed on pin
#           loads alone
# SPEF      parasitics of the database
# SDC_FILES constraints of the mode
# BLOCK_VIEWS  hardened blocks' views (path without _CORNER.lib and .lef)
set platform $::env(FLOW_HOME)/platforms/asap7

proc finish {status message} {
  puts "[expr {$status ? "FAIL" : "PASS"}] clock_transition: $message"
  exit $status
}

foreach name {LEVEL MODE CORNER INPUT SDC_FILES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    finish 1 "$name is not set"
  }
}
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set input $::env(INPUT)
set where "$level $mode $corner"
if {$corner ni {SS TT FF}} {
  finish 1 "$where: no such corner"
}
set files [concat [list $input] $::env(SDC_FILES)]
set database [expr {[file extension $input] eq ".odb"}]
if {$database} {
  if {![info exists ::env(SPEF)] || $::env(SPEF) eq ""} {
    finish 1 "$where: a database needs its SPEF"
  }
  lappend files $::env(SPEF)
}
set views {}
if {[info exists ::env(BLOCK_VIEWS)]} {
  set views $::env(BLOCK_VIEWS)
  foreach view $views {
    lappend files $view.lef ${view}_$corner.lib
  }
}
foreach file $files {
  if {![file readable $file]} {
    finish 1 "$where: missing $file"
  }
}

# libraries of the corner: every threshold voltage, the SRAMs (typical
# views, which serve every corner) and the blocks
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
set libs {}
foreach {vt tag} {R RVT L LVT SL SLVT} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  lappend libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_*_${tag}_${corner}_nldm_*.lib*]
}
lappend lefs {*}[glob $platform/lef/fakeram*.lef]
lappend libs {*}[glob $platform/lib/NLDM/fakeram*.lib]
foreach view $views {
  lappend lefs $view.lef
  lappend libs ${view}_$corner.lib
}
if {[catch {
  foreach lib $libs {
    read_liberty $lib
  }
  if {$database} {
    read_db $input
  } else {
    foreach lef $lefs {
      read_lef $lef
    }
    read_verilog $input
    link_design $level
  }
} message]} {
  finish 1 "$where: $input does not read: $message"
}

# constraints as the mode reads them, with the clocks propagated as after
# the tree, and the routed wires
if {[catch {
  foreach file $::env(SDC_FILES) {
    read_sdc $file
  }
  set_propagated_clock [all_clocks]
  if {$database} {
    read_spef $::env(SPEF)
  }
} message]} {
  finish 1 "$where: constraints or parasitics do not read: $message"
}

# the clock-path limit of each clock, as the timer holds it
file mkdir build
set written build/clock_transition.$level.$mode.$corner.sdc
write_sdc -no_timestamp $written
set stream [open $written]
set text [read $stream]
close $stream
set limits {}
foreach line [split $text \n] {
  if {[regexp {^set_max_transition -clock_path ([0-9.]+) \[get_clocks \{(.*)\}\]$} $line -> value names]} {
    foreach name $names {
      dict set limits $name $value
    }
  } elseif {[string match "set_max_transition*-clock_path*" $line]} {
    finish 1 "$where: unparsed line of $written: $line"
  }
}
set clocks [lmap clock [all_clocks] {get_name $clock}]
if {[llength $clocks] == 0} {
  finish 1 "$where: no clock"
}
foreach clock $clocks {
  if {![dict exists $limits $clock]} {
    finish 1 "$where: clock $clock has no clock-path transition limit"
  }
}
# one limit for every clock pin: the least of the clocks'
set limit [tcl::mathfunc::min {*}[dict values $limits]]

# every pin of every net in the clock network, drivers and loads, and the
# clock ports
set nets [sta::find_all_clk_nets]
if {[llength $nets] == 0} {
  finish 1 "$where: no net in the clock network"
}
set clock_nets {}
foreach net $nets {
  dict set clock_nets [$net getName] 1
}
set pins {}
foreach pin [get_pins -hierarchical *] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net ne "NULL" && [dict exists $clock_nets [$net getName]]} {
    lappend pins $pin
  }
}
foreach port [get_ports *] {
  set net [[sta::sta_to_db_port $port] getNet]
  if {$net ne "NULL" && [dict exists $clock_nets [$net getName]]} {
    lappend pins $port
  }
}

set over {}
set worst {}
foreach pin $pins {
  set slew [get_property $pin slew_max]
  if {$slew eq ""} {
    finish 1 "$where: no transition at [get_full_name $pin]"
  }
  if {$worst eq "" || $slew > [lindex $worst 1]} {
    set worst [list [get_full_name $pin] $slew]
  }
  if {$slew > $limit} {
    lappend over [list [get_full_name $pin] $slew]
  }
}
foreach item [lsort -real -decreasing -index 1 $over] {
  puts [format "over %s %.2f ps" {*}$item]
}
set summary [format "%d pins on %d clock nets, worst %s %.2f ps" [llength $pins] [llength $nets] {*}$worst]
if {[llength $over] > 0} {
  finish 1 [format "%s: %d pins over the clock-path limit of %.1f ps, %s" $where [llength $over] $limit $summary]
}
finish 0 [format "%s: %s, clock-path limit %.1f ps" $where $summary $limit]
