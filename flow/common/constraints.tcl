# Constraints are read under tee, because read_sdc only warns about a name
# that matches nothing. Any such warning stops the run.
proc read_constraints {args} {
  foreach sdc_file $args {
    if {![file exists $sdc_file]} {
      error "constraints file $sdc_file does not exist"
    }
    tee -variable sdc_log -quiet [list read_sdc $sdc_file]
    set problems [regexp -all -inline -line {^.*\[(?:WARNING|ERROR) STA-[0-9]+\].*$} $sdc_log]
    if {[llength $problems] > 0} {
      puts [join $problems \n]
      error "$sdc_file: [llength $problems] constraint warning(s)"
    }
    puts "constraints: $sdc_file read cleanly"
  }
}

# Shift mode times the scan inputs, which the functional constraints hold
# constant. The layout adds their hold budget to the functional mode, so that
# hold repair pads these paths as well.
proc time_scan_inputs {} {
  global scan_in_port clock_ports
  set ports [get_ports ${scan_in_port}*]
  unset_case_analysis $ports
  set_input_delay {*}[at_mean_arrival [lindex $clock_ports 0]] -min 0 $ports
}
