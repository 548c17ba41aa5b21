source flow/top/settings.tcl
source flow/common/setup.tcl
source flow/common/constraints.tcl

# NETLIST
set netlist $netlist_dir/$design.v
if {[info exists ::env(NETLIST)]} {
  set netlist $::env(NETLIST)
}
read_verilog $netlist
link_design $design
read_constraints $mode_sdc $driver_sdc

# DIE FROM THE PARTITION OUTLINE
set db [ord::get_db]
set partition [$db findMaster $partition_master]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set partition_width [expr {double([$partition getWidth]) / $dbu}]
set partition_height [expr {double([$partition getHeight]) / $dbu}]
set die_width [expr {$partition_columns * $partition_width + ($partition_columns - 1) * $channel_width + 2 * $edge_width}]
set die_height [expr {2 * $partition_height + $spine_height + 2 * $edge_width}]
set die_width [expr {ceil($die_width / $macro_grid_x) * $macro_grid_x}]
set die_height [expr {ceil($die_height / (2 * $row_height)) * 2 * $row_height}]
puts [format "floorplan: partition %.2f x %.2f um, die %.2f x %.2f um" \
  $partition_width $partition_height $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $tracks_tcl

set stage_out floorplan
source flow/common/save.tcl
