# seeds released
# The registers seeded ahead of global placement are movable again for
# repair and legalization.
foreach inst $seeded {
  $inst setPlacementStatus PLACED
}

# feedthrough registers
# Global placement leaves each feedthrough register at one end of its link,
# which puts about 700 um of wire on one side of it. Every register is moved to
# the die's centre line before repair buffers both halves and the legalizer
# finds it a site. West-to-east registers line up west of the line and
# east-to-west ones east of it.
# The registers keep their pins' order but stand in the spine's lower half,
# since at the centre the upper half carries the mesh ports, the north banks'
# interface and the line buffers, where run r28 overflowed.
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
set center_x [expr {([$die xMin] + [$die xMax]) / 2}]
set moved 0
set taken {}
set link_buffers {}
set registers {}
foreach {pattern side} {ft_we_in* west ft_ew_in* east} {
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

    set width [[$register getMaster] getWidth]
    set pin_y [expr {([[$bterm getBBox] yMin] + [[$bterm getBBox] yMax]) / 2}]
    set row [expr {($pin_y - [$core yMin] - $row_height / 2) / $row_height}]
    set row [expr {min(max($row, $lowest_row), $highest_row)}]
    set row [expr {$lowest_row + ($row - $lowest_row) / 2}]
    set y [expr {[$core yMin] + $row * $row_height}]
    dict incr taken "$side $row"
    set offset [expr {[dict get $taken "$side $row"] * $width}]
    set x [expr {$side eq "west" ? $center_x - $offset : $center_x + $offset - $width}]
    set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
    $register setLocation $x $y
    $register setPlacementStatus PLACED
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
puts "feedthrough: $moved registers moved to x [format %.1f [expr {$center_x / double($dbu)}]] um,\
 [llength $link_buffers] link buffers removed"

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
