# B0 is built from the level's routed A0 database into build/b0, with the
# B0 hold uncertainty and transition limit read after the A0 constraints.
set a0_dir build/$design
set build_dir build/b0/$design
lappend sdc_files constraints/${design}_b0.sdc

# Vt swapping is open in B0, so SLVT is read and may be used by repair.
# RVT stays out of repair as in A0. The filler of a gap beside an SLVT cell
# must be SLVT too.
lappend vts SLVT
lappend fill_cells FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL

# blocks by their B0 views
proc macro_lefs {} {
  global platform macros blocks
  concat [lmap name $macros {string cat $platform/lef/$name.lef}] \
    [lmap name $blocks {string cat build/b0/$name/views/$name.lef}]
}

proc macro_libs {corner} {
  global platform macros blocks
  concat [lmap name $macros {string cat $platform/lib/NLDM/$name.lib}] \
    [lmap name $blocks {string cat build/b0/$name/views/${name}_$corner.lib}]
}

proc view_insertion {name corner} {
  set file build/b0/$name/views/${name}_$corner.insertion
  if {![file exists $file]} {
    error "clock report: no insertion delay in $file"
  }
  set input [open $file]
  set value [string trim [read $input]]
  close $input
  if {![string is double -strict $value]} {
    error "clock report: $file holds '$value', not a delay in ps"
  }
  return $value
}
