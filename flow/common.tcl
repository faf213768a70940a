set design $::env(DESIGN)
set build_dir build/$design
set platform $::env(FLOW_HOME)/platforms/asap7

# defaults, which a level's setup may change
set threads 4
set vts {LVT}
set macros {}
set blocks {}
set synth_keep {}
set place_density 0.6
set scan_enable_port scan_enable
set sdc_files [glob -nocomplain constraints/$design.func.sdc constraints/$design.ports.sdc]
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
set max_clock_layer M7
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_*}
set unconstrained_allowed {}
set repair_corners {SS FF}
set macro_detours 0
set setup_margin 10
set hold_margin 10
set routing_adjustment 0.25
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}

source flow/$design/setup.tcl

# a shared machine pins the thread count from the command line
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}

# kit files
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set vt_tags {LVT L RVT R SLVT SL}

proc cell_lefs {vts} {
  global platform vt_tags
  lmap vt $vts {string cat $platform/lef/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef}
}

proc cell_libs {corner vts} {
  global platform
  set files {}
  foreach vt $vts {
    lappend files \
      $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

# The fakeram views are typical only and serve every corner.
proc macro_lefs {} {
  global platform macros blocks
  concat [lmap name $macros {string cat $platform/lef/$name.lef}] \
    [lmap name $blocks {string cat build/$name/views/$name.lef}]
}

proc macro_libs {corner} {
  global platform macros blocks
  concat [lmap name $macros {string cat $platform/lib/NLDM/$name.lib}] \
    [lmap name $blocks {string cat build/$name/views/${name}_$corner.lib}]
}

# openroad stages

# An adjustment is one figure for every routing layer, or pairs of a layer and
# its own figure.
proc set_routing_adjustment {adjustment} {
  global min_routing_layer max_routing_layer
  if {[llength $adjustment] == 1} {
    set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $adjustment
    return
  }
  foreach {layer figure} $adjustment {
    set_global_routing_layer_adjustment $layer $figure
  }
}

# With several corners, each is defined and gets its own views.
proc read_libraries {corners} {
  global tech_lef vts platform
  source $platform/liberty_suppressions.tcl
  read_lef $tech_lef
  foreach lef [concat [cell_lefs $vts] [macro_lefs]] {
    read_lef $lef
  }
  if {[llength $corners] == 1} {
    foreach lib [concat [cell_libs $corners $vts] [macro_libs $corners]] {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat [cell_libs $corner $vts] [macro_libs $corner]] {
      read_liberty -corner $corner $lib
    }
  }
}

# A constraint that matches nothing stops the run, as does any endpoint,
# register or port that check_setup finds unconstrained.
proc read_constraints {files} {
  foreach file $files {
    utl::redirectStringBegin
    set failed [catch {read_sdc $file} message]
    set warnings [utl::redirectStringEnd]
    puts -nonewline $warnings
    if {$failed} {
      error "constraints: $file: $message"
    }
    if {[regexp {\[WARNING STA-\d+\][^\n]*} $warnings first]} {
      error "constraints: $file: $first"
    }
  }
  utl::redirectStringBegin
  check_setup -verbose
  set report [utl::redirectStringEnd]
  puts -nonewline $report

  # every item that check_setup lists must be one that the level's setup names
  set unlisted {}
  foreach line [split $report \n] {
    if {[string trim $line] eq "" || [regexp {^Warning: There (is|are) \d+ [^\n]*\.$} $line]} {
      continue
    }
    if {![regexp {^  (\S+)$} $line -> name]} {
      error "constraints: check_setup line not understood: $line"
    }
    set listed 0
    foreach pattern $::unconstrained_allowed {
      if {[string match $pattern $name]} {
        set listed 1
      }
    }
    if {!$listed} {
      lappend unlisted $name
    }
  }
  if {[llength $unlisted] > 0} {
    error "constraints: check_setup found unconstrained or unclocked paths at [llength $unlisted] items, such as [lrange $unlisted 0 4]"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set placed {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![$inst isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [$inst getOrigin] x y
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {$x % $grid != 0 || $y % $grid != 0} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {([$box xMin] - [$core xMin]) % $site_width != 0} {
      lappend faults "$name is off the site grid"
    }
    foreach other $placed {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
    lappend placed $inst
  }
  if {[llength $faults] > 0} {
    error "macros: [join $faults {; }]"
  }
  puts "macros: [llength $placed] placed, fixed and legal"
}

proc check_supplies {args} {
  global_connect
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend open [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $open] > 0} {
    error "supplies: [llength $open] supply pins unconnected, e.g. [lrange $open 0 4]"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$args
  }
  puts "supplies: every supply pin connected, grid checked"
}
