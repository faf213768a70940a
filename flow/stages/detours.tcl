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

# the first cell or port ahead of a clock net that is no buffer or inverter,
# which names the branch of the tree that the net belongs to
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match {[BI][UN][FV]*} [[$inst getMaster] getName]] && ![string match CKINV* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Clock leaves: every clock buffer of the tree that drives register or gate
# clock pins, with its place and the branch of the tree it belongs to.
# Detour buffers are no leaves, since they come later than the tree's own.
proc clock_leaves {clock_buffer} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver NULL
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![[$iterm getInst] isBlock]} {
        incr sinks
      }
    }
    if {$driver eq "NULL" || $sinks == 0 || ![string match BUF* [[[$driver getInst] getMaster] getName]] ||
        [string match detour_* [[$driver getInst] getName]]} {
      continue
    }
    lappend leaves [list $net {*}[pin_point $driver] [clock_root $net]]
  }
  return $leaves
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
  set rehung 0
  set leaves {}
  if {$clock_buffer ne ""} {
    set leaves [clock_leaves $clock_buffer]
  }
  set reach [expr {round((([info exists ::clock_cluster_diameter]) ? $::clock_cluster_diameter : 25) * $dbu)}]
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

    # Flip-flop clock pins that their leaf cannot reach round the macros go to the
    # nearest leaf of the same branch that reaches them, within a leaf
    # cluster's diameter. A detour buffer at a waypoint put 40 um of wire
    # between it and the compare_tag registers, the bank's latest and
    # slowest clock pins (61 ps at TT in run r23).
    if {$clock && [llength $leaves] > 0} {
      set root [clock_root $net]
      dict for {waypoint loads} $groups {
        set best {}
        set flops 1
        foreach iterm $loads {
          if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            set flops 0
          }
        }
        if {!$flops} {
          continue
        }
        foreach leaf $leaves {
          lassign $leaf leaf_net leaf_x leaf_y leaf_root
          if {$leaf_net eq $net || $leaf_root ne $root} {
            continue
          }
          set cost 0
          foreach iterm $loads {
            lassign [pin_point $iterm] load_x load_y
            set distance [expr {abs($load_x - $leaf_x) + abs($load_y - $leaf_y)}]
            if {$distance > $reach || [path_blocked $leaf_x $leaf_y $load_x $load_y $boxes]} {
              set cost ""
              break
            }
            set cost [expr {max($cost, $distance)}]
          }
          if {$cost ne "" && ($best eq "" || $cost < [lindex $best 0])} {
            set best [list $cost $leaf_net]
          }
        }
        if {$best ne ""} {
          foreach iterm $loads {
            $iterm disconnect
            $iterm connect [lindex $best 1]
            puts "detours: [[$iterm getInst] getName] from [$net getName] to [[lindex $best 1] getName]"
          }
          incr rehung [llength $loads]
          dict unset groups $waypoint
        }
      }
      # A leaf left with no load is taken out of the tree.
      if {[llength [$net getITerms]] == 1 && [dict size $groups] == 0} {
        set inst [[lindex [$net getITerms] 0] getInst]
        set leaves [lsearch -all -inline -not -index 0 $leaves $net]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        continue
      }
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
  puts "detours: $added buffers round macros, $unreached loads with no waypoint, $rehung clock pins moved to a nearer leaf"
  return $added
}
