# The register tree is already built from the clock port, with the banks'
# clock pins taken off the clock net.
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set core [$block getCoreArea]

# bank insertion delay, from the bank's timing view
set insertion {}
foreach corner $repair_corners {
  dict set insertion $corner [view_insertion [lindex $blocks 0] $corner]
  puts [format "clock trunk: bank insertion %.1f ps at %s" [dict get $insertion $corner] $corner]
}

proc snapped {x y} {
  global core site_width row_height
  list [expr {[$core xMin] + round(($x - [$core xMin]) / double($site_width)) * $site_width}] \
    [expr {[$core yMin] + round(($y - [$core yMin]) / double($row_height)) * $row_height}]
}

proc trunk_buffer {master name location input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation {*}[snapped {*}$location]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  return $net
}

proc bank_lead {corner} {
  set means {}
  dict for {key values} [clock_latencies] {
    lassign [split $key ,] kind found
    if {$found eq $corner} {
      dict set means $kind [expr {[tcl::mathop::+ {*}[lmap value $values {lindex $value 0}]] / [llength $values]}]
    }
  }
  expr {[dict get $means flops] - [dict get $means macros]}
}

# spine and columns
set south_top [$core yMin]
set north_bottom [$core yMax]
set column_pins {}
foreach iterm $macro_pins {
  set box [[$iterm getInst] getBBox]
  set middle_y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$middle_y < ([$core yMin] + [$core yMax]) / 2} {
    set south_top [expr {max($south_top, [$box yMax])}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
  set column_x [expr {([$box xMin] + [$box xMax]) / 2}]
  dict lappend column_pins $column_x $iterm
}
set spine_y [expr {($south_top + $north_bottom) / 2}]
set column_xs [lsort -integer [dict keys $column_pins]]
if {[llength $column_xs] != 4} {
  error "clock trunk: banks stand in [llength $column_xs] columns, expected 4"
}

# repeaters
# Clock net repair put buffers on the long wire from the pin to the tree's
# roots. The root chain takes that wire over, so they are removed, and the
# roots are taken off the net that the last of them drove.
proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}
set tree_net $clock_net
set repeaters 0
while {[llength [clock_loads $tree_net]] == 1} {
  set repeater [[lindex [clock_loads $tree_net] 0] getInst]
  if {![string match BUF* [[$repeater getMaster] getName]]} {
    break
  }
  set next [[$repeater findITerm Y] getNet]
  odb::dbInst_destroy $repeater
  if {$tree_net ne $clock_net} {
    odb::dbNet_destroy $tree_net
  }
  set tree_net $next
  incr repeaters
}
set tree_loads [clock_loads $tree_net]
foreach iterm $tree_loads {
  $iterm disconnect
}
if {$tree_net ne $clock_net} {
  odb::dbNet_destroy $tree_net
}
puts "clock trunk: $repeaters repeaters removed, [llength $tree_loads] tree roots"

# root up the middle channel
# Buffers stand at most 65 um apart from the clock pin to the spine's
# centre line, to hold the clock slew limit on M5.
set clock_bterm [lindex [$clock_net getBTerms] 0]
set pin_box [$clock_bterm getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {max([$pin_box yMax], [$core yMin])}]
set root_count [expr {int(ceil(($spine_y - $pin_y) / (65.0 * $dbu))) + 1}]
set net $clock_net
for {set index 0} {$index < $root_count} {incr index} {
  set y [expr {$pin_y + ($spine_y - $pin_y) * $index / ($root_count - 1)}]
  set net [trunk_buffer $clock_root_buffer clock_root_$index [list $pin_x $y] $net]
}
set spine_net $net

# delay lines
# The spine net feeds two delay lines, one to the register tree and one to
# the bank trunk. Each holds at least one buffer, which keeps the trunk and
# the tree's root apart, and its buffers stand one row apart beside the
# root, the register line above the spine's centre line and the bank line
# below it.
set delay_buffer [lindex $clock_buffers 0]
set register_net [odb::dbNet_create $block clock_registers]
$register_net setSigType CLOCK
foreach iterm $tree_loads {
  $iterm connect $register_net
}
set bank_net [odb::dbNet_create $block clock_banks]
$bank_net setSigType CLOCK
set lines {registers {} banks {}}

proc set_delay_line {name length} {
  global lines spine_net delay_buffer pin_x spine_y row_height
  set block [ord::get_db_block]
  set output_net [$block findNet clock_$name]
  foreach inst [dict get $lines $name] {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$output ne $output_net} {
      odb::dbNet_destroy $output
    }
  }
  set line {}
  set input $spine_net
  set direction [expr {$name eq "registers" ? 1 : -1}]
  for {set index 0} {$index < $length} {incr index} {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $delay_buffer] clock_${name}_delay_$index]
    $inst setLocation {*}[snapped $pin_x [expr {$spine_y + $direction * ($index + 1) * $row_height}]]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    if {$index == $length - 1} {
      set output $output_net
    } else {
      set output [odb::dbNet_create $block clock_${name}_delay_${index}_net]
      $output setSigType CLOCK
    }
    [$inst findITerm Y] connect $output
    set input $output
    lappend line $inst
  }
  dict set lines $name $line
  estimate_parasitics -placement
}

# bank trunk
# Each bank pin gets a buffer of its own in the spine, just clear of the
# bank's halo, since one buffer over two pins gave them 190 ps of slew.
set bank_buffer_offset [expr {round(([lindex $macro_halo 1] + 1.0) * $dbu)}]

# Two levels along the spine's centre line, a quarter and a half of the
# bank row from the root, then one buffer over each column, which feeds the
# clock pins of the column's north and south banks.
set column_inputs {}
set west [lrange $column_xs 0 1]
set east [lrange $column_xs 2 3]
foreach side {west east} {
  set pair [set $side]
  set half_x [expr {([lindex $pair 0] + [lindex $pair 1]) / 2}]
  set quarter_net [trunk_buffer $clock_root_buffer clock_trunk_${side}_0 [list [expr {($pin_x + $half_x) / 2}] $spine_y] $bank_net]
  set half_net [trunk_buffer $clock_root_buffer clock_trunk_${side}_1 [list $half_x $spine_y] $quarter_net]
  foreach column_x $pair {
    set number [lsearch -exact $column_xs $column_x]
    set column_net [trunk_buffer $clock_root_buffer clock_bank_column_$number [list $column_x $spine_y] $half_net]
    dict set column_inputs $number [list $half_net [$block findInst clock_bank_column_$number]]
    foreach iterm [dict get $column_pins $column_x] {
      lassign [$iterm getAvgXY] found x y
      set y [expr {$y < $spine_y ? $y + $bank_buffer_offset : $y - $bank_buffer_offset}]
      set pin_net [trunk_buffer $clock_root_buffer clock_[[$iterm getInst] getName] [list $x $y] $column_net]
      $iterm connect $pin_net
    }
  }
}

# line lengths
# With one buffer in each line, the line that must grow is the register line
# when the banks lead by less than their insertion, else the bank line. The
# delay of one buffer is measured from the first two lengths, the length is
# set from the lead still missing, and it is then corrected one buffer at a
# time while that brings the lead nearer the insertion.
set corner [lindex $repair_corners 0]
set target [dict get $insertion $corner]
set_delay_line banks 1
set_delay_line registers 1
set first_lead [bank_lead $corner]
set growing [expr {$first_lead < $target ? "registers" : "banks"}]
set sign [expr {$growing eq "registers" ? 1 : -1}]
set_delay_line $growing 2
set step [expr {$sign * ([bank_lead $corner] - $first_lead)}]
if {$step <= 0} {
  error "clock trunk: a delay buffer in the $growing line moves the lead by [format %.1f $step] ps"
}
set length [expr {max(1, 1 + round($sign * ($target - $first_lead) / $step))}]
set_delay_line $growing $length
set lead [bank_lead $corner]
puts [format "clock trunk: %d buffers in the %s line, lead %.1f ps at %s (%.1f ps a buffer)" $length $growing $lead $corner $step]
foreach change {1 -1} {
  while {$length + $change >= 1} {
    set_delay_line $growing [expr {$length + $change}]
    set new_lead [bank_lead $corner]
    if {abs($new_lead - $target) >= abs($lead - $target)} {
      set_delay_line $growing $length
      break
    }
    incr length $change
    set lead $new_lead
    puts [format "clock trunk: %d buffers in the %s line, lead %.1f ps at %s" $length $growing $lead $corner]
  }
}
foreach corner $repair_corners {
  puts [format "clock trunk: root of %d buffers, %d in the %s line, banks lead the registers by %.1f ps at %s against %.1f ps of insertion" \
    $root_count $length $growing [bank_lead $corner] $corner [dict get $insertion $corner]]
}

# column trim
# The spine's registers over the outer columns are clocked later than those
# in the middle. Each column's branch gets as many buffers, ahead of its
# column buffer, as bring its banks' registers nearest the registers of the
# spine beside them. The skews are measured on legal places, since the
# legalizer moved the stacked line buffers enough to shift them by 20 ps.
detailed_placement
estimate_parasitics -placement
proc column_skews {corner} {
  global column_inputs insertion
  set found [clock_latencies]
  set flops {}
  foreach value [dict get $found flops,$corner] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins [lindex $value 1]]]]
    lappend flops [list [lindex [$inst getLocation] 0] [lindex $value 0]]
  }
  set skews {}
  foreach value [dict get $found macros,$corner] {
    set bank [sta::sta_to_db_inst [get_cells -of_objects [get_pins [lindex $value 1]]]]
    set box [$bank getBBox]
    set beside [lmap flop $flops {
      expr {[lindex $flop 0] >= [$box xMin] && [lindex $flop 0] <= [$box xMax] ? [lindex $flop 1] : [continue]}
    }]
    set skew [expr {[lindex $value 0] + [dict get $insertion $corner] - [tcl::mathop::+ {*}$beside] / [llength $beside]}]
    dict for {number input} $column_inputs {
      set column_box [[lindex $input 1] getBBox]
      if {[$column_box xMin] >= [$box xMin] && [$column_box xMax] <= [$box xMax]} {
        dict lappend skews $number $skew
      }
    }
  }
  dict map {number values} $skews {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}
}

set corner [lindex $repair_corners 0]
set skews [column_skews $corner]
set trimmed 0
dict for {number skew} $skews {
  set count [expr {max(0, round(-$skew / $step))}]
  lassign [dict get $column_inputs $number] input column_buffer
  [$column_buffer findITerm A] disconnect
  lassign [$column_buffer getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set input [trunk_buffer $delay_buffer clock_bank_column_${number}_delay_$index [list $x [expr {$y - ($index + 1) * $row_height}]] $input]
  }
  [$column_buffer findITerm A] connect $input
  incr trimmed $count
  puts [format "clock trunk: column %d, bank edge skew %.1f ps at %s, %d trim buffers" $number $skew $corner $count]
}
if {$trimmed > 0} {
  estimate_parasitics -placement
}
foreach corner $repair_corners {
  dict for {number skew} [column_skews $corner] {
    puts [format "clock trunk: column %d, bank edge skew %.1f ps at %s" $number $skew $corner]
  }
}

# spaced rule on the upper levels
# The trunk, with its nets to the banks, and every tree net that drives no
# register or gate get double spacing from the detailed router. Their width
# stays the minimum, since wider wires must take a width from each layer's
# width table (0.032 um, then 0.16 um on M6). The leaves keep the default
# rule.
create_ndr -name clock_upper -spacing {*2}
set upper_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set upper 1
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[$master isSequential] || ![string match {BUF*} [$master getName]]} {
      set upper 0
      break
    }
  }
  if {$upper && $loads > 0} {
    assign_ndr -ndr clock_upper -net [$net getName]
    incr upper_nets
  }
}
puts "clock trunk: $upper_nets upper tree nets on rule clock_upper"
