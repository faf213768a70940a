# Writes the [power] sources of the slice's sign-off configuration: feed
# points along every M9 strap of a rail that passes under one of its bumps, one
# for each strap width of the 16 um that the pad covers.
# Bumps are 16 um square, each rail's on a 50 um grid inside the core, and the
# VSS grid is offset from the VDD grid by half a pitch in both directions.
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "build/llc_slice/2_floorplan.odb"}]
set result [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/llc_slice/bump_sources.toml"}]
read_db $database
set output [open $result w]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pitch 50.0
set pad 16.0
set step 1.6

foreach {net offset} {VDD 0.0 VSS 25.0} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
          [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
  if {[llength $straps] == 0} {
    error "bump sources: no M9 straps on $net in $database"
  }

  set low_x [expr {[$core xMin] / double($dbu) + $pad / 2}]
  set low_y [expr {[$core yMin] / double($dbu) + $pad / 2}]
  set high_x [expr {[$core xMax] / double($dbu) - $pad / 2}]
  set high_y [expr {[$core yMax] / double($dbu) - $pad / 2}]
  set points {}
  set bumps 0
  for {set y [expr {$low_y + $offset}]} {$y <= $high_y} {set y [expr {$y + $pitch}]} {
    for {set x [expr {$low_x + $offset}]} {$x <= $high_x} {set x [expr {$x + $pitch}]} {
      set found 0
      foreach strap [lsort -real -index 0 $straps] {
        lassign $strap strap_x strap_low strap_high
        if {abs($strap_x - $x) <= $pad / 2 && $y >= $strap_low && $y <= $strap_high} {
          for {set along [expr {($step - $pad) / 2}]} {$along < $pad / 2} {set along [expr {$along + $step}]} {
            lappend points [format {["M9", %.3f, %.3f]} $strap_x [expr {$y + $along}]]
          }
          set found 1
        }
      }
      if {!$found} {
        error "bump sources: the $net bump at ($x, $y) covers no M9 strap"
      }
      incr bumps
    }
  }
  puts "bump sources: $net, $bumps bumps, [llength $points] feed points"
  puts $output "sources.$net = \["
  puts $output "  [join $points ",\n  "]"
  puts $output "\]"
}
close $output
