# TIMING AT THE SLOW CORNER
estimate_parasitics -placement
set timing_report $build_dir/$stage_out.timing.rpt
tee -variable worst_slack -quiet {report_worst_slack -max -digits 1}
tee -variable total_negative_slack -quiet {report_tns -max -digits 1}
set report [open $timing_report w]
puts $report [string trim $worst_slack]
puts $report [string trim $total_negative_slack]
close $report
puts "timing: [string trim $worst_slack], [string trim $total_negative_slack]"
tee -file $timing_report -append -quiet {report_checks -path_delay max -group_path_count 5 -format end}
tee -file $timing_report -append -quiet {report_checks -path_delay max -fields {slew capacitance fanout} -digits 1}

# UNCONSTRAINED ENDPOINTS
# check_setup also lists ports and endpoints that only a set_max_delay bounds,
# such as the asynchronous resets. Those have a finite slack and pass; every
# other entry, and any other kind of warning, stops the run.
tee -file $timing_report -append -quiet {report_checks -unconstrained -path_delay max -group_path_count 5 -format end}
tee -variable setup_log -quiet {check_setup -verbose}
set setup_problems {}
set bounded {}
set heading ""
foreach line [split $setup_log \n] {
  if {[regexp {^Warning: (.*)$} $line -> heading]} {
    if {![regexp {unconstrained endpoints|missing set_(input|output)_delay} $heading]} {
      lappend setup_problems $heading
    }
  } elseif {[regexp {^\s+(\S.*)$} $line -> name] && [regexp {unconstrained endpoints|missing set_(input|output)_delay} $heading]} {
    if {[string first / $name] >= 0} {
      set object [get_pins -quiet $name]
    } else {
      set object [get_ports -quiet $name]
    }
    if {$object eq "" || [get_property $object slack_max] eq "INF"} {
      lappend setup_problems "$name: untimed ($heading)"
    } else {
      lappend bounded $name
    }
  }
}
if {[llength $bounded] > 0} {
  puts "timing: bounded by path exceptions only: [join $bounded {, }]"
}
if {[llength $setup_problems] > 0} {
  puts $setup_log
  error "check_setup: [join $setup_problems {; }]"
}
puts "timing: no unconstrained endpoint"
