source flow/partition/settings.tcl
set view_corner slow
if {[info exists ::env(VIEW_CORNER)]} {
  set view_corner $::env(VIEW_CORNER)
}
set timing_corners [list $view_corner]
source flow/common/setup.tcl
source flow/common/constraints.tcl

# One corner a session, because with several loaded every view takes the
# slow clock-to-output. The constraints leave out the driving cells, which a
# model would count into every arc.
set final_dir $build_dir/final
read_db $final_dir/$design.odb
set ::clock_tree_built 1
read_constraints $mode_sdc
set_propagated_clock [all_clocks]
read_spef $final_dir/${design}_$view_corner.spef

write_timing_model -library_name ${design}_$view_corner -cell_name $design $final_dir/${design}_$view_corner.lib
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $final_dir/$design.lef
}

# CLOCK PIN SLEW AT THIS CORNER
set worst_slew 0.0
set worst_pin ""
foreach pin [get_pins -hierarchical * -filter "is_register_clock == 1"] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "views: %s written, clock pin slew up to %.1f ps (%s)" $view_corner $worst_slew $worst_pin]
