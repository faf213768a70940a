# Detours around macros
# Macros that block every horizontal layer of the level leave their channels
# joined only by the gaps between macro rows. The global router does not search
# that far round, and a net with pins in two such channels stays in overflow.
# Each load that no L-shaped route can reach from its driver gets a buffer at
# a waypoint that both halves reach by L-shaped routes. Clock nets are left
# alone when no clock buffer is given, as before the tree is built.

proc segment_blocked {x1 y1 x2 y2 boxes} {
  set low_x [expr {min($x1, $x2)}]
  set high_x [expr {max($x1, $x2)}]
  set low_y [expr {min($y1, $y2)}]
  set high_y [expr {max($y1, $y2)}]
  foreach box $boxes {
    lassign $box box_x1 box_y1 box_x2 box_y2
    if {$low_x < $box_x2 && $high_x > $box_x1 && $low_y < $box_y2 && $high_y > $box_y1} {
      return 1
    }
  }
  return 0
}

proc path_blocked {x1 y1 x2 y2 boxes} {
  set across_first [expr {[segment_blocked $x1 $y1 $x2 $y1 $boxes] || [segment_blocked $x2 $y1 $x2 $y2 $boxes]}]
  set along_first [expr {[segment_blocked $x1 $y1 $x1 $y2 $boxes] || [segment_blocked $x1 $y2 $x2 $y2 $boxes]}]
  expr {$across_first && $along_first}
}

proc pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Waypoints stand 1 um off the macros' corners, or detour_offset (x and y,
# in um) where a level sets it.
proc add_detours {signal_buffer clock_buffer} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set offset {1.0 1.0}
  if {[info exists ::detour_offset]} {
    set offset $::detour_offset
  }
  set margin_x [expr {round([lindex $offset 0] * $dbu)}]
  set margin_y [expr {round([lindex $offset 1] * $dbu)}]
  set boxes {}
  set edges_x {}
  set edges_y {}
  foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend edges_x [expr {[$box xMin] - $margin_x}] [expr {[$box xMax] + $margin_x}]
      lappend edges_y [expr {[$box yMin] - $margin_y}] [expr {[$box yMax] + $margin_y}]
    }
  }

  set added 0
  set unreached 0
  set number 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]] > 0 || [$net isDoNotTouch]} {
      continue
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || [[$driver getInst] isBlock]} {
      continue
    }
    set clock [expr {[$net getSigType] eq "CLOCK"}]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    if {$clock && $clock_buffer eq ""} {
      continue
    }
    lassign [pin_point $driver] driver_x driver_y

    # loads that need a detour, grouped by their waypoint
    set groups {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver || [[$iterm getInst] isBlock]} {
        continue
      }
      lassign [pin_point $iterm] load_x load_y
      if {![path_blocked $driver_x $driver_y $load_x $load_y $boxes]} {
        continue
      }
      set best {}
      foreach candidate [concat \
          [lmap y $edges_y {list $driver_x $y}] [lmap y $edges_y {list $load_x $y}] \
          [lmap x $edges_x {list $x $driver_y}] [lmap x $edges_x {list $x $load_y}]] {
        lassign $candidate x y
        # A macro flush with the core's edge leaves no way round that side.
        if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} {
          continue
        }
        if {[path_blocked $driver_x $driver_y $x $y $boxes] || [path_blocked $x $y $load_x $load_y $boxes]} {
          continue
        }
        set length [expr {abs($x - $driver_x) + abs($y - $driver_y) + abs($load_x - $x) + abs($load_y - $y)}]
        if {$best eq "" || $length < [lindex $best 0]} {
          set best [list $length $x $y]
        }
      }
      if {$best eq ""} {
        incr unreached
        continue
      }
      dict lappend groups [lrange $best 1 2] $iterm
    }

    # one buffer for each waypoint
    set master [[ord::get_db] findMaster [expr {$clock ? $clock_buffer : $signal_buffer}]]
    dict for {waypoint loads} $groups {
      incr added
      while {[$block findInst detour_$number] ne "NULL"} {
        incr number
      }
      set name detour_$number
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation {*}$waypoint
      $buffer setPlacementStatus PLACED
      set branch [odb::dbNet_create $block ${name}_net]
      $branch setSigType [$net getSigType]
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $branch
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $branch
    }
  }
  puts "detours: $added buffers round macros, $unreached loads with no waypoint"
  return $added
}
