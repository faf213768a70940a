# macro corners in the global route
# The global router's cells are 0.57 um. A cell that straddles a macro's
# corner keeps only a sliver outside the macro on M2 to M4, yet the router
# counts the M5 over the macro as free and turns nets down there. In run
# r19 it sent 24 nets through the cell at the south-east corner of
# g_half[0].g_column[3], where 8 of the 10 markers stood. The corner's cell
# and its three neighbours away from the macro get no capacity on M2 to M4,
# since the router only lowers the edges between the cells of a region.
# Corners with a macro pin in those cells are left open.
set gcell 0.57
set corner_layers {M2 M3 M4 M5}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x [expr {double([$die xMax]) / $dbu}]
set die_y [expr {double([$die yMax]) / $dbu}]
set closed 0
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      set pin [$iterm getBBox]
      lappend pins [list [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}] [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]]
    }
  }
  foreach {x step_x} [list [$box xMin] -1 [$box xMax] 1] {
    foreach {y step_y} [list [$box yMin] -1 [$box yMax] 1] {
      set cell_x [expr {floor($x / ($gcell * $dbu)) * $gcell}]
      set cell_y [expr {floor($y / ($gcell * $dbu)) * $gcell}]
      # one region three cells along the macro's edge in x, one in y
      foreach {along_x along_y} {1 0 0 1} {
        set x1 [expr {max(0.0, min($cell_x - $along_x * $step_x * $gcell, $cell_x + $step_x * $gcell))}]
        set y1 [expr {max(0.0, min($cell_y - $along_y * $step_y * $gcell, $cell_y + $step_y * $gcell))}]
        set x2 [expr {min($die_x, max($cell_x - $along_x * $step_x * $gcell, $cell_x + $step_x * $gcell) + $gcell)}]
        set y2 [expr {min($die_y, max($cell_y - $along_y * $step_y * $gcell, $cell_y + $step_y * $gcell) + $gcell)}]
        set pinned 0
        foreach pin $pins {
          lassign $pin pin_x pin_y
          if {$pin_x >= $x1 && $pin_x < $x2 && $pin_y >= $y1 && $pin_y < $y2} {
            set pinned 1
          }
        }
        if {$pinned} {
          continue
        }
        foreach layer $corner_layers {
          set_global_routing_region_adjustment [list $x1 $y1 $x2 $y2] -layer $layer -adjustment 1.0
        }
        incr closed
      }
    }
  }
}
puts "route: $closed regions at macro corners closed on [join $corner_layers {, }]"
