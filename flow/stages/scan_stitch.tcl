set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set port_buffer BUFx4f_ASAP7_75t_[dict get $vt_tags [lindex $vts 0]]
if {![info exists scan_column_width]} {
  set scan_column_width 5.0
}
if {![info exists scan_restitch]} {
  set scan_restitch 0
}

proc single_input_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT {incr inputs}
      OUTPUT {incr outputs}
    }
  }
  expr {$inputs == 1 && $outputs == 1}
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc pin_center {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Port nets are held against repair, so the hold is lifted while a pin moves.
proc attach {iterm net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

proc detach {iterm} {
  set net [$iterm getNet]
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch $held
}

proc new_buffer {name master location} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

# scan flip-flops
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    lappend flops $inst
  }
}

# free chain ports
# A scan input that reaches no load, through port buffers, and a scan output
# that a tie cell drives, through port buffers, belong to one of this level's
# own chains. Ports that pass a chain to a block are left alone.
set chain_inputs {}
set chain_outputs {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    while {[llength [$net getITerms]] == 1 && [single_input_cell [[lindex [$net getITerms] 0] getInst]]} {
      set net [[output_iterm [[lindex [$net getITerms] 0] getInst]] getNet]
    }
    if {$net eq "NULL"} {
      error "scan: the buffer of [$bterm getName] drives nothing"
    }
    if {[llength [$net getITerms]] == 0 || ([llength [$net getITerms]] == 1 && [driver_iterm $net] ne "NULL")} {
      dict set chain_inputs $index [list $bterm $net]
    }
  } elseif {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
    set driver [driver_iterm $net]
    set last_net $net
    while {$driver ne "NULL" && [single_input_cell [$driver getInst]]} {
      set last_net [[input_iterm [$driver getInst]] getNet]
      set driver [driver_iterm $last_net]
    }
    if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      dict set chain_outputs $index [list $bterm $net $driver]
    }
  }
}

# chains stitched before
# A restitch keeps, for each of the level's own chains, the net that feeds its
# first SI and the cell input that takes its last QN towards scan_out.
proc scan_load {net} {
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [$inst findITerm QN] ne "NULL"} {
        return $iterm
      }
      if {[single_input_cell $inst]} {
        lappend nets [[output_iterm $inst] getNet]
      }
    }
  }
  return NULL
}

proc chain_tail {bterm} {
  set hop NULL
  set driver [driver_iterm [$bterm getNet]]
  while {$driver ne "NULL" && [single_input_cell [$driver getInst]]} {
    set hop [input_iterm [$driver getInst]]
    set driver [driver_iterm [$hop getNet]]
  }
  if {$hop eq "NULL" || $driver eq "NULL" || [[$driver getMTerm] getName] ne "QN"} {
    return NULL
  }
  return $hop
}

if {$scan_restitch} {
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
      set first [scan_load [$bterm getNet]]
      if {$first ne "NULL"} {
        dict set chain_inputs $index [list $bterm [$first getNet]]
      }
    } elseif {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
      set tail [chain_tail $bterm]
      if {$tail ne "NULL"} {
        dict set chain_outputs $index [list $bterm $tail]
      }
    }
  }
}
set chain_ports [lsort -integer [dict keys $chain_inputs]]
if {$chain_ports ne [lsort -integer [dict keys $chain_outputs]] || [llength $chain_ports] == 0} {
  error "scan: chain inputs [dict keys $chain_inputs] and chain outputs [dict keys $chain_outputs] do not pair"
}
set chain_count [llength $chain_ports]
set by_pin [lsort -integer -index 1 [lmap index $chain_ports {
  list $index [lindex [pin_center [lindex [dict get $chain_inputs $index] 0]] 0]
}]]

# chain ends
# A flip-flop whose D comes straight from an input port, through buffers and
# inverters, may be the first stage of a synchronizer. None of them ends a
# chain, since a synchronizer's first stage must feed its second stage alone.
set no_end {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set nets [list [$bterm getNet]]
  set seen {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net] || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "D" && [$inst findITerm SI] ne "NULL"} {
        dict set no_end $inst 1
      } elseif {[single_input_cell $inst] && [[output_iterm $inst] getNet] ne "NULL"} {
        lappend nets [[output_iterm $inst] getNet]
      }
    }
  }
}

# order by clock gate and location
# Neighbours on a chain share a clock gate, so that they will mostly share a
# leaf of the clock tree and their shift paths need few hold buffers. Gates
# follow each other from west to east, each one snaking through columns of
# its own, and the whole order is cut into equal chains.
proc snake {items column} {
  set west [tcl::mathfunc::min {*}[lmap item $items {lindex $item 0}]]
  set columns {}
  foreach item $items {
    dict lappend columns [expr {([lindex $item 0] - $west) / $column}] $item
  }
  set order {}
  set upward 1
  foreach number [lsort -integer [dict keys $columns]] {
    set cells [lsort -integer -index 1 [dict get $columns $number]]
    if {!$upward} {
      set cells [lreverse $cells]
    }
    lappend order {*}$cells
    set upward [expr {!$upward}]
  }
  return $order
}

# The gate is the clock gate, or the clock port, at the root of the flop's
# branch of the tree.
proc clock_gate {inst} {
  set gate [driver_iterm [[$inst findITerm CLK] getNet]]
  while {$gate ne "NULL" && [single_input_cell [$gate getInst]]} {
    set gate [driver_iterm [[input_iterm [$gate getInst]] getNet]]
  }
  expr {$gate eq "NULL" ? "" : [[$gate getInst] getName]}
}

set ordered {}
if {$scan_restitch} {
  # A restitch once the clock gates have their copies keeps the order of the
  # chains as the placer saw them, and regroups it by gate copy. A gate
  # follows the gate before it by the mean of its flops' old positions.
  set old {}
  foreach pair $by_pin {
    set si [scan_load [lindex [dict get $chain_inputs [lindex $pair 0]] 1]]
    while {$si ne "NULL"} {
      set flop [$si getInst]
      if {[dict exists $old $flop]} {
        error "scan: chain [lindex $pair 0] loops at [$flop getName]"
      }
      dict set old $flop [dict size $old]
      set si [scan_load [[$flop findITerm QN] getNet]]
    }
  }
  if {[dict size $old] != [llength $flops]} {
    error "scan: [dict size $old] of [llength $flops] scan flip-flops found on the chains"
  }
  set groups {}
  dict for {flop position} $old {
    dict lappend groups [clock_gate $flop] [list $position $flop]
  }
  set by_position {}
  dict for {gate items} $groups {
    lappend by_position [list [expr {double([tcl::mathop::+ {*}[lmap item $items {lindex $item 0}]]) / [llength $items]}] $gate]
  }
  foreach pair [lsort -real -index 0 $by_position] {
    foreach item [dict get $groups [lindex $pair 1]] {
      lappend ordered [lindex $item 1]
    }
  }
} else {
  set domains {}
  foreach inst $flops {
    set box [$inst getBBox]
    dict lappend domains [clock_gate $inst] [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  }
  set by_center {}
  dict for {domain items} $domains {
    set x [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 0}]] / [llength $items]}]
    lappend by_center [list $x $domain]
  }
  set column [expr {round($scan_column_width * $dbu)}]
  foreach pair [lsort -integer -index 0 $by_center] {
    foreach item [snake [dict get $domains [lindex $pair 1]] $column] {
      lappend ordered [lindex $item 2]
    }
  }
}

set total [llength $ordered]
set chains {}
set number 0
foreach pair $by_pin {
  set index [lindex $pair 0]
  set order [lrange $ordered [expr {$number * $total / $chain_count}] [expr {($number + 1) * $total / $chain_count - 1}]]
  incr number

  # the last flop that may end the chain goes to its end
  for {set end [expr {[llength $order] - 1}]} {$end >= 0} {incr end -1} {
    if {![dict exists $no_end [lindex $order $end]]} {
      break
    }
  }
  if {$end < 0} {
    error "scan: chain $index has no flop that may end it"
  }
  set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]
  dict set chains $index $order
}

# stitching
# SDFH has only QN, so each flop passes the inverse of its scan data on. A
# restitch frees every scan input first.
set freed {}
if {$scan_restitch} {
  foreach flop $flops {
    set si [$flop findITerm SI]
    if {[$si getNet] ne "NULL"} {
      dict set freed [[$si getNet] getName] 1
      detach $si
    }
  }
}
set ties {}
foreach index $chain_ports {
  set order [dict get $chains $index]
  lassign [dict get $chain_inputs $index] in_bterm in_net
  if {!$scan_restitch && [llength [$in_net getITerms]] == 0} {
    set buffer [new_buffer scan_in_buffer_$index [$db findMaster $port_buffer] [pin_center $in_bterm]]
    attach [$buffer findITerm A] $in_net
    set in_net [odb::dbNet_create $block scan_in_$index]
    [$buffer findITerm Y] connect $in_net
  }
  set previous $in_net
  foreach flop $order {
    set si [$flop findITerm SI]
    if {[$si getNet] ne "NULL"} {
      detach $si
    }
    attach $si $previous
    set previous [[$flop findITerm QN] getNet]
  }

  if {$scan_restitch} {
    set hop [lindex [dict get $chain_outputs $index] 1]
    dict set freed [[$hop getNet] getName] 1
    detach $hop
    attach $hop $previous
    continue
  }

  # Synthesis may leave all tied scan outputs on one net, so each port gets a
  # net of its own before its buffer is added.
  lassign [dict get $chain_outputs $index] out_bterm out_net driver
  set tie [$driver getInst]
  set tie_net [$driver getNet]
  dict set ties $tie 1
  if {[llength [$out_net getBTerms]] > 1} {
    set held [$out_net isDoNotTouch]
    $out_net setDoNotTouch 0
    $out_bterm disconnect
    $out_net setDoNotTouch $held
    set out_net [odb::dbNet_create $block [$out_bterm getName]_port]
    $out_bterm connect $out_net
    $out_net setDoNotTouch $held
  }
  set out_driver [driver_iterm $out_net]
  if {$out_driver eq "NULL" || [$out_driver getInst] eq $tie} {
    if {$out_driver ne "NULL"} {
      detach $out_driver
    }
    set buffer [new_buffer scan_out_buffer_$index [$db findMaster $port_buffer] [pin_center $out_bterm]]
    attach [$buffer findITerm Y] $out_net
    attach [$buffer findITerm A] $previous
  } else {
    foreach iterm [$tie_net getITerms] {
      if {$iterm ne $driver} {
        detach $iterm
        attach $iterm $previous
      }
    }
  }
}

# ties that no longer drive anything
foreach tie [dict keys $ties] {
  set net [[output_iterm $tie] getNet]
  if {$net eq "NULL"} {
    odb::dbInst_destroy $tie
  } elseif {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

# buffers of the old chains that now drive nothing
set removed 0
set names [dict keys $freed]
while {[llength $names] > 0} {
  set names [lassign $names name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
  set driver [driver_iterm $net]
  if {$loads > 0 || $driver eq "NULL" || ![single_input_cell [$driver getInst]]} {
    continue
  }
  set input [[input_iterm [$driver getInst]] getNet]
  odb::dbInst_destroy [$driver getInst]
  odb::dbNet_destroy $net
  incr removed
  if {$input ne "NULL"} {
    lappend names [$input getName]
  }
}
if {$scan_restitch} {
  puts "scan: chains restitched by clock gate, $removed buffers of the old chains removed"
}

# chain order for the shift simulation
# Position 0 is next to scan_in. A flop holds the bit shifted in, inverted
# when its position is odd, and scan_out gives the last flop's QN.
set file [open $build_dir/scan_chains.tsv w]
puts $file "chain\tposition\tinstance\tinverted"
set lengths {}
foreach index $chain_ports {
  set position 0
  foreach flop [dict get $chains $index] {
    puts $file "$index\t$position\t[string map {\\ {}} [$flop getName]]\t[expr {$position % 2}]"
    incr position
  }
  lappend lengths [llength [dict get $chains $index]]
}
close $file
puts "scan: $chain_count chains of [join $lengths {, }] flops through $total scan flip-flops, order in $build_dir/scan_chains.tsv"
