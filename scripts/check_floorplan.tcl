set root [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/asap7

proc input {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return [file normalize $::env($name)]
  }
  return $default
}

set slice_path [input SLICE_DB $root/build/llc_slice/3_place.odb]
set bank_path [input BANK_DB $root/build/llc_bank/3_place.odb]
set bank_lef [input BANK_LEF $root/build/llc_bank/views/llc_bank.lef]

# stage of the slice database: place (default) or floorplan
set slice_stage place
if {[info exists ::env(SLICE_STAGE)] && $::env(SLICE_STAGE) ne ""} {
  set slice_stage $::env(SLICE_STAGE)
}
if {$slice_stage ni {place floorplan}} {
  puts "FAIL input: SLICE_STAGE is $slice_stage, expected place or floorplan"
  exit 1
}

set passed 0
set failed 0
set skipped 0

proc pass {item message} {
  incr ::passed
  puts "PASS $item: $message"
}

proc fail {item message} {
  incr ::failed
  puts "FAIL $item: $message"
}

proc skip {item message} {
  incr ::skipped
  puts "SKIP $item: $message"
}

proc finish {} {
  puts "floorplan check: $::passed passed, $::failed failed, $::skipped skipped"
  exit [expr {$::failed > 0 ? 1 : 0}]
}

proc abort {item message} {
  fail $item $message
  finish
}

# targets
# The flat figure counts cells and macros of both levels over the slice core.
# Cells are a fifth of that area and grow by up to a quarter between the placed
# and the routed database, so the figure moves by up to 3 points over the flow;
# a wider miss means the outline or the cell count has left its plan.
set utilization_target 53.0
set utilization_tolerance 3.0
set bank_count 8
set bank_macro_count 11
set data_macro fakeram_256x128
set top_chains 8
set bank_chains 4
set slice_top_layer M7
set bank_top_layer M5
set supply_top_layer M9

# settings, as the flow reads them
proc read_settings {level extra} {
  set settings [interp create]
  $settings eval [list set ::env(DESIGN) $level]
  $settings eval [list cd $::root]
  foreach file [concat flow/common.tcl $extra] {
    if {![file readable $file]} {
      abort settings "$level: missing $file"
    }
    if {[catch {$settings eval [list source $file]} message]} {
      abort settings "$level: $file does not read: $message"
    }
  }
  set values {}
  foreach name [$settings eval {info globals}] {
    if {![$settings eval [list array exists ::$name]]} {
      dict set values $name [$settings eval [list set ::$name]]
    }
  }
  interp delete $settings
  return $values
}

proc setting {values level name} {
  if {![dict exists $values $name]} {
    abort settings "$level: no '$name' in the flow's settings"
  }
  dict get $values $name
}

set extra [input SETTINGS ""]
set slice_settings [read_settings llc_slice $extra]
set bank_settings [read_settings llc_bank $extra]
set blocks [setting $slice_settings llc_slice blocks]
set slice_halo [setting $slice_settings llc_slice macro_halo]
set bank_halo [expr {[dict exists $bank_settings macro_halo] ? [dict get $bank_settings macro_halo] : ""}]

# databases
if {![file readable $slice_path]} {
  abort input "missing slice database $slice_path"
}
if {![file readable $bank_path]} {
  abort input "missing bank database $bank_path"
}
if {[file extension $slice_path] eq ".def"} {
  if {![file readable $bank_lef]} {
    abort input "missing bank abstract $bank_lef"
  }
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $bank_lef
  if {[catch {read_def $slice_path} message]} {
    abort input "$slice_path does not read: $message"
  }
} elseif {[catch {read_db $slice_path} message]} {
  abort input "$slice_path does not read: $message"
}
set slice [ord::get_db_block]
if {$slice eq "NULL"} {
  abort input "$slice_path holds no design"
}
set bank_db [odb::dbDatabase_create]
if {[catch {odb::read_db $bank_db $bank_path} message]} {
  abort input "$bank_path does not read: $message"
}
set bank [[$bank_db getChip] getBlock]
set dbu [$slice getDbUnitsPerMicron]
if {[$bank getDbUnitsPerMicron] != $dbu} {
  abort input "the two databases differ in units"
}
puts "slice: $slice_path ([$slice getName])"
puts "bank:  $bank_path ([$bank getName])"

proc um {value} {
  expr {$value / double($::dbu)}
}

proc box {rect} {
  list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

proc grow {rect halo} {
  lassign $rect x1 y1 x2 y2
  lassign $halo hx hy
  set hx [expr {round($hx * $::dbu)}]
  set hy [expr {round($hy * $::dbu)}]
  list [expr {$x1 - $hx}] [expr {$y1 - $hy}] [expr {$x2 + $hx}] [expr {$y2 + $hy}]
}

proc is_cell {inst} {
  set type [[$inst getMaster] getType]
  expr {[string match CORE* $type] && $type ne "CORE_SPACER"}
}

proc is_placed {inst} {
  expr {[$inst getPlacementStatus] ni {NONE UNPLACED}}
}

proc macros {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# banks, in the order of their index
set order {}
foreach inst [$slice getInsts] {
  if {[[$inst getMaster] getName] in $blocks} {
    if {![regexp {(\d+)} [$inst getName] -> index]} {
      abort macros "bank [$inst getName] has no index in its name"
    }
    lappend order [list $index $inst]
  }
}
set banks [lmap pair [lsort -integer -index 0 $order] {lindex $pair 1}]
if {[llength $banks] != $bank_count} {
  abort macros "[llength $banks] instances of $blocks in the slice, expected $bank_count"
}
set bank_macros [macros $bank]
if {[llength $bank_macros] != $bank_macro_count} {
  fail macros "[llength $bank_macros] macros in the bank, expected $bank_macro_count"
}

# flat utilization
proc cell_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    if {[is_cell $inst]} {
      set master [$inst getMaster]
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  return $area
}

set top_cells [cell_area $slice]
set bank_cells [cell_area $bank]
set macro_area 0.0
foreach inst $bank_macros {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core [box [$slice getCoreArea]]
set core_area [expr {[um [expr {[lindex $core 2] - [lindex $core 0]}]] * [um [expr {[lindex $core 3] - [lindex $core 1]}]]}]
set flat [expr {$top_cells + $bank_count * ($bank_cells + $macro_area)}]
set utilization [expr {100.0 * $flat / $core_area}]
set message [format "flat %.1f%% (top cells %.0f, bank cells %d x %.0f, macros %d x %.0f, over a core of %.0f um2), target %.0f +- %.1f" \
  $utilization $top_cells $bank_count $bank_cells $bank_count $macro_area $core_area $utilization_target $utilization_tolerance]
if {abs($utilization - $utilization_target) <= $utilization_tolerance} {
  pass utilization $message
} else {
  fail utilization $message
}

# keep-outs
proc check_keepouts {level block halo} {
  set zones {}
  foreach inst [macros $block] {
    set zone [box [$inst getBBox]]
    if {[$inst getHalo] ne "NULL"} {
      set h [$inst getHalo]
      lassign $zone x1 y1 x2 y2
      set zone [list [expr {$x1 - [$h xMin]}] [expr {$y1 - [$h yMin]}] [expr {$x2 + [$h xMax]}] [expr {$y2 + [$h yMax]}]]
    } elseif {$halo ne ""} {
      set zone [grow $zone $halo]
    } else {
      fail keepouts "$level: [$inst getName] has no halo, and the flow's settings give no macro_halo"
      return
    }
    lappend zones [list [$inst getName] $zone]
  }
  set cells 0
  set intruders {}
  set unplaced 0
  foreach inst [$block getInsts] {
    if {![is_cell $inst]} {
      continue
    }
    incr cells
    if {![is_placed $inst]} {
      incr unplaced
      continue
    }
    set outline [box [$inst getBBox]]
    foreach zone $zones {
      if {[overlaps $outline [lindex $zone 1]]} {
        lappend intruders "[$inst getName] on [lindex $zone 0]"
      }
    }
  }
  # A floorplan database holds unplaced cells by nature; only what is placed
  # (taps, port buffers) is then judged, and the count says so.
  set placed [expr {$cells - $unplaced}]
  set floorplan_only [expr {$::slice_stage eq "floorplan" && $level eq "llc_slice"}]
  if {$unplaced > 0 && !$floorplan_only} {
    fail keepouts "$level: $unplaced of $cells cells unplaced"
  } elseif {[llength $intruders] > 0} {
    fail keepouts "$level: [llength $intruders] cells over a macro or its halo of $halo um, such as [lrange $intruders 0 4]"
  } elseif {$unplaced > 0} {
    pass keepouts "$level: floorplan database, $placed placed cells clear of [llength $zones] macros and their halos, $unplaced cells not placed yet"
  } else {
    pass keepouts "$level: $cells cells clear of [llength $zones] macros and their halos"
  }
}

check_keepouts llc_slice $slice $slice_halo
check_keepouts llc_bank $bank $bank_halo

# macro rows and orientation
set north [lrange $banks 0 3]
set south [lrange $banks 4 7]
set wrong {}
foreach inst $north {
  if {[$inst getOrient] ne "R0"} {
    lappend wrong "[$inst getName] [$inst getOrient], expected R0"
  }
}
foreach inst $south {
  if {[$inst getOrient] ne "MX"} {
    lappend wrong "[$inst getName] [$inst getOrient], expected MX"
  }
}
foreach upper $north lower $south {
  set a [box [$upper getBBox]]
  set b [box [$lower getBBox]]
  if {[lindex $a 0] != [lindex $b 0]} {
    lappend wrong "[$upper getName] and [$lower getName] not in one column"
  }
  if {[lindex $a 1] < [lindex $b 3]} {
    lappend wrong "[$upper getName] not north of [$lower getName]"
  }
}
foreach row [list $north $south] {
  foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
    set gap [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
    if {$gap < 0} {
      lappend wrong "[$right getName] not east of [$left getName]"
    } elseif {$gap > 12.0} {
      lappend wrong [format "channel of %.3f um between [$left getName] and [$right getName]" $gap]
    }
  }
}
if {[llength $wrong] > 0} {
  fail macros "llc_slice: [join $wrong {; }]"
} else {
  pass macros "llc_slice: north row R0, south row MX, columns aligned, channels at most 12 um"
}

proc check_legal {level block} {
  set die [box [$block getDieArea]]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set core_x [[$block getCoreArea] xMin]
  set wrong {}
  set all [macros $block]
  foreach inst $all {
    set outline [box [$inst getBBox]]
    lassign [$inst getLocation] x y
    if {$x % $grid != 0 || $y % $grid != 0 || ($x - $core_x) % $site_width != 0} {
      lappend wrong "[$inst getName] off the site grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend wrong "[$inst getName] not fixed"
    }
    lassign $outline x1 y1 x2 y2
    lassign $die dx1 dy1 dx2 dy2
    if {$x1 < $dx1 || $y1 < $dy1 || $x2 > $dx2 || $y2 > $dy2} {
      lappend wrong "[$inst getName] outside the die"
    }
    foreach other $all {
      if {$other ne $inst && [overlaps $outline [box [$other getBBox]]]} {
        lappend wrong "[$inst getName] overlaps [$other getName]"
      }
    }
  }
  if {[llength $wrong] > 0} {
    fail macros "$level: [join [lrange $wrong 0 9] {; }]"
  } else {
    pass macros "$level: [llength $all] macros fixed on the site grid, inside the die, not overlapping"
  }
}

check_legal llc_slice $slice
check_legal llc_bank $bank

# bank pins on the top's tracks
set off 0
set checked 0
set stray {}
foreach inst $banks {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set mpin [lindex [[$iterm getMTerm] getMPins] 0]
    set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
    set grid [$slice findTrackGrid $layer]
    if {$grid eq "NULL"} {
      continue
    }
    set rect [$iterm getBBox]
    incr checked
    if {[$layer getDirection] eq "VERTICAL"} {
      set centre [expr {([$rect xMin] + [$rect xMax]) / 2}]
      set tracks [$grid getGridX]
    } else {
      set centre [expr {([$rect yMin] + [$rect yMax]) / 2}]
      set tracks [$grid getGridY]
    }
    if {[lsearch -exact -integer -sorted $tracks $centre] < 0} {
      incr off
      if {$off <= 5} {
        lappend stray "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$checked == 0} {
  fail macros "llc_slice: no bank pin lies on a layer with tracks"
} elseif {$off > 0} {
  fail macros "llc_slice: $off of $checked bank pin shapes off the top's tracks, such as $stray"
} else {
  pass macros "llc_slice: all $checked bank pin shapes on the top's tracks"
}

# data macro pairs in the bank
proc pin_side {inst} {
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set rect [$iterm getBBox]
    set sum [expr {$sum + ([$rect xMin] + [$rect xMax]) / 2.0}]
    incr count
  }
  set outline [$inst getBBox]
  expr {$sum / $count < ([$outline xMin] + [$outline xMax]) / 2.0 ? "west" : "east"}
}

set data {}
set others {}
foreach inst $bank_macros {
  if {[[$inst getMaster] getName] eq $data_macro} {
    lappend data $inst
  } else {
    lappend others $inst
  }
}
set wrong {}
set pairs 0
set mirror {R0 MY MY R0 MX R180 R180 MX}
foreach inst $data {
  if {[pin_side $inst] ne "east"} {
    continue
  }
  set a [box [$inst getBBox]]
  set partner ""
  foreach other $data {
    set b [box [$other getBBox]]
    if {[lindex $b 0] < [lindex $a 2] || [lindex $b 1] >= [lindex $a 3] || [lindex $a 1] >= [lindex $b 3]} {
      continue
    }
    if {$partner eq "" || [lindex $b 0] < [[$partner getBBox] xMin]} {
      set partner $other
    }
  }
  if {$partner eq "" || [pin_side $partner] ne "west"} {
    lappend wrong "pins of [$inst getName] face no partner"
    continue
  }
  incr pairs
  if {[dict get $mirror [$inst getOrient]] ne [$partner getOrient]} {
    lappend wrong "[$inst getName] [$inst getOrient] and [$partner getName] [$partner getOrient] not mirrored"
  }
}
set lowest [tcl::mathfunc::min {*}[lmap inst $data {[$inst getBBox] yMin}]]
foreach inst $others {
  if {[[$inst getBBox] yMax] > $lowest} {
    lappend wrong "[$inst getName] reaches into the data row"
  }
}
if {2 * $pairs != [llength $data]} {
  lappend wrong "[llength $data] data macros form $pairs pairs with facing pins"
}
if {[llength $wrong] > 0} {
  fail macros "llc_bank: [join [lrange $wrong 0 9] {; }]"
} else {
  pass macros "llc_bank: $pairs mirrored pairs of $data_macro with pins facing, in the row farthest from the pins"
}

# pin sides
proc pin_edges {block} {
  set die [box [$block getDieArea]]
  lassign $die dx1 dy1 dx2 dy2
  set edges {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set sides {}
    foreach bpin [$bterm getBPins] {
      if {[$bpin getPlacementStatus] in {NONE UNPLACED}} {
        continue
      }
      lassign [box [$bpin getBBox]] x1 y1 x2 y2
      if {$y2 == $dy2} {
        lappend sides north
      } elseif {$y1 == $dy1} {
        lappend sides south
      } elseif {$x1 == $dx1} {
        lappend sides west
      } elseif {$x2 == $dx2} {
        lappend sides east
      } else {
        lappend sides inside
      }
    }
    dict set edges [$bterm getName] [lsort -unique $sides]
  }
  return $edges
}

proc check_pins {level block rules} {
  set edges [pin_edges $block]
  set counts {}
  set wrong {}
  dict for {name sides} $edges {
    set expected ""
    foreach {pattern edge} $rules {
      if {[string match $pattern $name]} {
        set expected $edge
        break
      }
    }
    if {$expected eq ""} {
      lappend wrong "$name has no rule"
    } elseif {$sides eq ""} {
      lappend wrong "$name unplaced"
    } elseif {$sides ne $expected} {
      lappend wrong "$name on $sides, expected $expected"
    }
    dict incr counts [join $sides /]
  }
  if {[llength $wrong] > 0} {
    fail pins "$level: [llength $wrong] ports off their edge, such as [join [lrange $wrong 0 4] {; }]"
  } else {
    pass pins "$level: [join [lmap {edge count} $counts {string cat "$edge $count"}] {, }]"
  }
}

check_pins llc_slice $slice {mesh_* north ft_we_in* west ft_ew_out* west ft_ew_in* east ft_we_out* east clk south por_n south rst_n south scan_* south}
check_pins llc_bank $bank {* south}

proc pin_span {block patterns} {
  set span {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        foreach bpin [$bterm getBPins] {
          set rect [box [$bpin getBBox]]
          if {$span eq ""} {
            set span $rect
          } else {
            set span [list [expr {min([lindex $span 0], [lindex $rect 0])}] [expr {min([lindex $span 1], [lindex $rect 1])}] \
              [expr {max([lindex $span 2], [lindex $rect 2])}] [expr {max([lindex $span 3], [lindex $rect 3])}]]
          }
        }
        break
      }
    }
  }
  return $span
}

set spine_bottom [tcl::mathfunc::max {*}[lmap inst $south {[$inst getBBox] yMax}]]
set spine_top [tcl::mathfunc::min {*}[lmap inst $north {[$inst getBBox] yMin}]]
set core_centre [expr {([lindex $core 0] + [lindex $core 2]) / 2}]
set wrong {}
set mesh [pin_span $slice {mesh_*}]
if {$mesh ne "" && abs(([lindex $mesh 0] + [lindex $mesh 2]) / 2 - $core_centre) > 10 * $dbu} {
  lappend wrong [format "mesh pins centred at x %.1f um, the spine's centre is at %.1f um" \
    [um [expr {([lindex $mesh 0] + [lindex $mesh 2]) / 2}]] [um $core_centre]]
}
set feedthrough [pin_span $slice {ft_*}]
if {$feedthrough ne "" && ([lindex $feedthrough 1] < $spine_bottom || [lindex $feedthrough 3] > $spine_top)} {
  lappend wrong [format "feedthrough pins span y %.1f to %.1f um, outside the spine at %.1f to %.1f um" \
    [um [lindex $feedthrough 1]] [um [lindex $feedthrough 3]] [um $spine_bottom] [um $spine_top]]
}
set channel_west [[[lindex $south 1] getBBox] xMax]
set channel_east [[[lindex $south 2] getBBox] xMin]
set test [pin_span $slice {clk por_n rst_n scan_*}]
if {$test ne "" && ([lindex $test 0] < $channel_west || [lindex $test 2] > $channel_east)} {
  lappend wrong [format "clock, reset and scan pins span x %.1f to %.1f um, outside the middle channel at %.1f to %.1f um" \
    [um [lindex $test 0]] [um [lindex $test 2]] [um $channel_west] [um $channel_east]]
}
if {[llength $wrong] > 0} {
  fail pins "llc_slice: [join $wrong {; }]"
} else {
  pass pins "llc_slice: mesh pins over the spine's centre, feedthrough within the spine, clock, reset and scan in the middle channel"
}

# scan
proc flop_kind {master} {
  set name [$master getName]
  if {[string match SDF* $name]} {
    return scan
  } elseif {[regexp {^(DFF|ASYNC_DFF)} $name]} {
    return plain
  } elseif {[regexp {^(DHL|DLL)} $name]} {
    return latch
  }
  return ""
}

proc check_flops {level block} {
  set scan 0
  set plain {}
  set latches 0
  foreach inst [$block getInsts] {
    switch [flop_kind [$inst getMaster]] {
      scan {incr scan}
      plain {lappend plain [$inst getName]}
      latch {incr latches}
    }
  }
  if {[llength $plain] > 0} {
    fail scan "$level: [llength $plain] flops without scan, such as [lrange $plain 0 4]"
  } elseif {$scan == 0} {
    fail scan "$level: no flops"
  } else {
    pass scan "$level: all $scan flops are scan flops ($latches latches)"
  }
  return $scan
}

# Follows a chain from a net through buffers, inverters and lockup latches to
# the next scan input, a bank's scan input or a scan output port. Functional
# outputs that a flop also drives are not stops.
proc next_stops {net} {
  set stops {}
  set seen {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend stops [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        if {[regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
          lappend stops [list block $inst $bit]
        }
      } elseif {[flop_kind $master] eq "scan"} {
        if {$pin eq "SI"} {
          lappend stops [list flop $inst]
        }
      } else {
        set outputs [lmap other [$inst getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}]
        set inputs [lmap other [$inst getITerms] {expr {[$other isInputSignal] ? $other : [continue]}}]
        if {[llength $outputs] == 1 && ([llength $inputs] == 1 || [flop_kind $master] eq "latch") && [[lindex $outputs 0] getNet] ne "NULL"} {
          lappend nets [[lindex $outputs 0] getNet]
        }
      }
    }
  }
  return $stops
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Each chain is traced from its scan input. A chain whose input drives nothing
# is open, as every chain is before the flow stitches them.
proc trace_chains {block} {
  set chains {}
  set visited {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      dict set chains $index [list 0 {} open]
      continue
    }
    set flops 0
    set path {}
    set end ""
    while {$net ne "NULL" && $end eq ""} {
      set stops [next_stops $net]
      if {[llength $stops] != 1} {
        set end [expr {[llength $stops] == 0 ? "nothing after $flops flops" : "a fork into [llength $stops] branches"}]
        break
      }
      lassign [lindex $stops 0] kind what bit
      switch $kind {
        port {
          set end $what
        }
        block {
          lappend path "[$what getName]/scan_in\[$bit\]"
          set out [$what findITerm "scan_out\[$bit\]"]
          set net [expr {$out eq "NULL" ? "NULL" : [$out getNet]}]
        }
        flop {
          if {[dict exists $visited $what]} {
            set end "a loop at [$what getName]"
            break
          }
          dict set visited $what $index
          incr flops
          set net [output_net $what]
        }
      }
    }
    dict set chains $index [list $flops $path $end]
  }
  return [list $chains $visited]
}

# Chains that run through the level's own flops: all open is a level not yet
# stitched, some open is a fault.
proc judge_chains {level chains visited indices flops} {
  set open 0
  set wrong {}
  set lengths {}
  foreach index $indices {
    lassign [dict get $chains $index] length path end
    if {$end eq "open"} {
      incr open
      continue
    }
    lappend lengths $length
    if {$end ne "scan_out\[$index\]"} {
      lappend wrong "chain $index ends at $end"
    }
    if {[llength $path] > 0} {
      lappend wrong "chain $index enters $path"
    }
  }
  if {$open == [llength $indices] && !$::require_chains} {
    skip scan "$level: chains [lindex $indices 0] to [lindex $indices end] not stitched yet, their count is judged once they are"
    return
  }
  if {$open > 0} {
    lappend wrong "$open of [llength $indices] chains open"
  }
  if {[dict size $visited] != $flops} {
    lappend wrong "[expr {$flops - [dict size $visited]}] of $flops scan flops on no chain"
  }
  if {[llength $wrong] > 0} {
    fail scan "$level: [join [lrange $wrong 0 5] {; }]"
  } else {
    pass scan "$level: [llength $indices] chains from scan_in\[k\] to scan_out\[k\] through all $flops flops, [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] a chain"
  }
}

set require_chains [expr {[info exists ::env(STITCHED)] && $::env(STITCHED) eq "1"}]
set slice_flops [check_flops llc_slice $slice]
set bank_flops [check_flops llc_bank $bank]

lassign [trace_chains $bank] chains visited
if {[dict size $chains] != $bank_chains} {
  fail scan "llc_bank: [dict size $chains] scan inputs, expected $bank_chains"
} else {
  judge_chains llc_bank $chains $visited [lsort -integer [dict keys $chains]] $bank_flops
}

# The banks' chains pass straight from the slice's pins to their bank.
lassign [trace_chains $slice] chains visited
set through_banks [expr {$bank_count * $bank_chains}]
if {[dict size $chains] != $through_banks + $top_chains} {
  fail scan "llc_slice: [dict size $chains] scan inputs, expected [expr {$through_banks + $top_chains}]"
} else {
  set wrong {}
  for {set index 0} {$index < $through_banks} {incr index} {
    lassign [dict get $chains $index] length path end
    set expected "[[lindex $banks [expr {$index / $bank_chains}]] getName]/scan_in\[[expr {$index % $bank_chains}]\]"
    if {$path ne [list $expected] || $length != 0 || $end ne "scan_out\[$index\]"} {
      lappend wrong "chain $index runs through '$path' and $length top flops to $end, expected $expected alone"
    }
  }
  if {[llength $wrong] > 0} {
    fail scan "llc_slice: [join [lrange $wrong 0 5] {; }]"
  } else {
    pass scan "llc_slice: chains 0 to [expr {$through_banks - 1}] pass from their pins through their bank alone"
  }
  set top_indices {}
  for {set index $through_banks} {$index < $through_banks + $top_chains} {incr index} {
    lappend top_indices $index
  }
  judge_chains llc_slice $chains $visited $top_indices $slice_flops
}

# routing layers
set tech [ord::get_db_tech]
proc level_of {name} {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL"} {
    abort layers "unknown layer $name"
  }
  $layer getRoutingLevel
}

set wrong {}
foreach {level values top} [list llc_slice $slice_settings $slice_top_layer llc_bank $bank_settings $bank_top_layer] {
  foreach name {max_routing_layer max_clock_layer} {
    set layer [setting $values $level $name]
    if {[level_of $layer] > [level_of $top]} {
      lappend wrong "$level $name is $layer, above $top"
    }
  }
}
if {[llength $wrong] > 0} {
  fail layers "settings: [join $wrong {; }]"
} else {
  pass layers "settings: signals and clocks of the slice to $slice_top_layer, of the bank to $bank_top_layer"
}

proc check_layers {level block top supply_top} {
  set top_level [level_of $top]
  set wrong {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        set layer [$shape getTechLayer]
        set limit [expr {[$bterm getSigType] in {POWER GROUND} ? [level_of $supply_top] : $top_level}]
        if {[$layer getRoutingLevel] > $limit} {
          lappend wrong "port [$bterm getName] on [$layer getName]"
        }
      }
    }
  }
  set supply_layers {}
  foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia]} {
          continue
        }
        set layer [$shape getTechLayer]
        if {$supply} {
          dict set supply_layers [$net getName] [$layer getName] 1
        }
        if {[$layer getRoutingLevel] > ($supply ? [level_of $supply_top] : $top_level)} {
          lappend wrong "net [$net getName] on [$layer getName]"
        }
      }
    }
  }
  foreach net {VDD VSS} {
    if {![dict exists $supply_layers $net $supply_top]} {
      lappend wrong "$net has no grid on $supply_top"
    }
  }
  if {[llength $wrong] > 0} {
    fail layers "$level: [join [lrange $wrong 0 5] {; }]"
  } else {
    pass layers "$level: ports to $top, supply grid to $supply_top"
  }
}

check_layers llc_slice $slice $slice_top_layer $supply_top_layer
check_layers llc_bank $bank $bank_top_layer $bank_top_layer

set wrong {}
foreach master [lsort -unique [lmap inst $banks {$inst getMaster}]] {
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[[$geometry getTechLayer] getRoutingLevel] > [level_of $bank_top_layer]} {
          lappend wrong "pin [$mterm getName] on [[$geometry getTechLayer] getName]"
        }
      }
    }
  }
  foreach geometry [$master getObstructions] {
    if {[[$geometry getTechLayer] getRoutingLevel] > [level_of $bank_top_layer]} {
      lappend wrong "obstruction on [[$geometry getTechLayer] getName]"
    }
  }
}
if {[llength $wrong] > 0} {
  fail layers "bank abstract: [join [lrange $wrong 0 5] {; }]"
} else {
  pass layers "bank abstract: pins and obstructions to $bank_top_layer"
}

finish
