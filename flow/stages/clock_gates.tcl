# Clock gates split by macro channel and side
# Macros block every horizontal layer of the level. A channel is the gap
# between two macros of a row that is deeper than it is wide, such as the pin
# channel of a data macro pair, and two channels meet only round the end of
# their row. A macro with open area on both sides, such as the tag macro,
# parts the cells beside it in the same way. A gated clock net with sinks in
# two such regions gets its tree's branches detoured round the macros, late
# and far apart. Each clock gate therefore gets a copy for every region that
# holds its sinks, and each copy clocks only the sinks of its region. A copy
# for a channel stands at the channel's mouth, a copy for the side of a macro
# at the centre of its sinks. Gaps under a micron hold no cell and are left
# out.
#
# Sinks in a strip that runs past a macro's end, such as the row channel over
# the tag macro, lie beside no macro, yet a net that joins both of its ends
# runs the whole width of the bank. Such sinks are split by the side of the
# macro's centre that they stand on, and each part gets a copy of its own.

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

set macros {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
  }
}

# channels: x1 y1 x2 y2 and the mouth's x y
set channels {}
foreach west $macros {
  foreach east $macros {
    lassign $west west_x1 west_y1 west_x2 west_y2
    lassign $east east_x1 east_y1 east_x2 east_y2
    set low [expr {max($west_y1, $east_y1)}]
    set high [expr {min($west_y2, $east_y2)}]
    set gap [expr {$east_x1 - $west_x2}]
    if {$gap < $dbu || $high - $low <= $gap} {
      continue
    }
    set clear 1
    foreach other $macros {
      lassign $other x1 y1 x2 y2
      if {$x1 < $east_x1 && $x2 > $west_x2 && $y1 < $high && $y2 > $low} {
        set clear 0
      }
    }
    if {!$clear} {
      continue
    }
    # The mouth is the end farther from the core's edge, a micron outside.
    set mouth_x [expr {($west_x2 + $east_x1) / 2}]
    if {[$core yMax] - $high > $low - [$core yMin]} {
      set mouth_y [expr {$high + $dbu}]
    } else {
      set mouth_y [expr {$low - $dbu}]
    }
    lappend channels [list $west_x2 $low $east_x1 $high $mouth_x $mouth_y]
  }
}
set channels [lsort -integer -index 0 $channels]

# macros with room on both sides
set islands {}
foreach macro $macros {
  lassign $macro x1 y1 x2 y2
  if {$x1 - [$core xMin] >= $dbu && [$core xMax] - $x2 >= $dbu} {
    lappend islands $macro
  }
}
puts "clock gates: [llength $channels] macro channels, [llength $islands] macros with room on both sides"

proc region_at {x y} {
  global channels islands
  set index 0
  foreach channel $channels {
    lassign $channel x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return "channel $index"
    }
    incr index
  }
  set sides {}
  foreach island $islands {
    lassign $island x1 y1 x2 y2 name
    if {$y > $y1 && $y < $y2} {
      lappend sides [expr {$x < $x1 ? "west" : "east"}] $name
    }
  }
  return [concat open $sides]
}

proc keep_sides {region parted x} {
  global islands
  if {[lindex $region 0] ne "open"} {
    return $region
  }
  set kept open
  foreach {side name} [lrange $region 1 end] {
    if {$name in $parted} {
      lappend kept $side $name
    }
  }
  if {$kept ne "open" || [llength $parted] == 0} {
    return $kept
  }

  # a strip beside no macro
  set kept strip
  foreach island $islands {
    lassign $island x1 y1 x2 y2 name
    if {$name in $parted} {
      lappend kept [expr {2 * $x < $x1 + $x2 ? "west" : "east"}] $name
    }
  }
  return $kept
}

proc center_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# place of a gate for a region: a channel's mouth, or the centre of the sinks
proc gate_location {region sinks width} {
  global channels
  if {[lindex $region 0] eq "channel"} {
    lassign [lindex $channels [lindex $region 1]] x1 y1 x2 y2 x y
  } else {
    set x 0
    set y 0
    foreach iterm $sinks {
      lassign [center_of [$iterm getInst]] sink_x sink_y
      incr x $sink_x
      incr y $sink_y
    }
    set x [expr {$x / [llength $sinks]}]
    set y [expr {$y / [llength $sinks]}]
  }
  list [expr {$x - $width / 2}] $y
}

set copies 0
set moved 0
foreach gate [$block getInsts] {
  set master [$gate getMaster]
  if {![string match ICG* [$master getName]]} {
    continue
  }
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} {
    continue
  }

  # sinks by region
  # A macro parts a gate's sinks only where they lie on both of its sides.
  set found {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $gate} {
      set center [center_of [$iterm getInst]]
      lappend found [list [region_at {*}$center] $iterm [lindex $center 0]]
    }
  }
  set parted {}
  foreach island $islands {
    set name [lindex $island 4]
    set sides {}
    foreach item $found {
      set at [lsearch -exact [lindex $item 0] $name]
      if {$at > 0} {
        dict set sides [lindex $item 0 [expr {$at - 1}]] 1
      }
    }
    if {[dict size $sides] == 2} {
      lappend parted $name
    }
  }
  set regions {}
  foreach item $found {
    dict lappend regions [keep_sides [lindex $item 0] $parted [lindex $item 2]] [lindex $item 1]
  }
  if {[dict size $regions] < 2} {
    continue
  }

  # The original keeps the region it stands in, or else the first, and
  # moves to that region's place.
  set gate_center [center_of $gate]
  set own [keep_sides [region_at {*}$gate_center] $parted [lindex $gate_center 0]]
  if {![dict exists $regions $own]} {
    set own [lindex [dict keys $regions] 0]
    $gate setLocation {*}[gate_location $own [dict get $regions $own] [$master getWidth]]
    incr moved
  }

  set number 0
  dict for {region sinks} $regions {
    if {$region eq $own} {
      continue
    }
    while {[$block findInst [$gate getName]_region_$number] ne "NULL"} {
      incr number
    }
    set copy [odb::dbInst_create $block $master [$gate getName]_region_$number]
    $copy setLocation {*}[gate_location $region $sinks [$master getWidth]]
    $copy setPlacementStatus PLACED
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block [$output getName]_region_$number]
    $net setSigType [$output getSigType]
    [$copy findITerm GCLK] connect $net
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $net
    }
    incr copies
  }
}
global_connect
puts "clock gates: $copies copies by region, $moved originals moved"
