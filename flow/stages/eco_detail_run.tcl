# route_eco: the detailed route of an ECO, each attempt in a session of its
# own (flow/stages/eco_detail.tcl), at most three. It returns the number of
# attempts and stops the stage when the router fails for another reason, or
# still finds pins without access in the third.
proc route_eco {input output report} {
  global build_dir threads
  set no_access $output.no_access
  set guides [file rootname $input].guide
  if {![file exists $guides]} {
    error "eco route: no guide file $guides beside $input"
  }
  file delete $no_access $output
  for {set attempt 1} {1} {incr attempt} {
    set failed [catch {exec -ignorestderr env ECO_INPUT=$input ECO_OUTPUT=$output ECO_REPORT=$report \
      ECO_GUIDES=$guides ECO_NO_ACCESS=$no_access openroad -exit -no_init -threads $threads flow/stages/eco_detail.tcl >@ stdout 2>@ stderr} message]
    if {!$failed && [file exists $output]} {
      return $attempt
    }
    set listed 0
    if {[file exists $no_access]} {
      set input_file [open $no_access]
      set listed [llength [split [string trim [read $input_file]] \n]]
      close $input_file
    }
    if {$attempt == 3 || $listed == 0} {
      error "eco route: detailed route failed in attempt $attempt: $message"
    }
    puts "eco route: attempt $attempt stopped, $listed pins without access point so far"
  }
}
