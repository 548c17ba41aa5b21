# Setup and hold at each loaded corner, after the parasitics of the stage.
proc report_corner_timing {report_file} {
  set report [open $report_file w]
  set summary {}
  foreach scene [sta::scenes] {
    set corner [$scene name]
    set line [format "%-8s setup WNS %7.1f ps TNS %9.1f ps   hold WNS %7.1f ps TNS %9.1f ps" $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
    puts $report $line
    lappend summary "timing: $line"
  }
  close $report
  foreach scene [sta::scenes] {
    set corner [$scene name]
    tee -file $report_file -append -quiet [list report_checks -path_delay max -scenes $corner -group_path_count 10 -format end]
    tee -file $report_file -append -quiet [list report_checks -path_delay min -scenes $corner -group_path_count 10 -format end]
    tee -file $report_file -append -quiet [list report_checks -path_delay max -scenes $corner -fields {slew capacitance fanout} -digits 1]
    tee -file $report_file -append -quiet [list report_checks -path_delay min -scenes $corner -fields {slew capacitance fanout} -digits 1]
  }
  tee -file $report_file -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  puts [join $summary \n]
}

# The worst slack over all loaded corners, in ps.
proc worst_corner_slack {min_max} {
  set worst {}
  foreach scene [sta::scenes] {
    set slack [expr {1e12 * [sta::worst_slack_scene $scene $min_max]}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Extracts the routed wires once for each loaded corner, with that corner's
# model of the rules, and hands each result to its corner.
proc extract_corners {spef_prefix} {
  global extraction_models extraction_rules
  foreach scene [sta::scenes] {
    set corner [$scene name]
    define_process_corner -ext_model_index [dict get $extraction_models $corner] $corner
    extract_parasitics -ext_model_file $extraction_rules
    write_spef ${spef_prefix}_$corner.spef
    read_spef -corner $corner ${spef_prefix}_$corner.spef
  }
}
