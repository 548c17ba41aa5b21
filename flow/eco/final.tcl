source flow/partition/settings.tcl
set timing_corners $report_corners
set ::clock_tree_built 1
source flow/common/setup.tcl
source flow/common/constraints.tcl
source flow/common/corner_timing.tcl

# FROZEN DATABASE WITH THE CHANGE
# Release 1.1's routed and filled database, its pins moved as in the pins
# stage and the changed nets' wiring written again from the spliced DEF.
# Nothing here places, routes or fills. Starting from the database, not the
# DEF, keeps every object's order and so the abstract's bytes.
read_db $::env(FROZEN_DIR)/$design.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
source $build_dir/eco/patch.tcl
source $build_dir/eco/changed.tcl
source flow/eco/moves.tcl
eco_connect_spares $block $eco_spares
eco_move_pins $block $eco_moves

foreach item $eco_wires {
  lassign $item net_name elements
  set net [$block findNet $net_name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::new_dbWireEncoder]
  $encoder begin $wire
  foreach element $elements {
    lassign $element kind layer_name x y
    $encoder newPath [$tech findLayer $layer_name] ROUTED
    $encoder addPoint $x $y
    switch $kind {
      wire {
        $encoder addPoint {*}[lrange $element 4 5]
      }
      rect {
        $encoder addRect {*}[lrange $element 4 7]
      }
      via {
        set via_name [lindex $element 4]
        set via [$tech findVia $via_name]
        if {$via ne "NULL"} {
          $encoder addTechVia $via
        } else {
          $encoder addVia [$block findVia $via_name]
        }
      }
    }
  }
  $encoder end
  odb::delete_dbWireEncoder $encoder
  puts "eco: $net_name wired again with [llength $elements] elements"
}
read_constraints $driver_sdc $mode_sdc
set_propagated_clock [all_clocks]
source $rc_tcl
set_wire_rc -clock -layer $clock_wire_layer
time_scan_inputs

# HAND-OFF DATABASE
set final_dir $build_dir/final
file mkdir $final_dir
write_db $final_dir/$design.odb
write_def $final_dir/$design.def
write_verilog -remove_cells $fill_cells $final_dir/$design.v
write_sdc -no_timestamp $final_dir/$design.sdc

# PARASITICS AND TIMING
extract_corners $final_dir/$design
report_corner_timing $final_dir/$design.timing.rpt
tee -file $final_dir/$design.timing.rpt -append -quiet {report_clock_skew -setup}
tee -file $final_dir/$design.timing.rpt -append -quiet {report_clock_skew -hold}
tee -file $final_dir/$design.area.rpt -quiet {report_design_area}

# CHANGED NETS
# The worst setup and hold paths through each moved pin and each net whose
# wiring changed, at each corner.
set changed_report $final_dir/$design.changed.rpt
file delete $changed_report
foreach move $eco_moves {
  lassign $move cell pin
  foreach scene [sta::scenes] {
    foreach delay {max min} {
      tee -file $changed_report -append -quiet [list report_checks -through [get_pins $cell/$pin] \
        -scenes [$scene name] -path_delay $delay -fields {slew capacitance fanout} -digits 1]
    }
  }
}
foreach net_name $eco_changed_nets {
  foreach scene [sta::scenes] {
    foreach delay {max min} {
      tee -file $changed_report -append -quiet [list report_checks -through [get_nets $net_name] \
        -scenes [$scene name] -path_delay $delay -fields {slew capacitance fanout} -digits 1]
    }
  }
}

set stage_out final
source flow/common/checks.tcl

set setup_slack [worst_corner_slack max]
set hold_slack [worst_corner_slack min]
if {$setup_slack < 0 || $hold_slack < 0} {
  error [format "final: setup %.1f ps, hold %.1f ps over the corners" $setup_slack $hold_slack]
}
