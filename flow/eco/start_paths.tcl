source flow/partition/settings.tcl
set timing_corners $report_corners
set ::clock_tree_built 1
source flow/common/setup.tcl
source flow/common/constraints.tcl

# START DATABASE
# The worst paths through the pins and nets of the change as they were in
# the start database, with its own parasitics, beside the final report.
set frozen_dir $::env(FROZEN_DIR)
read_db $frozen_dir/$design.odb
read_constraints $driver_sdc $mode_sdc
set_propagated_clock [all_clocks]
foreach corner $timing_corners {
  read_spef -corner $corner $frozen_dir/${design}_$corner.spef
}
time_scan_inputs
source $build_dir/eco/patch.tcl
source $build_dir/eco/changed.tcl

set report $build_dir/final/$design.start_paths.rpt
file delete $report
foreach move $eco_moves {
  lassign $move cell pin
  foreach scene [sta::scenes] {
    foreach delay {max min} {
      tee -file $report -append -quiet [list report_checks -through [get_pins $cell/$pin] \
        -scenes [$scene name] -path_delay $delay -fields {slew capacitance fanout} -digits 1]
    }
  }
}
foreach net_name $eco_changed_nets {
  if {[get_nets -quiet $net_name] eq ""} {
    continue
  }
  foreach scene [sta::scenes] {
    foreach delay {max min} {
      tee -file $report -append -quiet [list report_checks -through [get_nets $net_name] \
        -scenes [$scene name] -path_delay $delay -fields {slew capacitance fanout} -digits 1]
    }
  }
}
