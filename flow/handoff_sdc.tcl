set level $::env(SDC_LEVEL)
set mode $::env(SDC_MODE)
set corner $::env(SDC_CORNER)
set check_only [info exists ::env(SDC_CHECK)]
source flow/$level/settings.tcl

# LIBRARIES AND PARTITION VIEWS
# One corner a session, as in sign-off, because a budget's reference pin
# arrives at another time at each corner.
set timing_corners [list $corner]
set placed_blocks $hard_blocks
set hard_blocks {}
source flow/common/setup.tcl
foreach hard_block $placed_blocks {
  read_liberty -corner $corner $build_root/$hard_block/final/${hard_block}_$corner.lib
}
source flow/common/constraints.tcl

# ROUTED DESIGN
# Parasitics go in ahead of the constraints, as in sign-off, so that each
# budget's reference pin is picked on the extracted clock tree.
set final_dir $build_dir/final
read_db $final_dir/$design.odb
read_spef -corner $corner $final_dir/${design}_$corner.spef
set ::clock_tree_built 1
if {[llength $placed_blocks] > 0} {
  # The tied part_id pins of the partitions draw one warning at the first
  # update, which is made here so that the constraints read cleanly.
  tee -variable first_update -quiet {report_tns}
}

# CONSTRAINTS
set handoff_sdc $final_dir/${design}_$corner.$mode.sdc
set slack_file $final_dir/${design}_$corner.$mode.slack
if {$check_only} {
  read_constraints $handoff_sdc
} else {
  read_constraints $driver_sdc $::env(CONSTRAINTS_DIR)/$design.$mode.sdc
}
set_propagated_clock [all_clocks]

# SLACK
# The worst slack, and the worst at each end of a path from an input or to
# an output, with and without the timer's reconvergence credit. A budget
# against a register's clock pin earns that credit on output paths, and a
# budget against the clock edge cannot.
proc port_path_slacks {min_max} {
  set slacks {}
  foreach {direction ports} [list -from [all_inputs -no_clocks] -to [all_outputs]] {
    with_output_to_variable text [list report_checks -path_delay $min_max $direction $ports \
      -group_path_count 100000 -endpoint_path_count 1 -format end -digits 4]
    set group ""
    foreach line [split $text \n] {
      if {[regexp {^\S+ group (\S+)} $line -> group]} {
        continue
      }
      if {[regexp {^(\S+) .*\s(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $line -> end slack]} {
        dict set slacks "$direction $group $end" $slack
      }
    }
  }
  return $slacks
}

set results {}
foreach crpr {1 0} {
  set sta_crpr_enabled $crpr
  foreach check {setup hold} min_max {max min} {
    dict set results $crpr $check worst [format %.4f [expr {1e12 * [sta::worst_slack_cmd $min_max]}]]
    dict set results $crpr $check ports [port_path_slacks $min_max]
  }
}
set sta_crpr_enabled 1
foreach check {setup hold} {
  puts [format "handoff-sdc %s %s %s: %s SDC, %s %s ps, without reconvergence credit %s ps, %d port path ends" \
    $level $mode $corner [expr {$check_only ? {hand-off} : {release}}] $check [dict get $results 1 $check worst] \
    [dict get $results 0 $check worst] [dict size [dict get $results 1 $check ports]]]
}

if {$check_only} {
  # AGAINST THE RELEASE'S OWN SDC
  # Without the credit both must time alike, at the worst path and at every
  # port path end. With it, the hand-off SDC may only come out lower.
  set stream [open $slack_file]
  set release [read $stream]
  close $stream
  set failures {}
  foreach check {setup hold} {
    set summary {}
    foreach crpr {1 0} {
      set worst [expr {[dict get $results $crpr $check worst] - [dict get $release $crpr $check worst]}]
      set ports [dict get $results $crpr $check ports]
      set release_ports [dict get $release $crpr $check ports]
      if {[lsort [dict keys $ports]] ne [lsort [dict keys $release_ports]]} {
        lappend failures "$check: other port path ends than the release's SDC"
        continue
      }
      set differences [lmap {end slack} $ports {expr {$slack - [dict get $release_ports $end]}}]
      if {[llength $differences] == 0} {
        lappend failures "$check: no port path ends"
        continue
      }
      set lowest [tcl::mathfunc::min {*}$differences]
      set highest [tcl::mathfunc::max {*}$differences]
      lappend summary [format "worst %+.4f ps, port path ends %+.4f to %+.4f ps" $worst $lowest $highest]
      if {max($worst, $highest) > 0.01 || ($crpr == 0 && min($worst, $lowest) < -0.01)} {
        lappend failures "$check [expr {$crpr ? {with} : {without}}] the credit"
      }
    }
    puts "handoff-sdc $level $mode $corner: $check against the release's SDC, [lindex $summary 0]; without the credit, [lindex $summary 1]"
  }
  if {[llength $failures] > 0} {
    error "handoff-sdc $level $mode $corner: $handoff_sdc times differently from the release's SDC: [join $failures {, }]"
  }
  puts "handoff-sdc $level $mode $corner: pass"
} else {
  # PORT BUDGETS AS VALUES
  # The release's budgets count from a register's clock pin (-reference_pin).
  # Each is written against the clock edge instead, with that pin's arrival:
  # an input adds the late arrival to -max and the early one to -min, and an
  # output subtracts the early arrival from -max and the late one from -min.
  set written [file tempfile written_file]
  close $written
  write_sdc -no_timestamp $written_file
  set stream [open $written_file]
  set text [read $stream]
  close $stream
  file delete $written_file

  set clock_rise {}
  foreach line [regexp -all -inline -line {^create_clock .*$} $text] {
    regexp -- {-name (\S+)} $line -> name
    set rise 0.0
    regexp -- {-waveform \{(\S+)} $line -> rise
    dict set clock_rise $name $rise
  }

  proc clock_arrival {pin clock side} {
    global clock_rise corner
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 [get_pins $pin]]
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
      error "handoff-sdc: no rising $clock arrival at $pin"
    }
    return [expr {[set $side] - [dict get $clock_rise $clock]}]
  }

  set lines {}
  set converted 0
  set noted 0
  foreach line [split $text \n] {
    if {!$noted && ![string match #* $line]} {
      lappend lines "# Written by flow/handoff_sdc.tcl from the routed layout and the release's constraints. Port delays"
      lappend lines "# count from the clock edge and include the clock arrival, at the $corner corner, at the register"
      lappend lines "# that the release's constraints count the budgets from."
      set noted 1
    }
    if {![regexp {^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{([^\}]+)\}\]([^\[]*) -reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports \{[^\}]+\}\])$} \
        $line -> command delay clock flags pin ports]} {
      if {[string match *reference_pin* $line]} {
        error "handoff-sdc: cannot write as a value: $line"
      }
      lappend lines $line
      continue
    }
    if {[string match *-clock_fall* $flags]} {
      error "handoff-sdc: a budget against the falling edge is not converted: $line"
    }
    set sides [regexp -all -inline -- {-max|-min} $flags]
    if {$sides eq ""} {
      set sides {-max -min}
    }
    set other_flags [string trim [regsub -all -- {-max|-min} $flags {}]]
    foreach side $sides {
      if {$command eq "set_input_delay"} {
        set value [expr {$delay + [clock_arrival $pin $clock [expr {$side eq "-max" ? "late" : "early"}]]}]
      } else {
        set value [expr {$delay - [clock_arrival $pin $clock [expr {$side eq "-max" ? "early" : "late"}]]}]
      }
      lappend lines [format "%s %.4f -clock \[get_clocks {%s}\] %s %s %s" $command $value $clock $other_flags $side $ports]
      incr converted
    }
  }

  set stream [open $handoff_sdc w]
  puts -nonewline $stream [join $lines \n]
  close $stream
  set stream [open $slack_file w]
  puts $stream $results
  close $stream
  puts "handoff-sdc $level $mode $corner: $handoff_sdc written, $converted port delays as values"
}
