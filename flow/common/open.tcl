source flow/common/setup.tcl
source flow/common/constraints.tcl

read_db $build_dir/$stage_in.odb
read_constraints $driver_sdc $mode_sdc
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source $rc_tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
