source flow/top/settings.tcl
set view_corner $::env(VIEW_CORNER)
set timing_corners [list $view_corner]
set partition_views $::env(PARTITION_VIEWS)
set view_dir $::env(VIEW_DIR)

# One corner a session, because with several loaded every view takes the
# slow clock-to-output. The constraints leave out the driving cells, which a
# model would count into every arc.
set placed_blocks $hard_blocks
set hard_blocks {}
source flow/common/setup.tcl
foreach hard_block $placed_blocks {
  read_liberty -corner $view_corner $partition_views/${hard_block}_$view_corner.lib
}
source flow/common/constraints.tcl

read_db $build_dir/final/$design.odb
set ::clock_tree_built 1
# The partitions' part_id pins are tied, which the timer notes for a model;
# the constraints themselves were read cleanly by the flow.
read_sdc $mode_sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/final/${design}_$view_corner.spef

file mkdir $view_dir
write_timing_model -library_name ${design}_$view_corner -cell_name $design $view_dir/${design}_$view_corner.lib
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
puts "views: $view_dir/${design}_$view_corner.lib written"
