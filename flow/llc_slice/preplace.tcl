# The top's registers are seeded from the spine's routing budget before global
# placement: each bank's interface at its own column, the mesh port registers
# under their pins, and the line and writeback buffers in bit order along the
# spine. Seeds are held FIRM while the placer spreads the logic between them
# and are released for repair and legalization in place.tcl.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
lassign $macro_halo halo_x halo_y

# spine
set spine_bottom [$core yMin]
set spine_top [$core yMax]
set bank_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $blocks} {
    set box [$inst getBBox]
    dict set bank_boxes [$inst getName] $box
    if {[$box yMin] > [$core yMin] + [$core dy] / 2} {
      set spine_top [expr {min($spine_top, [$box yMin])}]
    } else {
      set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
    }
  }
}
set first_row [expr {($spine_bottom + round($halo_y * $dbu) - [$core yMin] + $row_height - 1) / $row_height}]
set last_row [expr {($spine_top - round($halo_y * $dbu) - [$core yMin]) / $row_height - 1}]
set spine_rows [expr {$last_row - $first_row + 1}]
puts [format "preplace: spine rows %d to %d (%.1f um)" $first_row $last_row \
  [expr {$spine_rows * $row_height / double($dbu)}]]

proc sequential {inst} {
  [$inst getMaster] isSequential
}

proc repeater {inst} {
  string match {[BI][UN][FV]*} [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# registers whose D is reached from a net through repeaters alone
proc registers_behind {net {depth 0}} {
  set found {}
  if {$net eq "NULL" || $depth > 12} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[sequential $inst] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found $inst
    } elseif {[repeater $inst]} {
      lappend found {*}[registers_behind [output_net $inst] [expr {$depth + 1}]]
    }
  }
  return $found
}

# the register that drives a net through repeaters alone
proc register_ahead {net {depth 0}} {
  if {$net eq "NULL" || $depth > 12} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[sequential $inst]} {
      return $inst
    }
    if {[repeater $inst]} {
      return [register_ahead [[$inst findITerm A] getNet] [expr {$depth + 1}]]
    }
  }
  return ""
}

proc find_registers {pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[sequential $inst] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# index of a flattened bus register (name\[12\]...)
proc bit_of {inst pattern} {
  if {![regexp $pattern [$inst getName] -> bit]} {
    error "preplace: no bit index in [$inst getName]"
  }
  return $bit
}

# band placement
# Each cell goes to the row of the band that leaves it nearest its wanted x,
# taking every row_step'th row, so that the logic between seeds has room.
set seeded {}
set seeded_names {}
proc seed_band {cells wanted_x low_um high_um {row_step 1}} {
  global block core dbu row_height site_width first_row spine_rows seeded seeded_names
  set low [expr {$first_row + int($low_um * $dbu / $row_height)}]
  set high [expr {min($first_row + $spine_rows - 1, $first_row + int($high_um * $dbu / $row_height))}]
  set ends {}
  for {set row $low} {$row <= $high} {incr row $row_step} {
    dict set ends $row [$core xMin]
  }
  set order [lsort -real -index 1 [lmap cell $cells x $wanted_x {list $cell $x}]]
  set placed 0
  foreach pair $order {
    lassign $pair cell x_um
    if {[lsearch -exact $seeded_names [$cell getName]] >= 0} {
      continue
    }
    set width [[$cell getMaster] getWidth]
    set want [expr {round($x_um * $dbu) - $width / 2}]
    set best ""
    dict for {row end} $ends {
      set x [expr {max($want, $end)}]
      set x [expr {min($x, [$core xMax] - $width)}]
      set x [expr {[$core xMin] + ($x - [$core xMin] + $site_width - 1) / $site_width * $site_width}]
      if {$x < $end} {
        continue
      }
      set cost [expr {abs($x - $want)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $row $x]
      }
    }
    if {$best eq ""} {
      error "preplace: band $low_um to $high_um um is full at [$cell getName]"
    }
    lassign $best cost row x
    dict set ends $row [expr {$x + $width}]
    $cell setLocation $x [expr {[$core yMin] + $row * $row_height}]
    $cell setPlacementStatus FIRM
    lappend seeded $cell
    lappend seeded_names [$cell getName]
    incr placed
  }
  return $placed
}

proc pin_x {box} {
  expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}
}

proc iterm_x {iterm} {
  lassign [$iterm getAvgXY] ok x y
  expr {$x / double($::dbu)}
}

# bank interface
# A bank's command registers stand in the spine in front of its command pins,
# its status registers in front of its status pins, each on that bank's side
# of the spine. The north bank of a column faces the south bank, so both
# halves of the column's 2:1 return merge meet at the same x.
set spine_um [expr {$spine_rows * $row_height / double($dbu)}]
set interface_cells 0
dict for {bank box} $bank_boxes {
  set north [expr {[$box yMin] > [$core yMin] + [$core dy] / 2}]
  set cells {}
  set xs {}
  foreach iterm [[$block findInst $bank] getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^(cmd_|wr_valid|sts_|rd_valid|rd_id|rd_beat|rd_err|rd_pop)} $pin]} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set registers [register_ahead [$iterm getNet]]
    } else {
      set registers [registers_behind [$iterm getNet]]
    }
    foreach register $registers {
      lappend cells $register
      lappend xs [iterm_x $iterm]
    }
  }
  if {$north} {
    incr interface_cells [seed_band $cells $xs [expr {$spine_um - 18}] [expr {$spine_um - 10}]]
  } else {
    incr interface_cells [seed_band $cells $xs 1 9]
  }
}
puts "preplace: $interface_cells bank interface registers"

# column merge
# Each bit's merge gate stands between the two banks' return pins, and each
# 32-bit group's select registers beside its gates.
set merge_gates {}
set merge_xs {}
foreach net [$block getNets] {
  if {![regexp {^u_txdat_arb\.column_data\\\[([0-9]+)\\\]$} [$net getName] -> index]} {
    continue
  }
  set column [expr {$index / 256}]
  set bit [expr {$index % 256}]
  set pin [[$block findInst u_bank$column] findITerm "rd_data\[$bit\]"]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend merge_gates [$iterm getInst]
      lappend merge_xs [iterm_x $pin]
    }
  }
}
set selects [find_registers {u_txdat_arb.g_column*_select*}]
set select_xs {}
foreach register $selects {
  regexp {g_column\\\[([0-9])\\\]\.g_group\\\[([0-9])\\\]} [$register getName] -> column group
  set pin [[$block findInst u_bank$column] findITerm "rd_data\[[expr {32 * $group + 16}]\]"]
  lappend select_xs [iterm_x $pin]
}
set middle [expr {$spine_um / 2}]
puts "preplace: [seed_band $merge_gates $merge_xs [expr {$middle - 3}] [expr {$middle + 3}] 2] column merge gates,\
 [seed_band $selects $select_xs [expr {$middle + 3}] [expr {$middle + 6}]] select registers"

# mesh port registers
# Every mesh pin's register stands under its pin, so that the net from the
# pin buffer in the north strip comes straight down over the north row.
set port_cells {}
set port_xs {}
foreach bterm [$block getBTerms] {
  if {![string match mesh_* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT"} {
    set registers [registers_behind $net]
  } else {
    set registers [register_ahead $net]
  }
  foreach register $registers {
    lappend port_cells $register
    lappend port_xs [pin_x [$bterm getBBox]]
  }
}
puts "preplace: [seed_band $port_cells $port_xs [expr {$spine_um - 9}] [expr {$spine_um - 1}]] mesh port registers"

# line and writeback buffers in bit order
# Bit b of every beat register is seeded at one x, so that the rxdat net of
# the bit, its read multiplexers and its write-data register stay together.
# The bits are spread over line_spread um about the middle of the banks'
# write-data pins, at a density that leaves room for the multiplexers.
set data_pin_left [iterm_x [[$block findInst u_bank0] findITerm "wr_data\[0\]"]]
set data_pin_right [iterm_x [[$block findInst u_bank3] findITerm "wr_data\[255\]"]]
set data_center [expr {($data_pin_left + $data_pin_right) / 2}]
set bit_pitch [expr {$line_spread / 256.0}]
proc bit_x {bit} {
  global data_center bit_pitch
  expr {$data_center + ($bit - 127.5) * $bit_pitch}
}

set line_cells [find_registers {u_mshr.g_entry*storage*}]
set line_xs [lmap cell $line_cells {bit_x [expr {[bit_of $cell {storage\\\[([0-9]+)\\\]}] % 256}]}]
puts "preplace: [seed_band $line_cells $line_xs [expr {$middle + 10}] [expr {$middle + 36}] 3] line buffer registers"

set write_cells [find_registers {u_wb_buffers.g_buffer*storage*}]
set write_xs [lmap cell $write_cells {bit_x [expr {[bit_of $cell {storage\\\[([0-9]+)\\\]}] % 256}]}]
foreach pattern {u_xbar.spine_write_data* u_txdat_arb.wb_write_data*} {
  foreach cell [find_registers $pattern] {
    lappend write_cells $cell
    lappend write_xs [bit_x [bit_of $cell {data\\\[([0-9]+)\\\]}]]
  }
}
puts "preplace: [seed_band $write_cells $write_xs [expr {$middle - 36}] [expr {$middle - 14}] 3] writeback and write-data registers"

# The write-data register drives all eight banks, so it stands at the middle
# of its bit's pins.
set bus_cells [find_registers {u_xbar.wr_data*}]
set bus_xs [lmap cell $bus_cells {
  set bit [bit_of $cell {wr_data\\\[([0-9]+)\\\]}]
  expr {[iterm_x [[$block findInst u_bank1] findITerm "wr_data\[$bit\]"]] / 2 \
    + [iterm_x [[$block findInst u_bank2] findITerm "wr_data\[$bit\]"]] / 2}
}]
puts "preplace: [seed_band $bus_cells $bus_xs [expr {$middle - 12}] [expr {$middle - 6}]] write-data bus registers"
# feedthrough registers
# Each direction's registers stand in the middle channel of one bank row, in
# bit order up the channel, in two columns on the side that its input comes
# from: west-to-east in the north row, east-to-west in the south row. Their
# links cross the inner banks on M6, so the spine between the outer channels
# carries no feedthrough wire.
set center_x [expr {([$core xMin] + [$core xMax]) / 2}]
set channel_west [$core xMin]
set channel_east [$core xMax]
set north_low [$core yMax]
set north_high [$core yMin]
set south_low [$core yMax]
set south_high [$core yMin]
dict for {name box} $bank_boxes {
  if {[$box xMax] <= $center_x} {
    set channel_west [expr {max($channel_west, [$box xMax] + round($halo_x * $dbu))}]
  } else {
    set channel_east [expr {min($channel_east, [$box xMin] - round($halo_x * $dbu))}]
  }
  if {[$box yMin] >= $spine_top} {
    set north_low [expr {min($north_low, [$box yMin] + round($halo_y * $dbu))}]
    set north_high [expr {max($north_high, [$box yMax] - round($halo_y * $dbu))}]
  } else {
    set south_low [expr {min($south_low, [$box yMin] + round($halo_y * $dbu))}]
    set south_high [expr {max($south_high, [$box yMax] - round($halo_y * $dbu))}]
  }
}
# A register's row must leave its crossings an M6 track free of the straps
# over the banks, which the global router counts as full for two gcells.
set strap_spans {}
set strap_keep [expr {round(0.6 * $dbu)}]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M6" && [$wire xMin] < $channel_west && [$wire xMax] > [$core xMin] + [$core dx] / 4} {
        lappend strap_spans [list [expr {[$wire yMin] - $strap_keep}] [expr {[$wire yMax] + $strap_keep}]]
      }
    }
  }
}
proc clear_rows {low high} {
  global core row_height strap_spans
  set rows {}
  for {set row [expr {($low - [$core yMin] + $row_height - 1) / $row_height}]} {[$core yMin] + ($row + 1) * $row_height <= $high} {incr row} {
    set y0 [expr {[$core yMin] + $row * $row_height}]
    set y1 [expr {$y0 + $row_height}]
    set clear 1
    foreach span $strap_spans {
      if {$y1 > [lindex $span 0] && $y0 < [lindex $span 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend rows $row
    }
  }
  return $rows
}

foreach {pattern low high side} [list ft_we_out* $north_low $north_high west ft_ew_out* $south_low $south_high east] {
  set registers [find_registers $pattern]
  set rows [clear_rows $low $high]
  if {[llength $rows] < [llength $registers]} {
    error "preplace: [llength $rows] rows clear of the M6 straps for [llength $registers] feedthrough registers"
  }
  foreach register $registers {
    set bit [bit_of $register {out\\\[([0-9]+)\\\]}]
    set width [[$register getMaster] getWidth]
    set row [lindex $rows [expr {$bit * [llength $rows] / [llength $registers]}]]
    set offset [expr {($bit % 2) * 2 * $width}]
    set x [expr {$side eq "west" ? $channel_west + $offset : $channel_east - $width - $offset}]
    set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
    $register setLocation $x [expr {[$core yMin] + $row * $row_height}]
    $register setPlacementStatus FIRM
    lappend seeded $register
    lappend seeded_names [$register getName]
  }
  puts [format "preplace: %d feedthrough registers %s in the middle channel, x %.1f to %.1f um, y %.1f to %.1f um, %d rows clear of straps" \
    [llength $registers] [string range $pattern 0 4] [expr {$channel_west / double($dbu)}] [expr {$channel_east / double($dbu)}] \
    [expr {$low / double($dbu)}] [expr {$high / double($dbu)}] [llength $rows]]
}
if {$channel_east - $channel_west < 4 * $row_height} {
  error "preplace: middle channel from $channel_west to $channel_east is too narrow"
}

puts "preplace: [llength $seeded] cells seeded"
