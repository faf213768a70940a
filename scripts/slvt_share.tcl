set root [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/asap7

# SLVT cap of every level, from the specification's Timing targets
set slvt_limit 28.0

proc finish {status message} {
  puts "[expr {$status ? "FAIL" : "PASS"}] slvt: $message"
  exit $status
}

foreach name {LEVEL INPUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    finish 1 "$name is not set"
  }
}
set level $::env(LEVEL)
set input $::env(INPUT)
if {![file readable $input]} {
  finish 1 "$level: missing $input"
}

# netlist or database
switch [file extension $input] {
  .odb {
    if {[catch {read_db $input} message]} {
      finish 1 "$level: $input does not read: $message"
    }
  }
  .v {
    set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
    foreach vt {R L SL} {
      lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    lappend lefs {*}[glob $platform/lef/fakeram*.lef]
    if {[info exists ::env(BLOCK_LEFS)]} {
      lappend lefs {*}$::env(BLOCK_LEFS)
    }
    foreach lef $lefs {
      if {![file readable $lef]} {
        finish 1 "$level: missing $lef"
      }
      read_lef $lef
    }
    utl::redirectStringBegin
    set failed [expr {[catch {read_verilog $input} message] || [catch {link_design $level} message]}]
    set log [utl::redirectStringEnd]
    if {$failed} {
      finish 1 "$level: $input does not link: $message"
    }
    if {[regexp {\[(WARNING|ERROR) STA-\d+\][^\n]*} $log line]} {
      finish 1 "$level: $input does not link cleanly: $line"
    }
  }
  default {
    finish 1 "$level: $input is neither a database (.odb) nor a netlist (.v)"
  }
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  finish 1 "$level: $input holds no design $level"
}

# Cells are the instances of standard cells (LEF class CORE and its subclasses)
# but fill and decap (CORE SPACER) and taps (CORE WELLTAP). Macros and hardened
# blocks are not cells of the level. A cell is SLVT when its master ends in _SL.
set counts [dict create SL 0 L 0 R 0]
set excluded [dict create]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP}} {
    dict incr excluded $type
    continue
  }
  if {[regexp {_(SL|L|R)$} [$master getName] -> vt]} {
    dict incr counts $vt
  } else {
    lappend unknown [$master getName]
  }
}
set excluded_text [join [lmap {type count} $excluded {string cat "$count $type"}] ", "]
if {[llength $unknown] > 0} {
  finish 1 "$level: [llength $unknown] cells of no known Vt, such as [lrange [lsort -unique $unknown] 0 4]"
}
set cells [expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts R]}]
if {$cells == 0} {
  finish 1 "$level: no cells in $input"
}

set share [expr {100.0 * [dict get $counts SL] / $cells}]
set message [format "%s: %d of %d cells SLVT (%.2f%%, limit %.0f%%), LVT %d, RVT %d, from %s; not counted: %s" \
  $level [dict get $counts SL] $cells $share $slvt_limit [dict get $counts L] [dict get $counts R] \
  [file tail $input] [expr {$excluded_text eq "" ? "none" : $excluded_text}]]
finish [expr {$share > $slvt_limit}] $message
