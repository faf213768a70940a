# worst hold at the SRAM macros' inputs of a signed-off bank, one corner
# SIGNOFF_OUT: the bank's sign-off folder; CORNER: SS, TT or FF
set out $::env(SIGNOFF_OUT)
set corner $::env(CORNER)
set sta_script $out/timing/func/$corner/sta.tcl
foreach file [list $sta_script $out/layout/final.odb $out/parasitics/$corner.spef] {
  if {![file exists $file]} {
    error "macro hold: $file is missing"
  }
}

# the libraries that sign-off read for this corner
namespace eval ::so {}
set lines [split [exec grep -m1 {^set ::so::libs} $sta_script] \n]
eval [lindex $lines 0]
foreach lib $::so::libs {
  read_liberty $lib
}
read_db $out/layout/final.odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $out/parasitics/$corner.spef] 1]
read_spef $out/parasitics/$corner.spef
sta::set_path_divider /

set ::clock_tree_built 1
read_sdc constraints/llc_bank.func.sdc
read_sdc constraints/llc_bank.ports.sdc
set_propagated_clock [all_clocks]

set pins {}
foreach inst [get_cells -hierarchical *u_macro] {
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    lappend pins $pin
  }
}
if {[llength $pins] == 0} {
  error "macro hold: no macro input pin found"
}
puts "macro hold: [llength $pins] macro input pins at $corner"
report_checks -path_delay min -to $pins -format end -group_path_count 5 -digits 1
report_checks -path_delay min -to $pins -digits 1
