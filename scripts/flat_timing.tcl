set platform $::env(FLOW_HOME)/platforms/asap7

proc input {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc abort {message} {
  puts "FAIL flat: $message"
  exit 1
}

set mode [input MODE func]
if {$mode ni {func scan_shift}} {
  abort "MODE is $mode, expected func or scan_shift"
}
set corner [input CORNER SS]
if {$corner ni {SS FF}} {
  abort "CORNER is $corner, expected SS or FF"
}
set top_out [input TOP_OUT build/signoff/llc_slice]
set bank_out [input BANK_OUT build/signoff/llc_bank]
set report_dir [input REPORTS build/flat_timing]
set bank_count 8

# inputs, every one of them present before anything is read
set top_netlist $top_out/layout/final.v
set bank_netlist $bank_out/layout/final.v
set top_spef $top_out/parasitics/$corner.spef
set bank_spef $bank_out/parasitics/$corner.spef
set sdc_dir [input SDC_DIR constraints]
set sdc_files [list $sdc_dir/llc_slice.$mode.sdc $sdc_dir/llc_slice.ports.sdc]

# The port budgets refer to the mean clock arrival at the registers. The
# slice's own sign-off takes that mean over the top's registers, the banks
# being blocks there, but flat the banks' 38,000 registers, whose clock pins
# are fed early by the bank's insertion, would pull it down and move every
# port's budget. The constraints are therefore read from a copy in which the
# one call to at_mean_arrival is replaced by top_mean_arrival, which takes
# the same mean and reference pin over the registers outside the banks.
source /opt/signoff/sdc.tcl
proc top_mean_arrival {clock} {
  # measure propagates the built tree's clocks, as at_mean_arrival does, and
  # gives every register's arrival
  lassign [::clock_arrival::measure $clock] name found means
  if {![[sta::find_clock $name] is_propagated]} {
    abort "$::mode $::corner: $name is not propagated"
  }
  if {[dict size $found] == 0} {
    abort "$::mode $::corner: $name reaches no register"
  }

  # OpenSTA disables a clock gate's clock arc when a case constant holds its
  # SE pin at 1 or its ENA pin at all, and the registers behind the gate go
  # untimed without a warning.
  set registers [sta::all_registers -clock_pins]
  set missing [lmap pin $registers {
    expr {[dict exists $found $pin] ? [continue] : [sta::get_full_name $pin]}
  }]
  if {[llength $missing] > 0} {
    set ::unclocked [format "%d of %d registers get no arrival of %s, such as %s" \
      [llength $missing] [llength $registers] $name [lindex [lsort $missing] 0]]
  }
  set pins {}
  dict for {pin corners} $found {
    if {![string match u_bank* [sta::get_full_name $pin]]} {
      dict set pins $pin [lindex [dict values $corners] 0]
    }
  }
  if {[dict size $pins] == 0} {
    abort "$::mode $::corner: $clock reaches no register outside the banks"
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
  set ranked [lsort -real -index 0 [lsort -index 1 [lmap {pin time} $pins {
    list [expr {abs($time - $mean)}] [sta::get_full_name $pin] $pin
  }]]]
  lassign [lindex $ranked 0] off label pin
  puts [format "flat: %s %s: ports refer to %s, %.1f ps from the mean of %d top registers (%.1f ps; all %d registers %.1f ps)" \
    $::mode $::corner $label [expr {$off * 1e12}] [dict size $pins] [expr {$mean * 1e12}] \
    [dict size $found] [expr {[lindex [dict values $means] 0] * 1e12}]]
  list -clock $name -reference_pin $pin
}
file mkdir $report_dir
set read_files {}
set constraints ""
foreach sdc $sdc_files {
  if {![file readable $sdc]} {
    abort "$mode $corner: $sdc is missing"
  }
  set stream [open $sdc]
  set text [read $stream]
  close $stream
  append constraints $text
  set calls [regsub -all {\[at_mean_arrival } $text {[top_mean_arrival } text]
  if {[string match *ports.sdc $sdc]} {
    if {$calls != 1} {
      abort "$mode $corner: $sdc calls at_mean_arrival $calls times, expected once"
    }
    set copy $report_dir/[file tail $sdc].$mode.$corner
    set stream [open $copy w]
    puts -nonewline $stream "# written by scripts/flat_timing.tcl from $sdc\n$text"
    close $stream
    lappend read_files $copy
  } else {
    if {$calls != 0} {
      abort "$mode $corner: $sdc calls at_mean_arrival, which only the ports file is expected to"
    }
    lappend read_files $sdc
  }
}

set libs {}
foreach vt {LVT RVT SLVT} {
  lappend libs \
    $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
# the SRAM views are typical only and serve both corners
foreach macro {fakeram7_64x256 fakeram_256x128 fakeram_256x64} {
  lappend libs $platform/lib/NLDM/$macro.lib
}
set files [concat $top_netlist $bank_netlist $top_spef $bank_spef $libs]
set missing [lmap file $files {expr {[file readable $file] ? [continue] : $file}}]
if {[llength $missing] > 0} {
  abort "$mode $corner: [llength $missing] inputs missing: [join $missing {, }]"
}

# libraries and the linked hierarchy, the bank as its own netlist
foreach lib $libs {
  read_liberty $lib
}
read_verilog $bank_netlist
read_verilog $top_netlist
if {![link_design llc_slice]} {
  abort "$mode $corner: llc_slice does not link from $top_netlist and $bank_netlist"
}
set banks [get_cells -filter "ref_name == llc_bank" *]
if {[llength $banks] != $bank_count} {
  abort "$mode $corner: [llength $banks] instances of llc_bank, expected $bank_count"
}

# Parasitics, merged into one flat file. OpenSTA joins no parasitics across a
# hierarchical pin: read level by level, a net that crosses a bank's edge
# loses the wire on the far side of the pin from its driver, the long spine
# wires of the bank outputs among them. Each such net is therefore written
# whole, the top's part and the bank's part meeting at the bank pin, and every
# other bank net once under each instance.
# A file with a name map is read through a copy with the names written out.
proc sections {file level} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  if {[string first "*NAME_MAP" $text] >= 0} {
    set expanded $::report_dir/$level.$::corner.spef
    if {[catch {exec python3 scripts/spef_names.py $file $expanded} message]} {
      abort "$::mode $::corner: $message"
    }
    set stream [open $expanded]
    set text [read $stream]
    close $stream
  }
  set start [string first "\n*D_NET " $text]
  if {$start < 0} {
    abort "$::mode $::corner: $file holds no net"
  }
  set header [string range $text 0 $start]
  set nets {}
  while {$start >= 0} {
    set end [string first "\n*D_NET " $text [expr {$start + 1}]]
    set last [expr {$end < 0 ? [string length $text] : $end}]
    lappend nets [string trim [string range $text [expr {$start + 1}] $last]]
    set start $end
  }
  return [list $header $nets]
}

proc units {header} {
  regexp -all -inline -line {^\*[TCR]_UNIT .*$} $header
}

# A bare name is a port node. The bank's parasitics couple a port's net to
# other ports by their bare names too, and those become the bank's pins.
proc node {token prefix} {
  if {[string first : $token] < 0} {
    return "[string trimright $prefix /]:$token"
  }
  return $prefix$token
}

set flat_spef $report_dir/flat.$corner.spef
file mkdir $report_dir
lassign [sections $top_spef top] top_header top_nets
lassign [sections $bank_spef bank] bank_header bank_nets
if {[units $top_header] ne [units $bank_header]} {
  abort "$mode $corner: the two levels' parasitics differ in units"
}

# the bank's nets: those of a port, kept apart, and the rest under a placeholder
set port_nets {}
set inner {}
foreach net $bank_nets {
  set lines [split $net "\n"]
  if {[regexp -line {^\*P (\S+)} $net -> port]} {
    dict set port_nets $port $lines
    continue
  }
  set body {}
  foreach line $lines {
    if {[regexp {^\*D_NET (\S+) (\S+)$} $line -> name total]} {
      lappend body "*D_NET @@/$name $total"
    } elseif {[regexp {^\*I (\S+) (.*)$} $line -> pin rest]} {
      lappend body "*I @@/$pin $rest"
    } elseif {[regexp {^(\d+) (\S+) (\S+)( \S+)?$} $line -> index first second third]} {
      if {$third eq ""} {
        lappend body "$index [node $first @@/] $second"
      } else {
        lappend body "$index [node $first @@/] [node $second @@/]$third"
      }
    } else {
      lappend body $line
    }
  }
  lappend inner [join $body "\n"]
}
set inner [join $inner "\n\n"]

# Appends a bank port's net to a top net: its pins under the instance, its
# port node on the bank pin and its inner nodes renamed into the top net.
proc port_part {lines instance port net next} {
  set prefix $instance/
  set conn {}
  set caps {}
  set resistors {}
  set total 0.0
  set renamed {}
  set section ""
  foreach line $lines {
    if {[regexp {^\*D_NET \S+ (\S+)$} $line -> total]} {
      continue
    }
    if {[regexp {^\*(CONN|CAP|RES|END)$} $line -> section]} {
      continue
    }
    if {[regexp {^\*P } $line] || [string trim $line] eq ""} {
      continue
    }
    if {[regexp {^\*I (\S+) (.*)$} $line -> pin rest]} {
      lappend conn "*I $prefix$pin $rest"
      continue
    }
    if {![regexp {^\d+ (\S+) (\S+)( \S+)?$} $line -> first second third]} {
      abort "$::mode $::corner: $port: parasitics line not understood: $line"
    }
    set tokens [expr {$third eq "" ? [list $first] : [list $first $second]}]
    set mapped {}
    foreach token $tokens {
      if {[string first "$port:" $token] == 0} {
        if {![dict exists $renamed $token]} {
          dict set renamed $token "$net:[expr {$next + [dict size $renamed]}]"
        }
        lappend mapped [dict get $renamed $token]
      } else {
        lappend mapped [node $token $prefix]
      }
    }
    set value [expr {$third eq "" ? $second : [string trim $third]}]
    if {$section eq "CAP"} {
      lappend caps "[join $mapped { }] $value"
    } else {
      lappend resistors "[join $mapped { }] $value"
    }
  }
  list $total $conn $caps $resistors
}

set bank_names [lmap bank $banks {get_full_name $bank}]
set stream [open $flat_spef w]
puts -nonewline $stream $top_header
set merged {}
foreach net $top_nets {
  set lines [split $net "\n"]
  set pins [regexp -all -inline -line {^\*I (\S+):(\S+) } $net]
  set parts {}
  foreach {- instance port} $pins {
    # a bank pin with no net inside the bank ends the top net
    if {$instance in $bank_names && [dict exists $port_nets $port]} {
      lappend parts $instance $port
    }
  }
  if {[llength $parts] == 0} {
    puts $stream "$net\n"
    continue
  }
  regexp {^\*D_NET (\S+) (\S+)} [lindex $lines 0] -> name total
  set conn {}
  set caps {}
  set resistors {}
  set section ""
  foreach line [lrange $lines 1 end] {
    if {[regexp {^\*(CONN|CAP|RES|END)$} $line -> section]} {
      continue
    }
    switch $section {
      CONN {lappend conn $line}
      CAP {regexp {^\d+ (.*)$} $line -> entry; lappend caps $entry}
      RES {regexp {^\d+ (.*)$} $line -> entry; lappend resistors $entry}
    }
  }
  set next 900000
  foreach {instance port} $parts {
    lassign [port_part [dict get $port_nets $port] $instance $port $name $next] part_total part_conn part_caps part_resistors
    set total [expr {$total + $part_total}]
    lappend conn {*}$part_conn
    lappend caps {*}$part_caps
    lappend resistors {*}$part_resistors
    incr next 10000
    dict set merged "$instance:$port" 1
  }
  puts $stream "*D_NET $name $total\n*CONN\n[join $conn "\n"]"
  puts $stream "*CAP"
  set index 0
  foreach cap $caps {
    puts $stream "[incr index] $cap"
  }
  puts $stream "*RES"
  set index 0
  foreach resistor $resistors {
    puts $stream "[incr index] $resistor"
  }
  puts $stream "*END\n"
}

# bank nets, under every instance; a port net that meets no top net stays
# inside its bank
foreach instance $bank_names {
  puts $stream [string map [list @@/ $instance/ @@: $instance:] $inner]
  dict for {port lines} $port_nets {
    if {[dict exists $merged "$instance:$port"]} {
      continue
    }
    lassign [port_part $lines $instance $port $instance/$port 900000] part_total part_conn part_caps part_resistors
    puts $stream "\n*D_NET $instance/$port $part_total\n*CONN\n[join $part_conn "\n"]\n*CAP"
    set index 0
    foreach cap $part_caps {
      puts $stream "[incr index] $cap"
    }
    puts $stream "*RES"
    set index 0
    foreach resistor $part_resistors {
      puts $stream "[incr index] $resistor"
    }
    puts $stream "*END"
  }
  puts $stream ""
}
close $stream
puts "flat: $mode $corner: [dict size $merged] bank pins joined to their top nets in $flat_spef"

proc read_parasitics {} {
  read_spef $::flat_spef
}

# Constraints of the routed slice, clocks propagated. The parasitics are read
# before the constraints, for the mean clock arrival, and again after them,
# because the port loads that they set are not timed until then.
# OpenSTA only warns on a node that the netlist lacks, and grounds a coupling
# to it on the near node, so a merge that misnames nodes stops here.
sta::redirect_string_begin
read_parasitics
set messages [sta::redirect_string_end]
puts -nonewline $messages
set warnings [regexp -all -inline -line {^Warning .*$} $messages]
if {[llength $warnings] > 0} {
  abort "$mode $corner: $flat_spef reads with [llength $warnings] warnings, such as [lindex $warnings 0]"
}
# Leaf loads of a pin's net and of the buffers and inverters that it drives,
# across the bank edges.
proc tree_loads {root} {
  set loads {}
  set drivers [list $root]
  while {[llength $drivers] > 0} {
    set drivers [lassign $drivers driver]
    set pins [$driver connected_pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {![$pin is_leaf] || ![$pin is_load]} {
        continue
      }
      set instance [$pin instance]
      set cell [$instance liberty_cell]
      if {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
        set outputs [$instance pin_iterator]
        while {[$outputs has_next]} {
          set output [$outputs next]
          if {[$output is_driver]} {
            lappend drivers $output
          }
        }
        $outputs finish
      } else {
        lappend loads $pin
      }
    }
    $pins finish
  }
  return $loads
}

# OpenSTA disables a clock gate's clock arc when a case constant holds its
# SE or ENA pin, and in scan_shift the scan enable holds the SE pin of every
# gate at 1. A constant that opens the gates from a port is therefore moved
# off the port onto the port's other loads, the flip-flops' SE pins among
# them, so that the gates pass the clock as they do in silicon while every
# other pin keeps its value. A constant that closes a gate stays.
proc open_clock_gates {} {
  foreach port [all_inputs] {
    set root [sta::get_port_pin $port]
    set value [sta::pin_case_logic_value $root]
    if {$value ni {0 1}} {
      continue
    }
    set opened 0
    set held {0 {} 1 {}}
    foreach pin [tree_loads $root] {
      set level [sta::pin_sim_logic_value $pin]
      if {$level ni {0 1}} {
        abort "$::mode $::corner: [get_full_name $port] held at $value leaves [sta::get_full_name $pin] at $level"
      }
      if {[get_property [$pin instance] is_clock_gate] && $level == 1} {
        incr opened
      } else {
        dict lappend held $level $pin
      }
    }
    if {$opened == 0} {
      continue
    }
    unset_case_analysis $port
    dict for {level pins} $held {
      if {[llength $pins] > 0} {
        set_case_analysis $level $pins
      }
    }
    puts [format "flat: %s %s: %s held at %s on %d loads in place of the port, %d clock gate pins left free" \
      $::mode $::corner [get_full_name $port] $value \
      [expr {[llength [dict get $held 0]] + [llength [dict get $held 1]]}] $opened]
  }
}

set clock_tree_built 1
foreach sdc $read_files {
  if {[catch {read_sdc $sdc} message]} {
    abort "$mode $corner: $sdc does not read: $message"
  }
  if {$sdc eq [lindex $read_files 0]} {
    open_clock_gates
  }
}
foreach clock [all_clocks] {
  if {![$clock is_virtual] && ![$clock is_propagated]} {
    abort "$mode $corner: clock [get_name $clock] is ideal after the constraints"
  }
}

# The SRAM instances have only a typical view, so their delays are derated by
# 10% rather than the 5% of the constraints.
set sram_cells [get_cells -hierarchical -filter "ref_name =~ fakeram*" *]
set_timing_derate -cell_delay -early 0.90 [get_cells $sram_cells]
set_timing_derate -cell_delay -late 1.10 [get_cells $sram_cells]

read_parasitics

proc report_value {command pattern} {
  sta::redirect_string_begin
  eval $command
  set text [sta::redirect_string_end]
  if {![regexp $pattern $text -> value]} {
    abort "$::mode $::corner: '$command' not understood: [string trim $text]"
  }
  return $value
}

# parasitics of every loaded net
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers} $annotation] || ![regexp {Found \d+ partially unannotated drivers} $annotation]} {
  abort "$mode $corner: parasitic annotation report not understood"
}
set section ""
set driver ""
set gaps {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
    continue
  }
  if {[regexp {^  (\S+)$} $line -> load]} {
    lappend gaps "$driver to $load"
  } elseif {[regexp {^ (\S+)$} $line -> driver]} {
    if {$section eq "unannotated"} {
      if {[get_ports -quiet $driver] ne ""} {
        set net [get_nets -quiet $driver]
      } else {
        set net [get_nets -quiet -of_objects [get_pins $driver]]
      }
      # The clock tree's dummy loads drive no net.
      if {$net in {"" NULL}} {
        continue
      }
      if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        lappend gaps $driver
      }
    }
  } elseif {[string trim $line] ne ""} {
    abort "$mode $corner: parasitic annotation line not understood: $line"
  }
}
# The setup false path from scan_in in func rests on every scan input
# ending at a flip-flop's SI pin whose SE the mode holds at 0, where the
# flip-flop takes D and SI cannot change its state.
set scan_false [regexp -line {^\s*set_false_path\s.*-from \[get_ports \{?scan_in\*\}?\]} $constraints]
if {$scan_false} {
  set scan_ports [get_ports -quiet scan_in*]
  if {[llength $scan_ports] == 0} {
    abort "$mode $corner: the constraints name a false path from scan_in*, and the design has no such port"
  }
  set scan_ends 0
  set scan_wrong {}
  foreach port $scan_ports {
    set loads [tree_loads [sta::get_port_pin $port]]
    if {[llength $loads] == 0} {
      lappend scan_wrong "[get_full_name $port] reaches no load"
    }
    foreach pin $loads {
      set select [[$pin instance] find_pin SE]
      if {[[$pin liberty_port] name] eq "SI" && $select ne "NULL" && [sta::pin_sim_logic_value $select] eq "0"} {
        incr scan_ends
      } else {
        lappend scan_wrong "[get_full_name $port] reaches [sta::get_full_name $pin]"
      }
    }
  }
  if {[llength $scan_wrong] == 0} {
    puts "flat: $mode $corner: the false path from scan_in* holds: [llength $scan_ports] ports end at $scan_ends SI pins whose SE is held at 0"
  }
}

set failed 0
if {$scan_false && [llength $scan_wrong] > 0} {
  puts "FAIL flat: $mode $corner: the false path from scan_in* does not hold: [llength $scan_wrong] loads are not an SI pin with SE held at 0, such as [lindex $scan_wrong 0]"
  set failed 1
}
if {[llength $gaps] > 0} {
  puts "FAIL flat: $mode $corner: [llength $gaps] loaded nets without parasitics, such as [lrange $gaps 0 4]"
  set failed 1
}
if {[info exists unclocked]} {
  puts "FAIL flat: $mode $corner: $unclocked"
  set failed 1
}

# slack
set number {(-?[0-9.]+(?:e[-+]?[0-9]+)?)\s*$}
set setup_wns [report_value {report_worst_slack -max -digits 1} $number]
set setup_tns [report_value {report_tns -max -digits 1} $number]
set hold_wns [report_value {report_worst_slack -min -digits 1} $number]
set hold_tns [report_value {report_tns -min -digits 1} $number]
report_checks -path_delay max -group_path_count 10 -digits 1 > $report_dir/$mode.$corner.setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/$mode.$corner.hold.rpt

if {$setup_wns < 0 || $hold_wns < 0} {
  set failed 1
}
puts [format "%s flat: %-10s %s  setup WNS %8.1f ps TNS %10.1f ps  hold WNS %7.1f ps TNS %9.1f ps" \
  [expr {$failed ? "FAIL" : "PASS"}] $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
exit $failed
