foreach name {INPUT OUTPUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL netlist: $name is not set"
    exit 1
  }
}
if {![file readable $::env(INPUT)]} {
  puts "FAIL netlist: missing database $::env(INPUT)"
  exit 1
}
read_db $::env(INPUT)
set block [ord::get_db_block]

# port net names, as the final stage sets them
set renames {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getName] ne [$bterm getName] && [llength [$net getBTerms]] == 1} {
    lappend renames $net [$bterm getName]
  }
}
set index 0
foreach {net name} $renames {
  $net rename port_net_[incr index]
}
foreach {net name} $renames {
  set other [$block findNet $name]
  if {$other ne "NULL"} {
    $other rename ${name}_inner
  }
  $net rename $name
}

# Cells without a signal pin (taps, fill) are left out, as in the netlist
# that sign-off writes from the final database.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
set physical {}
foreach master [dict values $masters] {
  set signals 0
  foreach pin [$master getMTerms] {
    incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
  }
  if {!$signals} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $::env(OUTPUT)
puts "netlist: [$block getName] from $::env(INPUT), [expr {[llength $renames] / 2}] port nets renamed, $physical left out, written to $::env(OUTPUT)"
