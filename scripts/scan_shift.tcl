set platform $::env(FLOW_HOME)/platforms/asap7

proc abort {message} {
  puts "FAIL scan: $message"
  exit 1
}

foreach name {LEVEL NETLISTS CHAINS OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    abort "$name is not set"
  }
}
set level $::env(LEVEL)
set out $::env(OUT)
set chain_file $::env(CHAINS)
set scan_enable_port scan_enable
set clock_port clk

# netlists, the level's first and then those of its hardened blocks
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lefs {*}[glob $platform/lef/fakeram*.lef]
foreach lef $lefs {
  read_lef $lef
}
foreach netlist $::env(NETLISTS) {
  if {![file readable $netlist]} {
    abort "$level: missing netlist $netlist"
  }
}
utl::redirectStringBegin
set failed 0
foreach netlist $::env(NETLISTS) {
  if {[catch {read_verilog $netlist} message]} {
    set failed 1
    break
  }
}
if {!$failed && [catch {link_design $level} message]} {
  set failed 1
}
set log [utl::redirectStringEnd]
if {$failed} {
  abort "$level: netlists do not link: $message"
}
if {[regexp {\[(WARNING|ERROR) STA-\d+\][^\n]*} $log line]} {
  abort "$level: netlists do not link cleanly: $line"
}
set block [ord::get_db_block]
puts "$level: [llength [$block getInsts]] instances linked from [llength $::env(NETLISTS)] netlists"

# The netlist escapes names such as data_q[96]$_DFF_P_, and the linked
# database keeps a backslash before each bracket. The order file has them
# plain, so names are compared without the backslashes.
proc plain_name {inst} {
  string map {\\ ""} [$inst getName]
}
set flops_by_name {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set flops_by_name [plain_name $inst] $inst
  }
}

# chain order file: scan_in port, flops from scan input to scan output, scan_out
# port, one chain a line; a flop inside a bank is written INSTANCE/NAME
if {![file readable $chain_file]} {
  abort "$level: missing chain order file $chain_file"
}
set chains {}
set stream [open $chain_file]
set line_number 0
while {[gets $stream line] >= 0} {
  incr line_number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] < 3 ||
      ![regexp {^scan_in\[(\d+)\]$} [lindex $fields 0] -> in_bit] ||
      ![regexp {^scan_out\[(\d+)\]$} [lindex $fields end] -> out_bit]} {
    abort "$chain_file:$line_number: not a chain (scan_in\[i\], one or more flops, scan_out\[j\])"
  }
  lappend chains [list $line_number $in_bit $out_bit [lrange $fields 1 end-1]]
}
close $stream

set scan_inputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} {
    lappend scan_inputs $bit
  }
}
set listed [lsort -integer [lmap chain $chains {lindex $chain 1}]]
if {$listed ne [lsort -integer $scan_inputs]} {
  abort "$level: the chains start at scan_in bits {$listed}, the netlist has {[lsort -integer $scan_inputs]}"
}

# every scan flop on exactly one chain
set listed_flops {}
set repeated {}
foreach chain $chains {
  foreach flop [lindex $chain 3] {
    if {[dict exists $listed_flops $flop]} {
      lappend repeated $flop
    }
    dict set listed_flops $flop 1
  }
}
set unlisted {}
foreach name [dict keys $flops_by_name] {
  if {![dict exists $listed_flops $name]} {
    lappend unlisted $name
  }
}
set coverage_failures [expr {[llength $repeated] + [llength $unlisted]}]
if {[llength $repeated] > 0} {
  puts "FAIL trace: [llength $repeated] flops on more than one chain, such as [lrange $repeated 0 4]"
}
if {[llength $unlisted] > 0} {
  puts "FAIL trace: [llength $unlisted] scan flops on no chain, such as [lrange $unlisted 0 4]"
}

# Follows a net through buffers and inverters to the scan inputs and scan
# output ports that it reaches, with the number of inversions on the way.
proc next_stops {net} {
  set stops {}
  set seen {}
  set queue [list [list $net 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net parity
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[\d+\]$} [$bterm getName]]} {
        lappend stops [list port [$bterm getName] $parity]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master]} {
        if {$pin eq "SI"} {
          lappend stops [list flop [plain_name $inst] $parity]
        }
      } elseif {[regexp {^(BUF|HB|INV)} $master kind]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$kind eq "INV" ? 1 - $parity : $parity}]]
        }
      }
    }
  }
  return $stops
}

# Each chain is traced in the netlist. The trace must meet the listed flops in
# order; its parity is that of the flops' inverting outputs (QN of SDFH) and
# the inverters between them.
set table {}
set failures 0
set longest 0
foreach chain $chains {
  lassign $chain line_number in_bit out_bit flops
  set name "scan_in\[$in_bit\]"
  set bterm [$block findBTerm $name]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set parity 0
  set problem ""
  foreach element [concat $flops [list "scan_out\[$out_bit\]"]] {
    if {$net eq "NULL"} {
      set problem "nothing connected after $name"
      break
    }
    set stops [next_stops $net]
    if {[llength $stops] != 1} {
      set problem "[llength $stops] scan stops after $name ([lrange [lmap stop $stops {lindex $stop 1}] 0 3]), expected $element"
      break
    }
    lassign [lindex $stops 0] kind reached path_parity
    if {$reached ne $element} {
      set problem "$name reaches $reached, expected $element"
      break
    }
    set parity [expr {$parity ^ $path_parity}]
    set name $reached
    if {$kind eq "flop"} {
      set parity [expr {$parity ^ 1}]
      set output [[dict get $flops_by_name $reached] findITerm QN]
      set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
    }
  }
  set length [llength $flops]
  set longest [expr {max($longest, $length)}]
  if {$problem ne ""} {
    incr failures
    set parity [expr {$length % 2}]
    puts "FAIL trace: chain at line $line_number: $problem"
  } else {
    puts "trace: scan_in\[$in_bit\] to scan_out\[$out_bit\], $length flops, parity $parity"
  }
  lappend table $in_bit $out_bit $length $parity
}

# bench inputs: the chain table and the level's instance with every other
# input tied low
file mkdir $out
set stream [open $out/chains.hex w]
foreach value $table {
  puts $stream [format %x $value]
}
close $stream

set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  regexp {^([^\[]+)} [$bterm getName] -> base
  dict set ports $base [$bterm getIoType]
}
set connections {}
foreach base [lsort [dict keys $ports]] {
  set direction [dict get $ports $base]
  if {$base eq $clock_port} {
    lappend connections ".$base\(clk)"
  } elseif {$base eq $scan_enable_port} {
    lappend connections ".$base\($base)"
  } elseif {$base in {scan_in scan_out}} {
    lappend connections ".$base\($base)"
  } elseif {$direction eq "INPUT"} {
    lappend connections ".$base\('0)"
  } else {
    lappend connections ".$base\()"
  }
}
foreach base {clk scan_enable scan_in scan_out} {
  if {![dict exists $ports $base]} {
    abort "$level: no port $base"
  }
}
set stream [open $out/dut.svh w]
puts $stream "$level dut (\n  [join $connections ",\n  "]\n);"
close $stream

set stream [open $out/defines.txt w]
puts $stream "-DCHAINS=[llength $chains] -DSCAN_WIDTH=[llength $scan_inputs] -DLONGEST=$longest"
close $stream
puts "trace: [llength $chains] chains, [dict size $listed_flops] flops, longest $longest, $failures not as listed"
exit [expr {$failures + $coverage_failures > 0 ? 2 : 0}]
