yosys -import
source flow/common.tcl

set base_vt [lindex $vts 0]
set base_tag [dict get $vt_tags $base_vt]
set libs [cell_libs SS $base_vt]
set seq_lib [lsearch -inline -glob $libs *SEQ*]
set rtl_files $::env(RTL_FILES)
file mkdir $build_dir/reports

# kit cells and macros as black boxes
# Hardened blocks are black boxes from their RTL ports, so a level is
# synthesized before the views of its blocks exist.
set macro_views [lmap name $macros {string cat $platform/lib/NLDM/$name.lib}]
foreach lib [concat $libs $macro_views] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# elaboration
set slang_args [list --top $design --keep-hierarchy --ignore-assertions --threads $threads]
foreach name [concat $macros $blocks] {
  lappend slang_args --blackboxed-module $name
}
read_slang {*}$slang_args {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# Modules listed in synth_keep stay whole, everything else is flattened.
foreach module $synth_keep {
  setattr -mod -set keep_hierarchy 1 $module
}

# generic synthesis
# The platform's adder map and an early ABC pass are left out, since on ASAP7
# they give slower logic than mapping whole cones against the Liberty below.
synth -top $design -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
opt -purge

# registers keep the names of the nets they drive, so paths and proofs read
splitnets
yosys rename -wire {t:$_*DFF*}

# flip-flops
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero

# logic mapping at the slow corner
set sdc [open [lindex $sdc_files 0]]
regexp {create_clock[^\n]*-period\s+([0-9.]+)} [read $sdc] -> clock_period
close $sdc

set constraints [open $build_dir/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_$base_tag"
puts $constraints "set_load 3.898"
close $constraints

set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}
abc {*}$lib_args {*}$dont_use_args -constr $build_dir/abc.constr -D $clock_period \
  -script {+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c}

# cleanup and ties
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$base_tag H -locell TIELOx1_ASAP7_75t_$base_tag L
insbuf -buf BUFx2_ASAP7_75t_$base_tag A Y
check -assert -mapped

set stat_args {}
foreach lib [concat $libs $macro_views] {
  lappend stat_args -liberty $lib
}
tee -o $build_dir/reports/synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v

# The RTL's local parameters of a hardened block come out as instance
# parameters, which the timers' Verilog readers reject, and a block has none.
if {[llength $blocks]} {
  set netlist_file [open $build_dir/1_synth.v]
  set netlist [read $netlist_file]
  close $netlist_file
  foreach block $blocks {
    regsub -all "\n  $block #\\(\n(\\s+\\.\\w+\\(\\d+'b\\d+\\),?\n)+\\s+\\) " $netlist "\n  $block " netlist
    if {[string first "$block #(" $netlist] >= 0} {
      error "parameters left on $block instances"
    }
  }
  set netlist_file [open $build_dir/1_synth.v w]
  puts -nonewline $netlist_file $netlist
  close $netlist_file
}
