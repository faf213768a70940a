# seeds released
# The registers seeded ahead of global placement are movable again for
# repair and legalization.
foreach inst $seeded {
  $inst setPlacementStatus PLACED
}

# feedthrough links
# The feedthrough registers are seeded in the middle channels of the bank rows.
# Global placement leaves each link's buffers along the straight line to the
# register, over the banks, so they are taken out and the links buffered again.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
lassign $macro_halo halo_x halo_y

set spine_bottom [$die yMax]
set spine_top [$die yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $blocks} {
    set box [$inst getBBox]
    set spine_bottom [expr {min($spine_bottom, [$box yMax])}]
    set spine_top [expr {max($spine_top, [$box yMin])}]
  }
}
set lowest_row [expr {($spine_bottom + round($halo_y * $dbu) - [$core yMin] + $row_height - 1) / $row_height}]
set highest_row [expr {($spine_top - round($halo_y * $dbu) - [$core yMin]) / $row_height - 1}]

proc load_insts {net} {
  set insts {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $insts [$iterm getInst]] < 0} {
      lappend insts [$iterm getInst]
    }
  }
  return $insts
}

# A flop's scan-in, or a chain's scan-out buffer, is not part of the link. Until
# the chains are stitched every flop's scan-in sits on its own D net, so a flop
# whose D is on the net is the link's register and stays. Timing-driven
# placement may buffer that scan-in apart from D, and such a buffer is no
# part of the link either.
proc scan_only {inst net} {
  set scan_in [$inst findITerm SI]
  set data [$inst findITerm D]
  if {$scan_in ne "NULL" && [$scan_in getNet] eq $net && ($data eq "NULL" || [$data getNet] ne $net)} {
    return 1
  }
  if {![string match {BUF*} [[$inst getMaster] getName]]} {
    return 0
  }
  set output [[$inst getFirstOutput] getNet]
  set loads [load_insts $output]
  if {[llength $loads] == 0} {
    return 0
  }
  foreach load $loads {
    if {![scan_only $load $output]} {
      return 0
    }
  }
  return 1
}

proc next_link_cell {net from} {
  set loads {}
  foreach inst [load_insts $net] {
    if {[scan_only $inst $net] || [string match scan_out_buffer_* [$inst getName]]} {
      continue
    }
    lappend loads $inst
  }
  if {[llength $loads] != 1} {
    error "feedthrough: a net after [$from getName] has [llength $loads] loads, expected one"
  }
  return [lindex $loads 0]
}

proc link_cell_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[string match BUF* $master]} {
    return buffer
  }
  if {[string match INV* $master]} {
    return inverter
  }
  error "feedthrough: [$inst getName] ($master) on a link is neither a buffer nor an inverter"
}

# Each link runs from its input pin through the port buffer, the buffers and
# inverters of synthesis and repair, the register, and more of them to the
# output port buffer. Both halves are taken apart and buffered again.
set moved 0
set link_buffers {}
set registers {}
set links {}
foreach pattern {ft_we_in* ft_ew_in*} {
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    set port_buffer [lindex [load_insts [$bterm getNet]] 0]
    set cell $port_buffer
    set link_cells {}
    while {1} {
      set net [[$cell getFirstOutput] getNet]
      set cell [next_link_cell $net $cell]
      set data [$cell findITerm D]
      if {$data ne "NULL" && [$data getNet] eq $net} {
        break
      }
      lappend link_cells $cell
    }
    set register $cell
    lappend registers $register
    while {1} {
      set net [[$cell getFirstOutput] getNet]
      set cell [next_link_cell $net $cell]
      if {[llength [[[$cell getFirstOutput] getNet] getBTerms]] > 0} {
        break
      }
      lappend link_cells $cell
    }
    lappend links [list $bterm $register $cell]

    set x [$register getLocation]
    set y [lindex $x 1]
    set x [lindex $x 0]
    foreach cell $link_cells {
      if {[link_cell_kind $cell] eq "buffer"} {
        lappend link_buffers [$cell getName]
      } else {
        $cell setLocation $x $y
      }
    }
    incr moved
  }
}
if {$moved == 0} {
  error "feedthrough: no ft_we_in or ft_ew_in ports"
}
# remove_buffers takes every buffer of the design when it is given none
if {[llength $link_buffers] > 0} {
  remove_buffers {*}$link_buffers
}
puts "feedthrough: $moved links, [llength $link_buffers] link buffers removed"

# link repeaters
# A link crosses the two inner banks of its row on M6, unbuffered for about
# 178 um each, from a repeater at the near edge of the outer channel to the
# register and from a repeater beside the register to the near edge of the
# other outer channel. Both ends of the link come down those outer channels
# to the spine and run along it at their pins' height, with a repeater at
# least every 90 um. The spine between the outer channels then carries no
# feedthrough wire.
# The crossings are held from repair, whose repeaters would go on the straight
# line over the bank, where the legalizer finds no site. Each has its own
# BUFx12f, and the detailed router gives it twice the M6 spacing.
set link_step [expr {90.0 * $dbu}]
set link_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_[dict get $vt_tags [lindex $vts 0]]]
set crossing_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_[dict get $vt_tags [lindex $vts 0]]]
set crossing_width [$crossing_master getWidth]
set bank_columns [lsort -integer -unique [lmap box [dict values $bank_boxes] {$box xMin}]]
set bank_width [[lindex [dict values $bank_boxes] 0] getDX]
set halo [expr {round($halo_x * $dbu)}]
set west_channel_x [expr {[lindex $bank_columns 1] - $halo - $crossing_width}]
set east_channel_x [expr {[lindex $bank_columns end-1] + $bank_width + $halo}]
set crossings {}
set repeaters 0

proc box_center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# points at equal steps of at most link_step along a path, its start left out
proc path_points {path} {
  global link_step
  set total 0.0
  foreach {x1 y1} [lrange $path 0 end-2] {x2 y2} [lrange $path 2 end] {
    if {$x2 ne ""} {
      set total [expr {$total + abs($x2 - $x1) + abs($y2 - $y1)}]
    }
  }
  set count [expr {max(1, int(ceil($total / $link_step)))}]
  set points {}
  for {set index 1} {$index <= $count} {incr index} {
    set distance [expr {$total * $index / $count}]
    foreach {x1 y1} [lrange $path 0 end-2] {x2 y2} [lrange $path 2 end] {
      if {$x2 eq ""} {
        break
      }
      set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
      if {$distance <= $length + 1} {
        set fraction [expr {$length == 0 ? 0.0 : min(1.0, $distance / $length)}]
        lappend points [list [expr {$x1 + ($x2 - $x1) * $fraction}] [expr {$y1 + ($y2 - $y1) * $fraction}]]
        break
      }
      set distance [expr {$distance - $length}]
    }
  }
  return $points
}

proc add_repeaters {net loads points masters name} {
  global repeaters core site_width row_height
  set block [ord::get_db_block]
  set index 0
  foreach point $points master $masters {
    lassign $point x y
    set x [expr {[$core xMin] + (round($x) - [$core xMin]) / $site_width * $site_width}]
    set y [expr {[$core yMin] + (round($y) - [$core yMin]) / $row_height * $row_height}]
    incr index
    set buffer [odb::dbInst_create $block $master ${name}_repeater_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_repeater_${index}_net]
    [$buffer findITerm Y] connect $net
    incr repeaters
  }
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
}

foreach link $links {
  lassign $link bterm register output_buffer
  regsub {_in\[(\d+)\]$} [$bterm getName] {_\1} name
  lassign [box_center [$bterm getBBox]] pin_x pin_y
  lassign [box_center [$register getBBox]] register_x register_y
  set output_bterm [lindex [[[$output_buffer getFirstOutput] getNet] getBTerms] 0]
  lassign [box_center [$output_bterm getBBox]] out_x out_y
  if {$pin_x < $out_x} {
    set in_channel $west_channel_x
    set out_channel $east_channel_x
  } else {
    set in_channel $east_channel_x
    set out_channel $west_channel_x
  }

  # pin to the outer channel's repeater, which drives the crossing
  # The register's scan input stays behind, for the chains to take.
  set port_buffer [lindex [load_insts [$bterm getNet]] 0]
  set net [[$port_buffer getFirstOutput] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
      lappend loads $iterm
    }
  }
  set points [path_points [list $pin_x $pin_y $in_channel $pin_y $in_channel $register_y]]
  set masters [lrepeat [llength $points] $link_master]
  lset masters end $crossing_master
  add_repeaters $net $loads $points $masters ${name}_in
  set crossing [[[$block findInst ${name}_in_repeater_[llength $points]] getFirstOutput] getNet]
  $crossing rename ${name}_in_crossing
  lappend crossings $crossing

  # register to the other outer channel, then to the pin
  set load [$output_buffer findITerm A]
  set beside_x [expr {$pin_x < $out_x ? $channel_east - $crossing_width : $channel_west}]
  set points [concat [list [list $beside_x $register_y] [list $out_channel $register_y]] \
    [lrange [path_points [list $out_channel $register_y $out_channel $out_y $out_x $out_y]] 0 end-1]]
  set masters [concat [list $crossing_master] [lrepeat [expr {[llength $points] - 1}] $link_master]]
  add_repeaters [$load getNet] [list $load] $points $masters ${name}_out
  set crossing [[[$block findInst ${name}_out_repeater_1] getFirstOutput] getNet]
  $crossing rename ${name}_out_crossing
  lappend crossings $crossing
}
foreach net $crossings {
  $net setDoNotTouch 1
}
puts "feedthrough: $repeaters link repeaters, [llength $crossings] bank crossings"

# scan enable
# The moved registers take their scan enable from one new buffer in the middle
# of the spine, fed from the port buffer's net. Tree buffers left without
# loads are deleted, and repair splits the new net.
set enable_root [[[lindex [load_insts [[$block findBTerm $scan_enable_port] getNet]] 0] getFirstOutput] getNet]
set enable_net [odb::dbNet_create $block feedthrough_scan_enable]
set enable_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_[dict get $vt_tags [lindex $vts 0]]] \
  feedthrough_scan_enable_buffer]
[$enable_buffer findITerm A] connect $enable_root
[$enable_buffer findITerm Y] connect $enable_net
$enable_buffer setLocation [expr {[$core xMin] + ($center_x - [$core xMin]) / $site_width * $site_width}] \
  [expr {[$core yMin] + ($lowest_row + $highest_row) / 2 * $row_height}]
$enable_buffer setPlacementStatus PLACED

set emptied {}
foreach register $registers {
  set enable [$register findITerm SE]
  set net [$enable getNet]
  $enable disconnect
  $enable connect $enable_net
  if {[lsearch -exact $emptied $net] < 0} {
    lappend emptied $net
  }
}
set deleted {}
while {[llength $emptied] > 0} {
  set next {}
  foreach net $emptied {
    if {$net in $deleted || $net eq $enable_root || [llength [load_insts $net]] > 0} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      error "scan enable: net [$net getName] has no loads and no buffer to delete"
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    lappend deleted $net
    if {[lsearch -exact $next $input] < 0} {
      lappend next $input
    }
  }
  set emptied $next
}
puts "scan enable: [llength $registers] registers on a new buffer, [llength $deleted] tree buffers deleted"

# port buffers
# The floorplan holds the net from each pin to its buffer, so repair cannot
# shorten it, and global placement pulls some buffers far into the core
# towards their loads. Every port buffer is put back against its own pin.
set buffer_moves 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || ![$net isDoNotTouch]} {
    continue
  }
  set buffers [load_insts $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend buffers [$iterm getInst]
    }
  }
  if {[llength $buffers] != 1} {
    error "port buffers: [$bterm getName] has [llength $buffers] cells on its pin net, expected one buffer"
  }
  set buffer [lindex $buffers 0]
  set width [[$buffer getMaster] getWidth]
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($pin_y - $row_height / 2, [$core yMin]), [$core yMax] - $row_height)}]
  set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
  set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
  $buffer setLocation $x $y
  incr buffer_moves
}
puts "port buffers: $buffer_moves put against their pins"

# Moved cells keep the wire estimate of their old place until it is redone.
estimate_parasitics -placement
