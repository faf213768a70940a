set platform $::env(FLOW_HOME)/platforms/asap7

# hold buffer limit of every level's ECO, from the specification's B0 rules
set hold_limit 10.0

proc finish {status message} {
  puts "[expr {$status ? "FAIL" : "PASS"}] hold_buffers: $message"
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

# Hold buffers are the cells that hold repair inserts, which it names hold
# and a number, in A0 and in the ECO alike. Their share is taken of the
# area of the level's standard cells without fill and taps, as the SLVT
# share counts them.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set cells 0
set odd {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[regexp {^hold\d+$} [$inst getName]]} {
    if {![regexp {^(BUF|HB)} [$master getName]]} {
      lappend odd "[$inst getName] ([$master getName])"
    }
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
if {[llength $odd] > 0} {
  finish 1 "$level: [llength $odd] cells named as hold buffers are not buffers, such as [lrange $odd 0 4]"
}
if {$cells == 0} {
  finish 1 "$level: no cells in $input"
}

set share [expr {100.0 * $hold_area / $cell_area}]
set message [format "%s: %d hold buffers, %.2f of %.2f um2 of cells (%.2f%%, limit under %.0f%%), from %s" \
  $level $hold_count $hold_area $cell_area $share $hold_limit [file tail $input]]
finish [expr {$share >= $hold_limit}] $message
