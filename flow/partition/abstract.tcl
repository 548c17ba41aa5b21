source flow/partition/settings.tcl
source flow/common/setup.tcl
source flow/common/constraints.tcl

# The views are timed without the driving cells, which a model would count
# into every arc. They stand in for the routed block at the top until then.
read_db $build_dir/place.odb
read_constraints $mode_sdc
source $rc_tcl
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
write_timing_model -library_name ${design}_ss -cell_name $design $build_dir/${design}_ss.lib
