source flow/partition/settings.tcl
set timing_corners $repair_corners
set ::clock_tree_built 1
source flow/common/setup.tcl
source flow/common/constraints.tcl
source flow/common/corner_timing.tcl

# FROZEN DATABASE
# The routed and filled database of the frozen design, with the parasitics
# that its own run extracted.
set frozen_dir $::env(FROZEN_DIR)
set patch_file $::env(ECO_PATCH)
read_db $frozen_dir/$design.odb
read_constraints $driver_sdc $mode_sdc
set_propagated_clock [all_clocks]
source $rc_tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
time_scan_inputs
foreach corner $timing_corners {
  read_spef -corner $corner $frozen_dir/${design}_$corner.spef
}
report_corner_timing $build_dir/eco_frozen.timing.rpt

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source $patch_file

remove_fillers
global_route -start_incremental

# NEW CONE CELLS AND NETS
set new_insts {}
foreach cell $eco_cells {
  lassign $cell name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  lappend new_insts [odb::dbInst_create $block $master $name]
}
foreach net_name $eco_nets {
  odb::dbNet_create $block $net_name
}

proc frozen_iterm {block inst_name pin_name} {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name in the frozen database"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "eco: no pin $pin_name on $inst_name"
  }
  return $iterm
}

set touched_nets {}
foreach connection $eco_pins {
  lassign $connection inst_name pin_name target
  lassign $target kind name pin
  if {$kind eq "net"} {
    set net [$block findNet $name]
  } else {
    set net [[frozen_iterm $block $name $pin] getNet]
    if {$net eq "NULL"} {
      error "eco: $name/$pin drives no net in the frozen database"
    }
    lappend touched_nets [$net getName]
  }
  [frozen_iterm $block $inst_name $pin_name] connect $net
}

# CHANGED REGISTER INPUTS
set old_nets {}
foreach connection $eco_register_inputs {
  lassign $connection inst_name pin_name net_name
  set iterm [frozen_iterm $block $inst_name $pin_name]
  lappend old_nets [$iterm getNet]
  $iterm disconnect
  $iterm connect [$block findNet $net_name]
  puts "eco: $inst_name/$pin_name now on $net_name"
}

# DEAD GATES
# The old cones are swept from the registers' former input nets backwards:
# a gate whose outputs have no load goes, and its inputs are looked at next.
proc net_has_load {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set removed_cells {}
set pending {}
foreach net $old_nets {
  lappend pending [$net getName]
}
while {[llength $pending] > 0} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL"} {
    continue
  }
  if {[net_has_load $net]} {
    lappend touched_nets [$net getName]
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  foreach inst $drivers {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
      error "eco: [$inst getName] would be left without loads, a register or macro"
    }
    foreach iterm [$inst getITerms] {
      set input_net [$iterm getNet]
      if {$input_net ne "NULL" && [$iterm isInputSignal] && [$input_net getSigType] eq "SIGNAL"} {
        lappend pending [$input_net getName]
      }
    }
    lappend removed_cells "[$inst getName] [$master getName]"
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "eco: [llength $eco_cells] cells added, [llength $removed_cells] removed"
foreach cell $removed_cells {
  puts "eco: removed $cell"
}

# PLACEMENT OF THE NEW CELLS
# Each new cell starts at the centre of the cells that it connects to, and
# only the new cells may move while the placer legalizes them.
foreach inst $new_insts {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && [$other_inst isPlaced]} {
        lassign [$other_inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
  }
  if {$count == 0} {
    error "eco: [$inst getName] connects to no placed cell"
  }
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $inst setPlacementStatus PLACED
}

proc place_new_cells {block new_insts max_displacement} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $new_insts $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement $max_displacement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

place_new_cells $block $new_insts $detail_max_displacement
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  puts [format "eco: placed %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# INCREMENTAL GLOBAL ROUTE
# Every net whose pins changed loses its wires and is routed again; all
# other wires stay as they are.
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend touched_nets [$net getName]
    }
  }
}
set rerouted {}
foreach name [lsort -unique $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted [$net getName]
}
puts "eco: [llength $rerouted] nets to route: [join $rerouted {, }]"
global_route -end_incremental
estimate_parasitics -global_routing
report_corner_timing $build_dir/eco_groute.timing.rpt

# REPAIR OF WHAT THE CHANGE BROKE
# Only ends that now fail are repaired, and only new cells may move.
if {[worst_corner_slack max] < 0 || [worst_corner_slack min] < 0} {
  set masters_before [dict create]
  foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  if {[worst_corner_slack max] < 0} {
    repair_timing -setup
  }
  if {[worst_corner_slack min] < 0} {
    unset_dont_use $hold_cells
    repair_timing -hold {*}$hold_repair_options
    set_dont_use $dont_use
  }
  set movable $new_insts
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
      lappend movable $inst
      puts "eco: repair added or resized $name ([[$inst getMaster] getName])"
    }
  }
  place_new_cells $block [lsort -unique $movable] $detail_max_displacement
  global_route -end_incremental
  estimate_parasitics -global_routing
  report_corner_timing $build_dir/eco_repair.timing.rpt
}

# DETAILED ROUTE
file delete $build_dir/route.drc.rpt
detailed_route -output_drc $build_dir/route.drc.rpt \
  -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer

set stage_out route
source flow/common/save.tcl

# RESULT
if {![file exists $build_dir/route.drc.rpt]} {
  error "eco: no DRC report from the router"
}
set drc_file [open $build_dir/route.drc.rpt]
set drc_count [regexp -all -line {^\s*violation type} [read $drc_file]]
close $drc_file
set antenna_violations [check_antennas -report_file $build_dir/route.antenna.rpt]
puts "eco: $drc_count DRC violations, $antenna_violations antenna violations"
if {$drc_count > 0 || $antenna_violations > 0} {
  error "eco: $drc_count DRC and $antenna_violations antenna violations left (see $build_dir/route.drc.rpt)"
}
