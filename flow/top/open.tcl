# The common setup reads each partition's placed abstract and its slow view
# at every corner. From the clock tree on, the top reads the final views
# instead, one Liberty file a corner, so the partitions are kept out of the
# common setup and read here.
set placed_blocks $hard_blocks
set hard_blocks {}
source flow/common/setup.tcl
set hard_blocks $placed_blocks
foreach hard_block $hard_blocks {
  set view_dir $build_root/$hard_block/$hard_block_views
  foreach corner $timing_corners {
    read_liberty -corner $corner $view_dir/${hard_block}_$corner.lib
  }
}
source flow/common/constraints.tcl

# SCAN INPUTS BY CHAIN
# The common proc times every scan input against the first clock, but the
# top's last chain runs on mgmt_clk. Each input is timed against the clock
# of its own chain here, or hold repair never sees that chain's head.
proc time_scan_inputs {} {
  global scan_in_port scan_chains
  set chain 0
  foreach {clock count} $scan_chains {
    set outside [at_mean_arrival $clock]
    for {set k 0} {$k < $count} {incr k} {
      set port [get_ports "$scan_in_port\[$chain\]"]
      unset_case_analysis $port
      set_input_delay {*}$outside -min 0 $port
      incr chain
    }
  }
}

read_db $build_dir/$stage_in.odb

# FINAL ABSTRACT AGAINST THE PLACED ONE
# The database keeps the abstract that the floorplan was made with. Its
# outline and pins must be those of the final LEF, or the top has to be
# planned again on the final views.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach hard_block $hard_blocks {
  set lef [open $build_root/$hard_block/$hard_block_views/$hard_block.lef]
  set lef_text [read $lef]
  close $lef
  set master [[ord::get_db] findMaster $hard_block]
  regexp {SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $lef_text -> lef_width lef_height
  set faults {}
  if {round($lef_width * $dbu) != [$master getWidth] || round($lef_height * $dbu) != [$master getHeight]} {
    lappend faults "outline $lef_width x $lef_height um"
  }
  set lef_boxes [dict create]
  set pin ""
  foreach line [split $lef_text \n] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set pin $name
      dict set lef_boxes $pin {}
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    } elseif {$pin ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> lx ly ux uy]} {
      set rect [lmap value [list $lx $ly $ux $uy] {expr {round($value * $dbu)}}]
      set box [dict get $lef_boxes $pin]
      if {$box ne ""} {
        set rect [list [expr {min([lindex $box 0], [lindex $rect 0])}] [expr {min([lindex $box 1], [lindex $rect 1])}] \
          [expr {max([lindex $box 2], [lindex $rect 2])}] [expr {max([lindex $box 3], [lindex $rect 3])}]]
      }
      dict set lef_boxes $pin $rect
    }
  }
  dict for {name lef_box} $lef_boxes {
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
      lappend faults "pin $name missing"
      continue
    }
    set box [$mterm getBBox]
    if {$lef_box ne [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      lappend faults "pin $name moved"
    }
  }
  set lef_pins [dict size $lef_boxes]
  if {$lef_pins != [llength [$master getMTerms]]} {
    lappend faults "[llength [$master getMTerms]] pins placed, $lef_pins final"
  }
  if {[llength $faults] > 0} {
    error "$hard_block: final abstract differs from the placed one: [join [lrange $faults 0 9] {, }]"
  }
  puts "views: $hard_block read from its final views, outline and $lef_pins pins as placed"
}

# TIED PARTITION PINS
# The timer warns once, at its first update, that the tied part_id pins may
# switch logic inside the partitions' timing models. Behind a built tree the
# constraints update the timer while they are read and would stop on that
# warning, so the first update is made here and the warning shown.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  tee -variable first_update -quiet {report_tns}
  puts [join [regexp -all -inline -line {^.*part_id.*$} $first_update] \n]
}

read_constraints $driver_sdc $mode_sdc
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source $rc_tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
