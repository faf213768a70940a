source flow/common.tcl
if {[file exists flow/$design/clock.tcl]} {
  source flow/$design/clock.tcl
}
source flow/stages/clock_report.tcl
set_thread_count $threads
file mkdir $build_dir/reports
# ECO rounds
# A round reads ECO_SOURCE (a routed database and the SPEF that
# flow/stages/eco_parasitics.tcl extracted from it) and the router markers of
# its route in ECO_MARKERS, and writes ECO_TARGET with its report under
# ECO_REPORT. The first round starts from the route stage. A second round
# starts from the first round's database, since nets that a round routes
# again are repaired on placement estimates and came out slower than those
# judged them: in the fifth attempt of run r38 net13533 was routed over
# 94.5 um for 49.4 um of half-perimeter, and its loads read 116 ps.
set eco_source 5_route
set eco_target 5_2_eco
set report $build_dir/reports/eco
set eco_markers $build_dir/reports/route.drc.rpt
if {[info exists ::env(ECO_SOURCE)]} {
  set eco_source $::env(ECO_SOURCE)
  set eco_target $::env(ECO_TARGET)
  set report $build_dir/reports/$::env(ECO_REPORT)
  set eco_markers $build_dir/reports/$::env(ECO_MARKERS)
}

# Sign-off judges the register clock pins' transition at TT, so TT is read
# beside the repair corners.
set eco_corners [concat $repair_corners TT]
read_libraries $eco_corners
read_db $build_dir/$eco_source.odb
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_clock_layer
set_dont_use $dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# parasitics of the routed wires
# They come from a session of their own (flow/stages/eco_parasitics.tcl).
# Extraction rewrites every wire of the database that it reads, and on such a
# database the detailed router found 774 nets broken, as the router of run
# r18 did on wr_data[215].
foreach corner $eco_corners {
  read_spef -corner $corner $build_dir/$eco_source.spef
}

# Nets that the ECO changes are estimated from their placement. Every other
# net keeps its extracted parasitics.
est::set_parasitics_src placement

# wire estimate of a later round
# A round after the first scales the estimate of its changed nets by how
# much longer than their half-perimeter the nets of the round before were
# routed (the largest ratio over those of 20 um and more, since one net over
# the limit fails the level). In run r42 the first round's repeaters were
# placed for 55 um and routed over 95 to 107 um, round macros and the logic
# above them, and their loads read up to 144 ps against an estimate under
# 90 ps. Of its 72 such nets, 68 came out within 1.5 times, and the longest
# 2.25 times.
if {[info exists ::env(ECO_PREVIOUS)]} {
  set output [exec env ECO_DATABASE=$build_dir/$eco_source.odb ECO_CHANGES=$build_dir/reports/$::env(ECO_PREVIOUS) \
    openroad -no_init -python -exit flow/stages/eco_detour.py 2>@ stderr]
  if {![regexp {eco detour: (\S+) (\d+)} $output -> ratio nets]} {
    error "eco: no detour figure from flow/stages/eco_detour.py"
  }
  set wire_scale [expr {max(1.0, $ratio)}]
  set input [open $platform/setRC.tcl]
  set found [regexp {set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} [read $input] -> resistance capacitance]
  close $input
  if {!$found} {
    error "eco: no signal wire estimate in $platform/setRC.tcl"
  }
  set_wire_rc -signal -resistance [expr {$resistance * $wire_scale}] -capacitance [expr {$capacitance * $wire_scale}]
  puts [format "eco: changed nets estimated at %.2f times their length, from %d nets of the round before" $wire_scale $nets]
}

# As at the route stage, the scan enable stays free, so that shift paths
# keep their hold repair.
set ::clock_tree_built 1
read_constraints $sdc_files
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports $scan_enable_port]

proc slew_violations {} {
  utl::redirectStringBegin
  report_check_types -max_slew -violators
  set text [utl::redirectStringEnd]
  regexp -all {VIOLATED} $text
}

# pins of a kind whose transition at a corner is over a bound
proc slow_pins {pins corner bound} {
  sta::worst_slack_cmd max
  set scene [sta::find_scenes $corner]
  set found {}
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set slew [expr {max([$vertex slew_scenes_string rise $scene max 0 3], [$vertex slew_scenes_string fall $scene max 0 3])}]
    if {$slew > $bound} {
      lappend found [list $pin $slew]
    }
  }
  return $found
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc center_of {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found iterm_x iterm_y
    incr x $iterm_x
    incr y $iterm_y
  }
  list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}

proc add_buffer {master name location input loads} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType [$input getSigType]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  return $buffer
}

puts "eco: before repair"
report_corner_slack
report_hold_misses
set slews_before [slew_violations]
puts "eco: $slews_before slew violations"

# Sign-off's limit for register clock pins is 60 ps at TT. Leaves are split
# from 55 ps.
set clock_pin_bound 55
set register_clock_pins [all_registers -clock_pins]
set slow_clock_pins [slow_pins $register_clock_pins TT $clock_pin_bound]
puts "eco: [llength $slow_clock_pins] register clock pins over $clock_pin_bound ps at TT"

# Clock nets are left alone by repair_design, so their loads are checked
# here against the transition limit less a margin.
set clock_net_bound 90
set register_pins {}
foreach pin $register_clock_pins {
  dict set register_pins $pin 1
}
set clock_loads {}
foreach pin [get_pins -hierarchical -filter "direction == input" *] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && ![dict exists $register_pins $pin]} {
    lappend clock_loads $pin
  }
}
set slow_clock_loads [slow_pins $clock_loads SS $clock_net_bound]
puts "eco: [llength $slow_clock_loads] other clock net loads over $clock_net_bound ps at SS"

# state before the edits
# Each cell's pins are kept with the nets they are on, since repair can swap
# pins or remove a buffer and join its nets, and the clock edits move pins of
# cells that stay as they are.
proc pin_nets {inst} {
  set pairs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend pairs [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return $pairs
}
set masters {}
set locations {}
set cell_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set masters $name [[$inst getMaster] getName]
  dict set locations $name [$inst getLocation]
  dict set cell_nets $name [pin_nets $inst]
}

# route markers
# The database keeps the markers in sets that Tcl cannot walk, so they are
# read from the report of the route that made the source database, with the
# nets and macros they name.
set marked {}
set marker_boxes {}
set markers 0
set input [open $eco_markers]
foreach line [split [read $input] \n] {
  if {[string match "*violation type:*" $line]} {
    incr markers
  }
  if {[regexp {^\s*srcs:} $line]} {
    set sources $line
  }
  if {[regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $line -> x1 y1 x2 y2]} {
    foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set marked $name $net
      }
    }
    foreach {- name} [regexp -all -inline {inst:(\S+)} $sources] {
      set inst [$block findInst $name]
      if {$inst ne "NULL" && [$inst isBlock]} {
        dict lappend marker_boxes $inst [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
      }
    }
  }
}
close $input
puts "eco: $markers router markers on [dict size $marked] signal nets, [dict size $marker_boxes] macros"

# global router
# Round each macro's markers the global router gets no capacity on any layer,
# so that the nets routed again turn into the pin channel clear of the
# macro's corner.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
if {[file exists flow/$design/route.tcl]} {
  source flow/$design/route.tcl
}
set tech [ord::get_db_tech]
set routing_layers {}
for {set level [[$tech findLayer $min_routing_layer] getRoutingLevel]} {$level <= [[$tech findLayer $max_routing_layer] getRoutingLevel]} {incr level} {
  lappend routing_layers [[$tech findRoutingLayer $level] getName]
}
set marker_margin [expr {round(1.0 * $dbu)}]
set marker_regions {}
dict for {macro boxes} $marker_boxes {
  set region [list \
    [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] - $marker_margin}] \
    [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] - $marker_margin}] \
    [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] + $marker_margin}] \
    [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] + $marker_margin}]]
  dict set marker_regions $macro $region
  foreach layer $routing_layers {
    set_global_routing_region_adjustment [lmap value $region {expr {double($value) / $dbu}}] -layer $layer -adjustment 1.0
  }
}

# new leaf buffers for the slow clock pins
# The slow pins of each leaf get a copy of its buffer at their centre, fed
# from the leaf's own input. In run r19 the command FIFO's tag registers sat
# 35 um from their leaf buffer, across the strip under the tag macro, next to
# the buffer that fed the leaf.
set leaves {}
foreach item $slow_clock_pins {
  set iterm [sta::sta_to_db_pin [lindex $item 0]]
  dict lappend leaves [$iterm getNet] $iterm
}
set number 0
dict for {net iterms} $leaves {
  set leaf [[driver_of $net] getInst]
  if {[[$leaf getMaster] getName] ni $clock_buffers} {
    error "eco: clock pins over $clock_pin_bound ps behind [$leaf getName], which is no clock buffer"
  }
  set buffer [add_buffer [[$leaf getMaster] getName] eco_clock_leaf_$number [center_of $iterms] \
    [[$leaf findITerm A] getNet] $iterms]
  puts "eco: [llength $iterms] clock pins of [$net getName] moved to [$buffer getName]"
  incr number
}

# slow clock gates
# A clock gate whose clock input is slow takes its clock from the net of the
# nearest gate whose input is not. In run r19 the read path's gate for the
# pin channel of data column 0 was fed through a detour, 122 um of wire from
# a leaf in the next channel, and reached 112.9 ps at SS. The registers
# behind it were the latest of the bank, and a repeater on that wire (first
# attempt of run r22) made them 44 ps later, which broke hold from the data
# macros.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set slow_gates {}
set slow_other {}
foreach item $slow_clock_loads {
  set iterm [sta::sta_to_db_pin [lindex $item 0]]
  if {[lsearch -exact $gates [$iterm getInst]] >= 0} {
    dict set slow_gates [$iterm getInst] $iterm
  } else {
    lappend slow_other $iterm
  }
}
dict for {gate iterm} $slow_gates {
  lassign [$iterm getAvgXY] found gate_x gate_y
  set nearest {}
  foreach other $gates {
    set clock_pin [$other findITerm CLK]
    set net [$clock_pin getNet]
    if {[dict exists $slow_gates $other] || $net eq "NULL" || $net eq [$iterm getNet]} {
      continue
    }
    lassign [$clock_pin getAvgXY] found x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $net [$other getName]]
    }
  }
  lassign $nearest distance net other
  puts [format "eco: %s takes its clock from %s, the net of %s, %.1f um away" [$gate getName] [$net getName] $other [expr {double($distance) / $dbu}]]
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect $net

  # a detour buffer left without loads goes
  set driver [driver_of $old_net]
  if {[llength [$old_net getITerms]] == 1 && $driver ne "NULL" && [[[$driver getInst] getMaster] getName] in $clock_buffers} {
    puts "eco: [[$driver getInst] getName] removed, since it has no loads left"
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $old_net
  }
}

# slow clock nets other than leaves
# A clock buffer that drives slow loads takes the strongest clock buffer of
# its threshold voltage, so that its whole branch moves alike. In run r24 a
# repeater that took only the slow loads of a branch clocked them about
# 100 ps after their neighbours, and 805 endpoints missed hold.
#
# The clock port's net gets no repeater. One at the pin that took every load
# of the net (run r38) was routed again round the tag macro with twice the
# resistance, left the roots at 155 ps, and broke hold by 24.7 ps. Its slow
# loads, the tree's root buffers, move instead onto the straight line from
# the pin into the core, at their own distance from the edge. In run r34
# the port's 97 um ran north over the tag macro on M5 (54.6 um) and then
# 27.5 um west on M2 to the roots, 1,270 of its 2,520 ohm; from the pin's
# line the roots take that turn on their own drive, and the port's net is
# the straight M5 run, where the macro blocks M1 to M4.
set repeated {}
foreach iterm $slow_other {
  dict lappend repeated [$iterm getNet] $iterm
}
set core [$block getCoreArea]
dict for {net iterms} $repeated {
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    set bterm [lindex [$net getBTerms] 0]
    if {$bterm eq ""} {
      error "eco: [llength $iterms] loads of [$net getName] over $clock_net_bound ps, which has no driver"
    }
    set pin_box [$bterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set die [$block getDieArea]
    set on_x_edge [expr {$pin_y <= [$die yMin] + $dbu || $pin_y >= [$die yMax] - $dbu}]
    foreach iterm $iterms {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] ni $clock_buffers} {
        error "eco: [$iterm getName] of the port's net [$net getName] is over $clock_net_bound ps and is no clock buffer"
      }
      lassign [$inst getLocation] x y
      set width [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      if {$on_x_edge} {
        set x [expr {max([$core xMin], min($pin_x - $width / 2, [$core xMax] - $width))}]
      } else {
        set y [expr {max([$core yMin], min($pin_y - $height / 2, [$core yMax] - $height))}]
      }
      $inst setLocation $x $y
      puts [format "eco: %s, a slow load of the port's net %s, moved to (%.3f, %.3f) um on the pin's line" \
        [$inst getName] [$net getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    continue
  }
  set cell [$driver getInst]
  set master [[$cell getMaster] getName]
  set stronger [regsub {^BUFx[0-9]+f?_} $master BUFx16f_]
  # A second round finds the branch already at the strongest buffer. Its
  # loads stay, and the final stage reports them against the limit.
  if {$master eq $stronger} {
    puts "eco: [llength $iterms] loads of [$net getName] over $clock_net_bound ps behind [$cell getName], which is already $master"
    continue
  }
  if {$master ni $clock_buffers} {
    error "eco: [llength $iterms] loads of [$net getName] over $clock_net_bound ps behind [$cell getName] ($master), which is no clock buffer"
  }
  $cell swapMaster [[ord::get_db] findMaster $stronger]
  puts "eco: [$cell getName] resized from $master to $stronger for [llength $iterms] slow loads of [$net getName]"
}

# buffers off the macros' pin edges
# Every marker of run r19 stands where nets from the row channel turn into a
# pin channel beside a macro's pins. The global router's cells are 0.57 um,
# so the one at the corner of data macro g_half[0].g_column[3] holds only
# 0.18 by 0.33 um outside the macro, yet the router counts all of its M5,
# which runs over the macro, and turned nine nets there, beside the macro's
# clock, chip enable and write enable pins. The detour and repair buffers
# that stand at the pin edge by the markers draw those nets in. They move
# into the channel, away from the edge, and a blockage keeps the band beside
# the edge clear while cells are legalized. Buffers on clock nets or on the
# macro's own pins stay.
set band_width [expr {round(1.5 * $dbu)}]
set band_shift [expr {round(3.0 * $dbu)}]
set halo_x [expr {round([lindex $macro_halo 0] * $dbu)}]
set blockages {}
dict for {macro region} $marker_regions {
  set box [$macro getBBox]
  set pin_x 0
  set pins 0
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      incr pin_x [[$iterm getBBox] xMin]
      incr pins
    }
  }
  if {$pin_x / $pins > ([$box xMin] + [$box xMax]) / 2} {
    set band_x1 [$box xMax]
    set band_x2 [expr {[$box xMax] + $halo_x + $band_width}]
    set step $band_shift
  } else {
    set band_x1 [expr {[$box xMin] - $halo_x - $band_width}]
    set band_x2 [$box xMin]
    set step [expr {-$band_shift}]
  }
  set band_y1 [expr {max([$box yMin], [lindex $region 1])}]
  set band_y2 [expr {min([$box yMax], [lindex $region 3])}]
  lappend blockages [odb::dbBlockage_create $block $band_x1 $band_y1 $band_x2 $band_y2]

  set shifted 0
  foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    if {[$inst isBlock] || [$inst getPlacementStatus] ne "PLACED" || ![string match BUF* [[$inst getMaster] getName]] ||
        [$cell xMax] <= $band_x1 || [$cell xMin] >= $band_x2 || [$cell yMax] <= $band_y1 || [$cell yMin] >= $band_y2} {
      continue
    }
    set keep 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$net getSigType] eq "CLOCK"} {
        set keep 1
      }
      foreach other [$net getITerms] {
        if {[$other getInst] eq $macro} {
          set keep 1
        }
      }
    }
    if {!$keep} {
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + $step}] $y
      incr shifted
    }
  }
  puts "eco: $shifted buffers moved off the pin edge of [$macro getName]"
}

# Only cells that the ECO added, resized or moved are legalized, so that
# every other cell keeps the place that the route was made for.
proc legalize {} {
  global masters locations
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] &&
        [dict get $masters $name] eq [[$inst getMaster] getName] && [dict get $locations $name] eq [$inst getLocation]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# The clock buffers take their places before repair, which then times the
# clock as it will be built.
legalize

# repair
# The margins are small, since these parasitics are the extracted ones that
# sign-off also reads. Hold keeps 6 ps, since flat timing of the slice reads
# hold inside a bank 4 to 6 ps worse than the bank alone.
set eco_slew_margin 10
set eco_setup_margin 5
set eco_hold_margin 6
repair_design -slew_margin $eco_slew_margin
legalize

# Repair buffers placed along a net's straight line over a macro are moved
# into a channel, and a net from there to a load in another channel gets a
# detour buffer in the row channel, as at the route stage. Transitions are
# then repaired again on the detoured nets.
source flow/stages/detours.tcl
if {[add_detours BUFx4f_ASAP7_75t_[dict get $vt_tags [lindex $vts 0]] $clock_root_buffer] > 0} {
  legalize
  repair_design -slew_margin $eco_slew_margin
  legalize
}
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp -verbose
repair_timing -hold -hold_margin $eco_hold_margin
legalize

# Buffers that repair put over a macro move to the nearest free site, so hold
# is repaired once more where that moved a path.
repair_timing -hold -hold_margin $eco_hold_margin
legalize
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
check_placement -verbose

# new, resized, moved, rewired and removed cells
set added {}
set resized {}
set moved {}
set rewired {}
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set pairs [pin_nets $inst]
  if {![dict exists $masters $name]} {
    dict set added $name 1
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    dict set resized $name 1
  } elseif {[dict get $locations $name] ne [$inst getLocation]} {
    dict set moved $name 1
  } elseif {[dict get $cell_nets $name] ne $pairs} {
    # only the nets of the pins that changed
    dict set rewired $name 1
    set before [dict get $cell_nets $name]
    set changed {}
    dict for {pin net_name} $pairs {
      if {![dict exists $before $pin] || [dict get $before $pin] ne $net_name} {
        lappend changed $pin $net_name
      }
    }
    dict for {pin net_name} $before {
      if {![dict exists $pairs $pin] || [dict get $pairs $pin] ne $net_name} {
        lappend changed $pin $net_name
      }
    }
    set pairs $changed
  } else {
    continue
  }
  if {[dict exists $cell_nets $name] && ![dict exists $rewired $name]} {
    lappend pairs {*}[dict get $cell_nets $name]
  }
  foreach {pin net_name} $pairs {
    set net [$block findNet $net_name]
    if {$net ne "NULL"} {
      dict set touched $net_name $net
    }
  }
}
set removed {}
dict for {name pairs} $cell_nets {
  if {[$block findInst $name] eq "NULL"} {
    dict set removed $name [dict get $masters $name]
    foreach {pin net_name} $pairs {
      set net [$block findNet $net_name]
      if {$net ne "NULL"} {
        dict set touched $net_name $net
      }
    }
  }
}
puts "eco: [dict size $added] cells added, [dict size $resized] resized, [dict size $moved] moved, [dict size $rewired] rewired, [dict size $removed] removed, [dict size $touched] nets touched"

dict for {name net} $marked {
  dict set touched $name $net
}

# new global routes
# The detailed router lays only the touched nets again, and every other net
# keeps its wires. The guides come from a global route of every net with
# every signal wire taken out in this session, as at the route stage, and go
# to a guide file beside the database. A global route on the routed
# database counts every wire left as used, and in the first attempt of run
# r38 it took the touched nets round the full channels: the clock root's net
# grew from 61 to 233 um and a repeated data net to 291 um, with transitions
# up to 623 ps.
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
write_db $build_dir/${eco_target}_grt.odb
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -congestion_report_file $report.congestion.rpt -congestion_iterations 20 -allow_congestion -verbose
write_guides $build_dir/${eco_target}_grt.guide

# changes
set output [open $report.changes.rpt w]
puts $output "router markers before: $markers on [dict size $marked] signal nets"
puts $output "slew violations before: $slews_before"
puts $output "register clock pins over $clock_pin_bound ps at TT before: [llength $slow_clock_pins]"
puts $output "cells added: [dict size $added]"
puts $output "cells resized: [dict size $resized]"
puts $output "cells moved: [dict size $moved]"
puts $output "cells rewired: [dict size $rewired]"
puts $output "cells removed: [dict size $removed]"
puts $output "nets routed again: [dict size $touched]"
foreach name [dict keys $added] {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts $output [format "added %s %s at %.3f %.3f" $name [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
foreach name [dict keys $resized] {
  puts $output "resized $name [dict get $masters $name] -> [[[$block findInst $name] getMaster] getName]"
}
foreach name [dict keys $moved] {
  lassign [dict get $locations $name] x1 y1
  lassign [[$block findInst $name] getLocation] x2 y2
  puts $output [format "moved %s from %.3f %.3f to %.3f %.3f" $name \
    [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}]]
}
foreach name [dict keys $rewired] {
  puts $output "rewired $name"
}
dict for {name master} $removed {
  puts $output "removed $name $master"
}
close $output

# detailed route
# Each attempt runs in a session of its own from the database as written
# (flow/stages/eco_detail.tcl). The final stage extracts the new wires and
# reports the timing, transitions and clock pins that the ECO leaves.
source flow/stages/eco_detail_run.tcl
set attempts [route_eco $build_dir/${eco_target}_grt.odb $build_dir/$eco_target.odb $report]
puts "eco: routed in $attempts attempt(s)"

