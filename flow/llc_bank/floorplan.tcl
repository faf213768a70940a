set block [ord::get_db_block]
set tech [ord::get_db_tech]
set site_width 0.054
set track 0.048

proc um {value} {
  expr {round($value * 1000.0) / 1000.0}
}

proc snap_up {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}

proc snap_down {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# macros by role
set data {}
set check {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  switch [[$inst getMaster] getName] {
    fakeram_256x128 {
      if {![regexp {half\\?\[(\d)\\?\].*column\\?\[(\d)\\?\]} $name -> half column]} {
        error "floorplan: no half and column in $name"
      }
      dict set data $half,$column $inst
    }
    fakeram_256x64 {
      if {![regexp {half\\?\[(\d)\\?\]} $name -> half]} {
        error "floorplan: no half in $name"
      }
      dict set check $half $inst
    }
    fakeram7_64x256 {
      set tag $inst
    }
  }
}
if {[dict size $data] != 8 || [dict size $check] != 2 || ![info exists tag]} {
  error "floorplan: expected 8 data, 2 check and 1 tag macro"
}
set data_width [microns [[[dict get $data 0,0] getMaster] getWidth]]
set data_height [microns [[[dict get $data 0,0] getMaster] getHeight]]
set check_width [microns [[[dict get $check 0] getMaster] getWidth]]
set check_height [microns [[[dict get $check 0] getMaster] getHeight]]
set tag_width [microns [[$tag getMaster] getWidth]]
set tag_height [microns [[$tag getMaster] getHeight]]

# outline
# Column x holds bits 128x to 128x+127 of a line, so columns 0 and 2 carry bits
# 127:0 of beats 0 and 1, and columns 1 and 3 bits 255:128. Pairs stand in the
# order 0 2 1 3, which keeps each half of the beat buses on one side.
set column_order {0 2 1 3}
set channel 10.08
set pair_x {}
set x 0.0
foreach column $column_order {
  set west [snap_up $x $site_width]
  set east [snap_up [expr {$west + $data_width + $channel}] $site_width]
  lappend pair_x $west $east
  set x [expr {$east + $data_width}]
}
set width [snap_up $x 0.432]

# The height brings the slice's flat utilization to 53% with its planned
# spine. It is a whole number of rows that also puts the mirrored data
# macros' pins on the M4 tracks when the row is flush with the core's north edge.
set height 146.34
set margin 0.54
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [um $width] [um $height]] \
  -core_area [list 0 $margin [um $width] [um [expr {$height - $margin}]]]
source $platform/openRoad/make_tracks.tcl

# data row, flush with the core's north edge
# In each pair the half-0 macro stands west with its pins east, the half-1
# macro east with its pins west. Both are flipped in y, which brings address,
# enables and clock to the south end, next to the tag compare.
set data_y [expr {$height - $margin - $data_height}]
foreach column $column_order {west east} $pair_x {
  place_macro -macro_name [[dict get $data 0,$column] getName] -location [list [um $west] [um $data_y]] -orientation R180 -exact
  place_macro -macro_name [[dict get $data 1,$column] getName] -location [list [um $east] [um $data_y]] -orientation MX -exact
}

# south row, below a channel that carries the address to every column
# The tag sits in the middle with its pins west and its read port up. The check
# macros stand in the corners, pins inward, so that the logic joining the two
# channels of each side runs under its back-to-back macros unobstructed.
set row_gap 4.32
set south_top [expr {$data_y - $row_gap}]
set tag_x [snap_down [expr {($width - $tag_width) / 2}] $site_width]
set tag_y [expr {$south_top - $tag_height}]
place_macro -macro_name [$tag getName] -location [list [um $tag_x] [um $tag_y]] -orientation MX -exact

set check_y [snap_down [expr {$south_top - $check_height}] $track]
set check_east [snap_down [expr {$width - $check_width}] $site_width]
place_macro -macro_name [[dict get $check 0] getName] -location [list 0 [um $check_y]] -orientation MY -exact
place_macro -macro_name [[dict get $check 1] getName] -location [list [um $check_east] [um $check_y]] -orientation R0 -exact

foreach inst [concat [dict values $data] [dict values $check] $tag] {
  $inst setPlacementStatus FIRM
}
puts [format "floorplan: bank %.3f x %.3f um, pin channels %.2f um, row channel %.2f um" $width $height $channel $row_gap]

# taps
# Rows in a pin channel are 8 um wide, so the endcaps at their ends serve as
# their taps.
lassign $macro_halo halo_x halo_y
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo_x -halo_width_y $halo_y

# room for the hold buffers and upsizing of a later ECO
# Bands along each macro's pin edge and along the bank's pin edge are held at
# half density, since the clock tree is frozen by then.
set band 2.16
foreach inst [concat [dict values $data] [dict values $check] $tag] {
  set box [$inst getBBox]
  set x1 [microns [$box xMin]]
  set y1 [microns [$box yMin]]
  set x2 [microns [$box xMax]]
  set y2 [microns [$box yMax]]
  if {[$inst getOrient] in {R0 MX}} {
    create_blockage -region [list [um [expr {$x1 - $halo_x - $band}]] [um $y1] [um [expr {$x1 - $halo_x}]] [um $y2]] -max_density 50
  } else {
    create_blockage -region [list [um [expr {$x2 + $halo_x}]] [um $y1] [um [expr {$x2 + $halo_x + $band}]] [um $y2]] -max_density 50
  }
}
create_blockage -region [list 0 [um $margin] [um $width] [um [expr {$margin + $band}]]] -max_density 50

# pin-edge corners of the data macros
# Nets from the row channel turn into a pin channel at the corner where the
# macro's clock, chip enable and write enable pins stand. In run r19 the
# detour and repair buffers packed beside that corner of g_half[0].g_column[3]
# and the router left 8 of its 10 markers there, so no cell is placed within
# 2.7 um of the pin edge from the row channel's top rows up to 2.7 um above
# the macro's bottom edge.
# The blockage starts past the endcaps at the halo's edge, which must stay
# in their rows.
set corner_reach 2.7
foreach inst [dict values $data] {
  set box [$inst getBBox]
  set y1 [expr {[microns [$box yMin]] - $halo_y - 1.08}]
  set y2 [expr {[microns [$box yMin]] + $corner_reach}]
  if {[$inst getOrient] eq "MX"} {
    set x1 [expr {[microns [$box xMin]] - $corner_reach}]
    set x2 [microns [$box xMin]]
  } else {
    set x1 [microns [$box xMax]]
    set x2 [expr {$x1 + $corner_reach}]
  }
  foreach cell [$block getInsts] {
    if {![string match TAPCELL* [[$cell getMaster] getName]]} {
      continue
    }
    set cell_box [$cell getBBox]
    if {[microns [$cell_box xMax]] > $x1 && [microns [$cell_box xMin]] < $x2 &&
        [microns [$cell_box yMax]] > $y1 && [microns [$cell_box yMin]] < $y2} {
      if {[$inst getOrient] eq "MX"} {
        set x2 [expr {min($x2, [microns [$cell_box xMin]])}]
      } else {
        set x1 [expr {max($x1, [microns [$cell_box xMax]])}]
      }
    }
  }
  create_blockage -region [list [um $x1] [um $y1] [um $x2] [um $y2]]
}

# room round the tag's read port
# The row channel over the tag is the only way between the bank's two halves
# under the data row, and the tag's read data leave on every M4 track of the
# top quarter of its pin edge, under the mouth of the second pin channel. In
# run r09, cells packed both, the global router sent clock nets round the
# tag, and the detailed router left nine in ten of its markers at that
# corner. Global placement holds the channel over the tag nearly free and
# the area from the read port up to the data row, beyond the band above, at
# a quarter density.
set tag_box [$tag getBBox]
set read_low [microns [$tag_box yMax]]
foreach iterm [$tag getITerms] {
  if {[string match rd_out* [[$iterm getMTerm] getName]]} {
    set read_low [expr {min($read_low, [microns [[$iterm getBBox] yMin]])}]
  }
}
set escape 6.48
set tag_west [expr {[microns [$tag_box xMin]] - $halo_x}]
create_blockage -region [list [um [expr {$tag_west - $band - $escape}]] [um $read_low] \
  [um [expr {$tag_west - $band}]] [um [expr {$data_y - $halo_y}]]] -max_density 25
create_blockage -region [list [um $tag_west] [um [expr {[microns [$tag_box yMax]] + $halo_y}]] \
  [um [expr {[microns [$tag_box xMax]] + $halo_x}]] [um [expr {$data_y - $halo_y}]]] -max_density 10

# power grid
# Rails on M1 and M2, straps on M5, which are the bank's supply pins. Strap
# centres lie on M5 tracks, so they meet the slice's tracks too.
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.376 -offset 0.288
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

define_pdn_grid -name macros -macro -cells $macros -voltage_domains CORE -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid macros -layers {M4 M5}
pdngen

# M5 tracks at the data macros' pin edges
# The macros' edges lie off the track grid, and the M5 track nearest a pin
# edge outside the macro is 14 nm from it, so a via to M4 there overlaps the
# macro's M4 obstruction. In run r19 two markers stood at such a via by
# g_half[1].g_column[1]'s pin edge. Those tracks are blocked along every pin
# edge.
set m5 [$tech findLayer M5]
set tracks [lmap x [[$block findTrackGrid $m5] getGridX] {microns $x}]
set edge_tracks 0
foreach inst [dict values $data] {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set edge [microns [$box xMin]]
    set side -1
  } else {
    set edge [microns [$box xMax]]
    set side 1
  }
  foreach x $tracks {
    set distance [expr {($x - $edge) * $side}]
    if {$distance > 0 && $distance < 0.03} {
      odb::dbObstruction_create $block $m5 [expr {round(($x - 0.012) * [$block getDbUnitsPerMicron])}] [$box yMin] \
        [expr {round(($x + 0.012) * [$block getDbUnitsPerMicron])}] [$box yMax]
      incr edge_tracks
    }
  }
}
puts "floorplan: $edge_tracks M5 tracks blocked at data macro pin edges"

# pins, all on the south edge
# Free M5 tracks are those clear of the straps, which end at the core edge.
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M5"} {
        lappend straps [list [microns [$wire xMin]] [microns [$wire xMax]]]
      }
    }
  }
}
set clearance [expr {2 * $track}]

proc place_south_pins {pins from to} {
  global tracks straps clearance
  set free {}
  foreach x $tracks {
    if {$x < $from || $x > $to} {
      continue
    }
    set clear 1
    foreach strap $straps {
      if {$x > [lindex $strap 0] - $clearance && $x < [lindex $strap 1] + $clearance} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free $x
    }
  }
  set count [llength $pins]
  if {[llength $free] < 2 * $count} {
    error "floorplan: [llength $free] free tracks for $count pins in $from to $to um"
  }
  set step [expr {([llength $free] - 1) / double(max($count - 1, 1))}]
  set index [expr {$count == 1 ? [llength $free] / 2 : 0.0}]
  foreach pin $pins {
    set x [lindex $free [expr {int(round($index))}]]
    place_pin -pin_name $pin -layer M5 -location [list [um $x] 0.15] -pin_size {0.024 0.3} -force_to_die_boundary
    set index [expr {$index + $step}]
  }
}

proc ports {patterns} {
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

# Beat bits 127:0 run under the west pairs and 255:128 under the east pairs,
# write and read bits interleaved. Status, commands and the clock sit in the
# middle, under the tag and a little beyond it, status nearest the compare.
set middle_west [expr {$tag_x - 8.0}]
set middle_east [expr {$tag_x + $tag_width + 8.0}]
set west_data {}
set east_data {}
for {set bit 0} {$bit < 128} {incr bit} {
  lappend west_data wr_data\[$bit\] rd_data\[$bit\]
  lappend east_data wr_data\[[expr {$bit + 128}]\] rd_data\[[expr {$bit + 128}]\]
}
set control [concat [ports {sts_*}] [ports {cmd_*}] [ports {clk rst_n scan_*}] \
  [ports {rd_valid rd_id* rd_beat rd_err rd_pop wr_valid wr_credit}]]
place_south_pins $west_data 0.5 $middle_west
place_south_pins $control $middle_west $middle_east
place_south_pins $east_data $middle_east [expr {$width - 0.5}]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "floorplan: no place for ports [lrange $unplaced 0 9]"
}

# port buffers
# Every switching port gets its own buffer, placed by its pin. Synthesis
# buffers go first, since a port that already drives one is skipped, and the
# clock is held out, since its tree starts at the pin. The nets between pins
# and buffers are held, which keeps the buffers through later buffer removal.
set base_tag [dict get $vt_tags [lindex $vts 0]]
remove_buffers
set_dont_touch [get_nets clk]
buffer_ports -inputs -outputs -buffer_cell BUFx4f_ASAP7_75t_$base_tag
unset_dont_touch [get_nets clk]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] eq "clk"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "BUFx4f_ASAP7_75t_$base_tag"} {
      incr port_buffers
    }
  }
  $net setDoNotTouch 1
}
puts "floorplan: $port_buffers port buffers"
