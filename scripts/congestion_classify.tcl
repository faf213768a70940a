# The nets of a list (scripts/congestion_nets.py) grouped by the register or
# port that drives them and the ones that they reach, through buffers and
# inverters, with synthesis's unnamed gates counted as "logic".
# Run from the repository's root:
#   DESIGN=llc_slice INPUT=DIR/grt.odb NETS=DIR/nets.txt \
#     openroad -exit -no_init scripts/congestion_classify.tcl
# A net of the list that the database does not hold is counted as missing.
source flow/common.tcl
read_lef $tech_lef
foreach lef [concat [cell_lefs $vts] [macro_lefs]] { read_lef $lef }
read_db $::env(INPUT)
set block [ord::get_db_block]
proc isbuf {inst} { string match {[BI][UN][FV]*} [[$inst getMaster] getName] }
proc stem {name} {
  regsub -all {\\\[[0-9]+\\\]} $name {[*]} name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  regsub {\$.*$} $name {} name
  regsub {^(_[0-9]+_)$} $name {logic} name
  return $name
}
proc source_of {net} {
  for {set d 0} {$d < 40} {incr d} {
    if {[llength [$net getBTerms]] > 0} { return "port:[stem [[lindex [$net getBTerms] 0] getName]]" }
    set drv ""
    foreach it [$net getITerms] { if {[$it isOutputSignal]} { set drv [$it getInst] } }
    if {$drv eq ""} { return "none" }
    if {![isbuf $drv]} { return [stem [$drv getName]] }
    set net [[$drv findITerm A] getNet]
  }
  return deep
}
proc sinks_of {net {d 0}} {
  set out {}
  if {$d > 40} {return deep}
  foreach b [$net getBTerms] { lappend out "port:[stem [$b getName]]" }
  foreach it [$net getITerms] {
    if {[$it isOutputSignal]} continue
    set inst [$it getInst]
    if {[isbuf $inst]} { lappend out {*}[sinks_of [[$inst getFirstOutput] getNet] [expr {$d+1}]] } else { lappend out [stem [$inst getName]] }
  }
  return [lsort -unique $out]
}
set f [open $::env(NETS)]; set names [split [string trim [read $f]] \n]; close $f
set counts {}
foreach n $names {
  set net [$block findNet $n]
  if {$net eq "NULL"} { dict incr counts "missing"; continue }
  if {[$net getSigType] eq "CLOCK"} { dict incr counts "CLOCK"; continue }
  set src [source_of $net]
  set sinks [sinks_of $net]
  set sk [lindex $sinks 0]; if {[llength $sinks] > 1} { append sk " +[expr {[llength $sinks]-1}]" }
  dict incr counts "$src -> $sk"
}
set rows {}
dict for {k v} $counts { lappend rows [list $k $v] }
foreach r [lrange [lsort -integer -decreasing -index 1 $rows] 0 60] { puts "[lindex $r 1] [lindex $r 0]" }
