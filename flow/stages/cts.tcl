source flow/common.tcl
set clock_cluster_diameter 50
if {[file exists flow/$design/clock.tcl]} {
  source flow/$design/clock.tcl
}
source flow/stages/clock_report.tcl
set_thread_count $threads
file mkdir $build_dir/reports

read_libraries $repair_corners
read_db $build_dir/3_place.odb
read_constraints $sdc_files
source $platform/setRC.tcl
if {[info exists clock_wire_layer]} {
  set_wire_rc -clock -layer $clock_wire_layer
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_clock_layer
set_dont_use $dont_use
set block [ord::get_db_block]

# macro clock pins off the tree
# The tree builder would balance the macros against the flip-flops, and it
# gave the 11 macros of a bank two leaf buffers between them. They are taken
# off the clock net here and get a tree of their own once the registers'
# tree is built.
set clock [lindex [all_clocks] 0]
set clock_net [[$block findBTerm [get_full_name [lindex [get_property $clock sources] 0]]] getNet]
set macro_pins {}
set clock_trunk flow/$design/clock_trunk.tcl
if {[info exists macro_clock_lead] || [file exists $clock_trunk]} {
  foreach iterm [$clock_net getITerms] {
    if {[[$iterm getInst] isBlock]} {
      lappend macro_pins $iterm
      $iterm disconnect
    }
  }
}

# clock port buffer
# A level that names clock_port_buffer gets one at its clock pin, which takes
# every remaining sink onto net clock_port. Without it the port itself drove
# the 58 um from the bank's south edge to both root buffers above the tag
# macro, and clkbuf_0_clk/A read 159 ps of transition at SS (run r23).
if {[info exists clock_port_buffer]} {
  set clock_bterm [$block findBTerm [$clock_net getName]]
  if {$clock_bterm eq "NULL"} {
    set clock_bterm [lindex [$clock_net getBTerms] 0]
  }
  set pin_box [$clock_bterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set core [$block getCoreArea]
  set port_dbu [$block getDbUnitsPerMicron]
  set pin_x [expr {max([$core xMin], min($pin_x, [$core xMax] - 2 * $port_dbu))}]
  set pin_y [expr {max([$core yMin], min($pin_y, [$core yMax] - 2 * $port_dbu))}]
  set port_net [odb::dbNet_create $block clock_port]
  $port_net setSigType CLOCK
  foreach iterm [$clock_net getITerms] {
    $iterm disconnect
    $iterm connect $port_net
  }
  set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_port_buffer] clock_port_buffer]
  $port_buffer setLocation $pin_x $pin_y
  $port_buffer setPlacementStatus PLACED
  [$port_buffer findITerm A] connect $clock_net
  [$port_buffer findITerm Y] connect $port_net
  detailed_placement
  puts "cts: clock port buffer $clock_port_buffer at ([expr {double($pin_x) / $port_dbu}], [expr {double($pin_y) / $port_dbu}]) um drives [llength [$port_net getITerms]] pins"
}

# clock gates by pin channel
if {$macro_detours} {
  source flow/stages/clock_gates.tcl
  detailed_placement
}

# register tree
# The tree's nets get no double spacing. With it, the global router spent
# round after round taking the rule off one clock net at a time.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets \
  -apply_ndr none
set_propagated_clock [all_clocks]

# scan chains by gate copy
# The chains were stitched at placement by the original clock gates. Behind
# the copies, neighbours of one gate sat on different trees, and their shift
# paths missed hold by up to 74 ps with global-route parasitics.
if {$macro_detours} {
  set scan_restitch 1
  source flow/stages/scan_stitch.tcl
}
estimate_parasitics -placement

# A level with a clock trunk of its own builds it here, and hangs its
# macros' clock pins on it.
if {[file exists $clock_trunk]} {
  source $clock_trunk
}

# macro tree
# Macro clock pins within macro_clock_cluster of each other share a leaf
# buffer, and a root buffer at the centre drives the leaves. The root's input
# starts on the clock port's net and steps down the register tree while that
# brings the macros' lead nearer the plan.
if {[llength $macro_pins] > 0 && ![file exists $clock_trunk]} {
  set dbu [$block getDbUnitsPerMicron]
  set clusters {}
  foreach iterm $macro_pins {
    lassign [$iterm getAvgXY] found x y
    set joined 0
    for {set index 0} {$index < [llength $clusters]} {incr index} {
      lassign [lindex $clusters $index 0] first_x first_y
      if {abs($x - $first_x) + abs($y - $first_y) <= $macro_clock_cluster * $dbu} {
        lset clusters $index [concat [lindex $clusters $index] [list [list $x $y $iterm]]]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend clusters [list [list $x $y $iterm]]
    }
  }

  proc center {points} {
    set x 0
    set y 0
    foreach point $points {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
  }

  proc clock_buffer {master name location input output} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $inst
  }

  # The leaves on each side of their centre hang on a branch buffer of their
  # own. A root that drove every leaf along the row channel left 137 ps of
  # transition at the leaves at SS. No buffer takes the name of a net, since
  # sign-off then read the net's parasitics as partial.
  set leaves [lmap cluster $clusters {center $cluster}]
  set center [center $leaves]
  set sides {}
  foreach location $leaves cluster $clusters {
    set side [expr {[lindex $location 0] < [lindex $center 0] ? "west" : "east"}]
    dict lappend sides $side [list $location $cluster]
  }
  set macro_net [odb::dbNet_create $block macro_clock]
  $macro_net setSigType CLOCK
  set number 0
  dict for {side members} $sides {
    set branch_net [odb::dbNet_create $block macro_clock_$side]
    $branch_net setSigType CLOCK
    set location [center [lmap member $members {lindex $member 0}]]
    clock_buffer $clock_root_buffer macro_clock_branch_$side $location $macro_net $branch_net
    foreach member $members {
      lassign $member location cluster
      set leaf_net [odb::dbNet_create $block macro_clock_$number]
      $leaf_net setSigType CLOCK
      clock_buffer $macro_clock_buffer macro_clock_leaf_$number $location $branch_net $leaf_net
      foreach point $cluster {
        [lindex $point 2] connect $leaf_net
      }
      incr number
    }
  }
  set macro_root [clock_buffer $clock_root_buffer macro_clock_root $center $clock_net $macro_net]
  puts "cts: macro tree of [dict size $sides] branch and [llength $clusters] leaf buffers for [llength $macro_pins] macro clock pins"
  estimate_parasitics -placement

  set corner [lindex $repair_corners 0]
  proc macro_lead {corner} {
    set means {}
    dict for {key values} [clock_latencies] {
      lassign [split $key ,] kind found
      if {$found eq $corner} {
        dict set means $kind [expr {[tcl::mathop::+ {*}[lmap value $values {lindex $value 0}]] / [llength $values]}]
      }
    }
    expr {[dict get $means flops] - [dict get $means macros]}
  }

  # Each step moves the root's input one level down the register tree, to the
  # output of the tree buffer nearest the macros' centre, while that brings
  # the lead nearer the plan.
  set lead [macro_lead $corner]
  set tap $clock_net
  puts [format "cts: macros lead the flip-flops by %.1f ps from net %s" $lead [$tap getName]]
  while {$lead > $macro_clock_lead} {
    set next NULL
    set nearest {}
    foreach iterm [$tap getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || $inst eq $macro_root || [lsearch -exact $clock_buffers [[$inst getMaster] getName]] < 0} {
        continue
      }
      lassign [$inst getLocation] inst_x inst_y
      set distance [expr {abs($inst_x - [lindex $center 0]) + abs($inst_y - [lindex $center 1])}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set next [[$inst findITerm Y] getNet]
      }
    }
    if {$next eq "NULL"} {
      break
    }
    [$macro_root findITerm A] disconnect
    [$macro_root findITerm A] connect $next
    estimate_parasitics -placement
    set new_lead [macro_lead $corner]
    puts [format "cts: macros lead by %.1f ps from net %s" $new_lead [$next getName]]
    if {abs($new_lead - $macro_clock_lead) >= abs($lead - $macro_clock_lead)} {
      [$macro_root findITerm A] disconnect
      [$macro_root findITerm A] connect $tap
      estimate_parasitics -placement
      break
    }
    set tap $next
    set lead $new_lead
  }
  puts [format "cts: macro tree hangs on net %s, lead %.1f ps at %s, planned %.1f ps" [$tap getName] [macro_lead $corner] $corner $macro_clock_lead]
}
if {$macro_detours} {
  source flow/stages/detours.tcl
  add_detours BUFx4f_ASAP7_75t_[dict get $vt_tags [lindex $vts 0]] $clock_root_buffer
}
detailed_placement
estimate_parasitics -placement
report_clock_tree $build_dir/reports/cts.clock.rpt

# timing repair against the built tree
# The constraints are read again with the tree in place, so that the port
# delays count from the registers' mean clock arrival. The scan enable is left
# free, which times the shift paths at the mesh clock and gets them hold
# repair.
set ::clock_tree_built 1
read_constraints $sdc_files
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports $scan_enable_port]
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -format full_clock_expanded -digits 1 > $build_dir/reports/cts_tree.setup.rpt
report_checks -path_delay min -format full_clock_expanded -digits 1 > $build_dir/reports/cts_tree.hold.rpt
write_db $build_dir/4_1_clock_tree.odb

# REPAIR_TNS limits setup repair to that percentage of the failing
# endpoints, and REPAIR_ITERATIONS to that many moves, so that a trial ends
# in time. At the slice every move updates the timing of about 110,000 tags,
# a few seconds each, since the tree's branches split the paths for
# reconvergence pessimism.
set repair_limits {}
if {[info exists ::env(REPAIR_TNS)]} {
  lappend repair_limits -repair_tns $::env(REPAIR_TNS)
}
if {[info exists ::env(REPAIR_ITERATIONS)]} {
  lappend repair_limits -max_iterations $::env(REPAIR_ITERATIONS)
}
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -verbose {*}$repair_limits
repair_timing -hold -hold_margin $hold_margin
if {$macro_detours} {
  add_detours BUFx4f_ASAP7_75t_[dict get $vt_tags [lindex $vts 0]] $clock_root_buffer
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# reports
set report $build_dir/reports/cts
report_clock_tree $report.clock.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $report.setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $report.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_corner_slack
report_design_area

write_db $build_dir/4_cts.odb
