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
set sdc_files [list constraints/llc_slice.$mode.sdc constraints/llc_slice.ports.sdc]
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
set files [concat $top_netlist $bank_netlist $top_spef $bank_spef $sdc_files $libs]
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

# parasitics: the top's, then the bank's under each of its instances
proc read_parasitics {} {
  read_spef $::top_spef
  foreach bank $::banks {
    read_spef -path [get_full_name $bank] $::bank_spef
  }
}

# Constraints of the routed slice, clocks propagated. The port budgets refer to
# the mean clock arrival, so the parasitics are read before the constraints,
# and again after them, because a load set later is not timed until then.
read_parasitics
set clock_tree_built 1
foreach sdc $sdc_files {
  if {[catch {read_sdc $sdc} message]} {
    abort "$mode $corner: $sdc does not read: $message"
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

set unannotated [report_value report_parasitic_annotation {Found (\d+) unannotated drivers}]
set partial [report_value report_parasitic_annotation {Found (\d+) partially unannotated drivers}]
set failed [expr {$unannotated + $partial > 0}]
if {$failed} {
  puts "FAIL flat: $mode $corner: $unannotated drivers without parasitics, $partial partly annotated"
}

# slack
set number {(-?[0-9.]+(?:e[-+]?[0-9]+)?)\s*$}
set setup_wns [report_value {report_worst_slack -max -digits 1} $number]
set setup_tns [report_value {report_tns -max -digits 1} $number]
set hold_wns [report_value {report_worst_slack -min -digits 1} $number]
set hold_tns [report_value {report_tns -min -digits 1} $number]
file mkdir $report_dir
report_checks -path_delay max -group_path_count 10 -digits 1 > $report_dir/$mode.$corner.setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/$mode.$corner.hold.rpt

if {$setup_wns < 0 || $hold_wns < 0} {
  set failed 1
}
puts [format "%s flat: %-10s %s  setup WNS %8.1f ps TNS %10.1f ps  hold WNS %7.1f ps TNS %9.1f ps" \
  [expr {$failed ? "FAIL" : "PASS"}] $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
exit $failed
