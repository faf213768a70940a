source flow/common.tcl
if {[file exists flow/$design/clock.tcl]} {
  source flow/$design/clock.tcl
}
source flow/stages/clock_report.tcl
source flow/b0/common.tcl
set_thread_count $threads
file mkdir $build_dir/reports

# ECO rounds
# The first round reads the level's A0 database and its extraction. A second
# round reads the first round's routed and extracted database (ECO_SOURCE,
# a path without its extension) and repairs what the first round's new nets
# left, since those were judged on placement estimates: the first round of
# run r40 left setup -41.6 ps at SS and 75 pins over 75 ps on nets that it
# had routed again. ECO_TARGET names the database for the detailed route and
# ECO_REPORT the report. Each round's report counts its own changes against
# the database that it read.
set eco_source $a0_dir/6_final
set eco_target 6_1_eco_grt
set report $build_dir/reports/eco
if {[info exists ::env(ECO_SOURCE)]} {
  set eco_source $::env(ECO_SOURCE)
  set eco_target $::env(ECO_TARGET)
  set report $build_dir/reports/$::env(ECO_REPORT)
}

read_libraries $repair_corners
read_db $eco_source.odb

# read_db drops the libraries read before it, and the A0 database holds no
# SLVT cells, so their LEF is read again.
set libraries [lmap library [[ord::get_db] getLibs] {$library getName}]
foreach lef [cell_lefs $vts] {
  if {[file rootname [file tail $lef]] ni $libraries} {
    read_lef -library $lef
  }
}
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_clock_layer
set_dont_use $dont_use
set block [ord::get_db_block]

# A0 parasitics and the B0 constraints
# The scan enable stays free, as at the A0 route stage, so that shift paths
# get their hold repair too.
foreach corner $repair_corners {
  read_spef -corner $corner $eco_source.spef
}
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

puts "eco: $eco_source against the B0 figures"
report_corner_slack
report_hold_misses
set slews_before [slew_violations]
puts "eco: $slews_before slew violations"
set corner_slack_before {}
foreach name [sta::scenes] {
  set scene [sta::find_scene $name]
  dict set corner_slack_before $name [list [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
}

# frozen clock tree
# Every clock net and every buffer that drives one is kept out of repair.
# Registers and clock gates keep their cells, since a larger one can move in
# legalization and take its clock pin's wire with it. The first trial resized
# 94 scan flip-flops for transitions and moved 30 of them.
set clock_nets 0
set clock_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set_dont_touch [get_nets [$net getName]]
  incr clock_nets
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && ![string match ICG* [[$inst getMaster] getName]]} {
      set_dont_touch [get_cells [$inst getName]]
      incr clock_buffers
    }
  }
}
set_dont_use [concat $dont_use {*DFF*_ASAP7* SDF*_ASAP7* DHL*_ASAP7* DLL*_ASAP7* ICG*_ASAP7*}]
puts "eco: $clock_nets clock nets and $clock_buffers clock buffers kept"

# A0 state
set masters {}
set locations {}
set a0_cells 0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type eq "CORE_SPACER"} {
    continue
  }
  if {[string match CORE* $type] && $type ne "CORE_WELLTAP"} {
    incr a0_cells
  }
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set locations [$inst getName] [$inst getLocation]
}
set a0_instances [dict size $masters]

# router markers of the round before
# A second round reads the markers that the first round's route left
# (ECO_MARKERS) and routes their signal nets again. Unlike the A0 stage, it
# leaves the global router's capacity at the macros alone, since the B0
# markers of run r40 stand in the mouth of the pin channel between the
# column 3 data macros, above the check macro, which every net into that
# channel passes. Trial second rounds on r40 held 211 violations there
# after ten passes with the mouth left open and 257 with it closed (run
# r43).
set marked {}
set markers 0
if {[info exists ::env(ECO_MARKERS)]} {
  set input [open $build_dir/reports/$::env(ECO_MARKERS)]
  foreach line [split [read $input] \n] {
    if {[string match "*violation type:*" $line]} {
      incr markers
    }
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
          dict set marked $name $net
        }
      }
    }
  }
  close $input
  puts "eco: $markers router markers of the round before, on [dict size $marked] signal nets"
}

# repair
# The fill goes first, so that new and larger cells find room. Buffer
# removal, pin swaps and gate clones are left out, since B0 may only add,
# resize and swap cells. Setup repair may swap Vt, and hold repair must
# keep the setup margin.
remove_fillers
set_routing_adjustment $routing_adjustment
if {[file exists flow/$design/route.tcl]} {
  source flow/$design/route.tcl
}
# Nets that the ECO changes are estimated from their placement. Every other
# net keeps its extracted parasitics. The global route follows the edits.
est::set_parasitics_src placement
set eco_setup_margin 2
set eco_hold_margin 2

# Only added and changed cells move in legalization.
proc b0_legalize {} {
  global masters
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

repair_design -slew_margin 10
# Repeaters that repair put along a net's straight line over a macro are
# legalized into a channel, and a net from there to a load in another
# channel gets a detour buffer in the row channel, as at the A0 stages;
# transitions are then repaired again. Without this, the B0 route of run
# r34's bank put 1,434 of its 1,499 markers after pass 5 on M4, shorts with
# the data macros' obstructions and the supply straps in the data row. Clock
# nets are frozen, so they get no detour.
if {$macro_detours} {
  b0_legalize
  source flow/stages/detours.tcl
  if {[add_detours BUFx4f_ASAP7_75t_[dict get $vt_tags [lindex $vts 0]] {}] > 0} {
    b0_legalize
    repair_design -slew_margin 10
  }
}
set repair_limits {}
if {[info exists ::env(REPAIR_TNS)]} {
  lappend repair_limits -repair_tns $::env(REPAIR_TNS)
}
if {[info exists ::env(REPAIR_ITERATIONS)]} {
  lappend repair_limits -max_iterations $::env(REPAIR_ITERATIONS)
}
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose {*}$repair_limits
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal

b0_legalize
check_placement -verbose

# changes
# A swap keeps the cell's size and function and changes its Vt (the
# master's suffix). A swapped cell's pins lie where they were, so its nets
# keep their global route.
proc vt_base {master} {
  regsub {_ASAP7_75t_(SL|L|R)$} $master {} base
  return $base
}
set added {}
set resized {}
set swapped {}
set moved {}
set removed {}
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  set rewire 0
  if {![dict exists $masters $name]} {
    dict set added $name $master
    set rewire 1
  } else {
    set before [dict get $masters $name]
    if {$before ne $master && [vt_base $before] eq [vt_base $master]} {
      dict set swapped $name "$before $master"
    } elseif {$before ne $master} {
      dict set resized $name "$before $master"
      set rewire 1
    }
    if {[dict get $locations $name] ne [$inst getLocation]} {
      dict set moved $name "[dict get $locations $name] [$inst getLocation]"
      set rewire 1
    }
  }
  if {!$rewire} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach name [dict keys $masters] {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed $name
  }
}
puts "eco: [dict size $added] added, [dict size $resized] resized, [dict size $swapped] swapped, [dict size $moved] moved, [llength $removed] removed, [dict size $touched] nets routed again globally"

# global route of the touched nets
# Registers keep their cells, so no change may touch a clock net.
foreach net [dict values $touched] {
  if {[$net getSigType] eq "CLOCK"} {
    error "eco: a change touches clock net [$net getName]"
  }
}
dict for {name net} $marked {
  dict set touched $name $net
}
# The wires of the touched nets are removed, and the rest keep theirs, so
# that the detailed router routes only these nets again. Their guides come
# from a global route of every net with every signal wire taken out in this
# session, as at the A0 ECO stage. Started before repair (run r37), the
# incremental route laid 227 of the nets over the data macros on M2 to M4,
# inside their obstructions, and the detailed router ended with 1,122 shorts
# there.
set destroyed 0
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco: wires of $destroyed touched nets removed"
write_db $build_dir/$eco_target.odb
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -congestion_report_file $report.congestion.rpt -congestion_iterations 20 -allow_congestion
write_guides $build_dir/$eco_target.guide

# hold buffers and cell area
# Hold buffers are the cells that hold repair names hold*, from A0 and B0.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set b0_hold_area 0.0
set b0_hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    if {[dict exists $added [$inst getName]]} {
      set b0_hold_area [expr {$b0_hold_area + $area}]
      incr b0_hold_count
    }
  }
}

# change report
set output [open $report.changes.rpt w]
puts $output "start: $eco_source.odb, $a0_instances instances without fill, $a0_cells of them cells without taps"
puts $output "clock nets kept: $clock_nets, clock buffers kept: $clock_buffers"
dict for {name slack} $corner_slack_before {
  puts $output [format "slack before, %s: setup %.1f ps, hold %.1f ps (B0 constraints, extracted parasitics of the start)" $name {*}$slack]
}
puts $output "slew violations before: $slews_before"
puts $output "added: [dict size $added]"
puts $output "resized: [dict size $resized]"
puts $output "swapped: [dict size $swapped]"
puts $output "moved: [dict size $moved] ([format %.2f [expr {100.0 * [dict size $moved] / $a0_cells}]]% of $a0_cells cells)"
puts $output "removed: [llength $removed]"
puts $output "nets routed again globally: [dict size $touched]"
puts $output [format "hold buffers: %d (%d added in B0), %.1f um2 (%.1f um2 in B0) of %.1f um2 of cells, %.2f%%" \
  $hold_count $b0_hold_count $hold_area $b0_hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}]]
foreach {name master} $added {
  puts $output "added $name $master"
}
foreach {name change} $resized {
  puts $output "resized $name [join $change { -> }]"
}
foreach {name change} $swapped {
  puts $output "swapped $name [join $change { -> }]"
}
foreach {name change} $moved {
  puts $output "moved $name $change"
}
foreach name $removed {
  puts $output "removed $name"
}
close $output
report_design_area
