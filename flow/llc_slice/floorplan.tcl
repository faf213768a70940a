set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  expr {round($value * 1000.0) / 1000.0}
}

proc snap_down {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}

proc snap_up {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}

# banks, ordered by their index: first four north, last four south
set order {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $blocks} {
    regexp {(\d+)} [$inst getName] -> index
    lappend order [list $index $inst]
  }
}
set banks [lmap pair [lsort -integer -index 0 $order] {lindex $pair 1}]
if {[llength $banks] != 8} {
  error "floorplan: [llength $banks] instances of $blocks, expected 8"
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
lassign $macro_halo halo_x halo_y

# flat area of both levels
set macro_area 0.0
foreach {name count} $bank_macros {
  set lef [open $platform/lef/$name.lef]
  regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} [read $lef] -> width height
  close $lef
  set macro_area [expr {$macro_area + [llength $banks] * $count * $width * $height}]
}
set core_target [expr {($flat_cell_area + $macro_area) / $flat_utilization}]

# outline
# Bank origins step on a 0.432 um grid, which holds whole sites and M3 and M5
# pitches, so the bank's pins and straps land on the top's tracks.
set origin_grid 0.432
set row_height 0.27
set site_width 0.054
set column_pitch [snap_down [expr {$bank_width + $bank_channel}] $origin_grid]
set core_width [snap_up [expr {3 * $column_pitch + $bank_width}] $site_width]
set spine_target [expr {$core_target / $core_width - 2 * $bank_height - $halo_y - $strip_height}]
if {$spine_target < $spine_min} {
  puts "floorplan: spine of [um $spine_target] um from the area target is below $spine_min um, kept at $spine_min"
  set spine_target $spine_min
}
set core_height [snap_up [expr {2 * $bank_height + $spine_target + $halo_y + $strip_height}] $row_height]
set core_x $die_margin
set core_y $die_margin
set die_width [expr {$core_width + 2 * $die_margin}]
set die_height [expr {$core_height + 2 * $die_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [um $die_width] [um $die_height]] \
  -core_area [list $core_x $core_y [um [expr {$core_x + $core_width}]] [um [expr {$core_y + $core_height}]]]
source $platform/openRoad/make_tracks.tcl

# bank rows
# The north row is flush under the strip and the south row flush with the core's
# south edge, so the spine takes all the height left between them.
set north_y [snap_down [expr {$core_height - $strip_height - $halo_y - $bank_height}] $row_height]
set south_y 0.0
set spine [expr {$north_y - $bank_height}]
foreach inst $banks column {0 1 2 3 0 1 2 3} row {north north north north south south south south} {
  set x [um [expr {$core_x + $column * $column_pitch}]]
  if {$row eq "north"} {
    place_macro -macro_name [$inst getName] -location [list $x [um [expr {$core_y + $north_y}]]] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x [um [expr {$core_y + $south_y}]]] -orientation MX
  }
  $inst setPlacementStatus FIRM
}
set channel [expr {$column_pitch - $bank_width}]
set spine_bottom [expr {$core_y + $bank_height}]
set spine_top [expr {$core_y + $north_y}]
set spine_center [expr {($spine_bottom + $spine_top) / 2.0}]
set die_center [expr {$die_width / 2.0}]

puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
puts [format "floorplan: bank %.3f x %.3f um, channel %.3f um, spine %.3f um, strip %.3f um" \
  $bank_width $bank_height $channel $spine [expr {$core_height - $north_y - $bank_height}]]
puts [format "floorplan: planned flat area %.0f um2 (cells %.0f, macros %.0f), utilization %.1f%%" \
  [expr {$flat_cell_area + $macro_area}] $flat_cell_area $macro_area \
  [expr {100.0 * ($flat_cell_area + $macro_area) / ($core_width * $core_height)}]]

# keep-outs
# Cells stay off the banks and their halos.
foreach inst $banks {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] / double($dbu) - $halo_x}]
  set y1 [expr {[$box yMin] / double($dbu) - $halo_y}]
  set x2 [expr {[$box xMax] / double($dbu) + $halo_x}]
  set y2 [expr {[$box yMax] / double($dbu) + $halo_y}]
  create_blockage -region [list [um $x1] [um $y1] [um $x2] [um $y2]]
}

# pins
# Each group is centred on a point of its edge and placed on every step-th
# track of its layer, so that buses on opposite edges line up bit for bit.
proc place_edge_pins {pins layer edge center step} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  set die [$block getDieArea]
  set tracks [expr {$edge in {north south} ? [$grid getGridX] : [$grid getGridY]}]
  set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set first [expr {round(($center * $dbu - ([llength $pins] - 1) * $step * $pitch / 2.0 - [lindex $tracks 0]) / $pitch)}]
  set width [expr {[$tech_layer getWidth] / double($dbu)}]
  set length 0.3
  set index $first
  foreach pin $pins {
    set along [expr {[lindex $tracks $index] / double($dbu)}]
    switch $edge {
      north {set location [list $along [expr {[$die yMax] / double($dbu) - $length / 2}]]; set size [list $width $length]}
      south {set location [list $along [expr {[$die yMin] / double($dbu) + $length / 2}]]; set size [list $width $length]}
      west {set location [list [expr {[$die xMin] / double($dbu) + $length / 2}] $along]; set size [list $length $width]}
      east {set location [list [expr {[$die xMax] / double($dbu) - $length / 2}] $along]; set size [list $length $width]}
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index $step
  }
}

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  lsort -dictionary $names
}

set placed {}
set mesh [ports_matching {mesh_*}]
place_edge_pins $mesh M7 north $die_center $mesh_pin_step
lappend placed {*}$mesh

foreach {west_pattern east_pattern layer} {ft_we_in* ft_we_out* M4 ft_ew_out* ft_ew_in* M6} {
  set west [ports_matching [list $west_pattern]]
  set east [ports_matching [list $east_pattern]]
  set step [dict get $feedthrough_pin_steps $layer]
  place_edge_pins $west $layer west $spine_center $step
  place_edge_pins $east $layer east $spine_center $step
  lappend placed {*}$west {*}$east
}

# The clock sits in the middle of the group, under the channel's axis, where
# the clock root runs north to the spine.
set middle_channel [expr {$core_x + $column_pitch + $bank_width + $channel / 2.0}]
set scan_in [ports_matching {scan_in*}]
set scan_out [ports_matching {scan_out*}]
set half [expr {[llength $scan_in] / 2}]
set south_m5 [concat [lrange $scan_in 0 [expr {$half - 1}]] [ports_matching {por_n rst_n scan_enable}] [lrange $scan_in $half end]]
set south_m7 [concat [lrange $scan_out 0 [expr {$half - 1}]] [ports_matching {clk}] [lrange $scan_out $half end]]
place_edge_pins $south_m5 M5 south $middle_channel 3
place_edge_pins $south_m7 M7 south $middle_channel 3
lappend placed {*}$south_m5 {*}$south_m7

set unplaced {}
foreach name [ports_matching {*}] {
  if {$name ni $placed} {
    lappend unplaced $name
  }
}
if {[llength $unplaced] > 0} {
  error "floorplan: no edge for ports [lrange $unplaced 0 9]"
}
puts "floorplan: pins north [llength $mesh], west [llength [ports_matching {ft_we_in* ft_ew_out*}]],\
 east [llength [ports_matching {ft_ew_in* ft_we_out*}]], south [expr {[llength $south_m5] + [llength $south_m7]}]"

# port buffers
# Every switching port gets its own buffer. Synthesis buffers go first, since a
# port that already drives one is skipped, and the clock is held out, since its
# tree starts at the pin. The scan enable's buffer also gives repair a cell to
# grow its tree from, which it does not do from a pin.
set base_tag [dict get $vt_tags [lindex $vts 0]]
remove_buffers
set_dont_touch [get_nets clk]
buffer_ports -inputs -outputs -buffer_cell BUFx4f_ASAP7_75t_$base_tag
unset_dont_touch [get_nets clk]

set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "BUFx4f_ASAP7_75t_$base_tag"} {
      dict set port_buffers [$bterm getName] $inst
    }
  }
}
puts "floorplan: [dict size $port_buffers] port buffers"

# taps
set tap_master TAPCELL_ASAP7_75t_[dict get $vt_tags [lindex $vts 0]]
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo_x -halo_width_y $halo_y

source flow/llc_slice/pdn.tcl

# The nets between the pins and their buffers are held, which keeps the buffers
# from later buffer removal while leaving them free to be resized.
foreach name [dict keys $port_buffers] {
  [[$block findBTerm $name] getNet] setDoNotTouch 1
}
