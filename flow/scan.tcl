# Every flip-flop becomes its scan twin of the same drive and Vt, with SE on
# scan_enable. Until the chains are stitched, SI takes the flop's own D net, so
# the flop holds its function in both modes and no tie net spans the block.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
foreach iterm [$scan_enable getITerms] {
  if {[[$iterm getInst] getMaster] ne "NULL" && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set scan_enable [[[$iterm getInst] findITerm Y] getNet]
  }
}

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  set region [$inst getRegion]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  if {$region ne "NULL"} {
    $region addInst $flop
  }
  foreach pin {D CLK QN} {
    [$flop findITerm $pin] connect [dict get $nets $pin]
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect [dict get $nets D]
  incr swapped
}

# no register may stay outside scan
set plain {}
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain] > 0} {
  error "scan: [llength $plain] registers without a scan twin, e.g. [lrange $plain 0 4]"
}
puts "scan: $swapped flip-flops swapped to SDFH"
