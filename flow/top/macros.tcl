source flow/top/settings.tcl
set stage_in floorplan
source flow/common/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PARTITIONS BY INDEX
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    lappend partitions [$inst getName]
  }
}
set partitions [lsort -dictionary $partitions]
if {[llength $partitions] != 2 * $partition_columns} {
  error "expected [expr {2 * $partition_columns}] x $partition_master, found [llength $partitions]"
}
set master [[ord::get_db] findMaster $partition_master]
set partition_width [expr {double([$master getWidth]) / $dbu}]
set partition_height [expr {double([$master getHeight]) / $dbu}]

# TWO ROWS ABOUT THE SPINE
# Partition p sits in row p div 3 (0 upper) and column p mod 3 (0 west). The
# lower row is mirrored about the x axis, so its pins face the spine too.
set lower_y [expr {round($edge_width / $macro_grid_y) * $macro_grid_y}]
set upper_y [expr {round(($edge_width + $partition_height + $spine_height) / $macro_grid_y) * $macro_grid_y}]
set index 0
foreach name $partitions {
  set row [expr {$index / $partition_columns}]
  set column [expr {$index % $partition_columns}]
  set x [expr {round(($edge_width + $column * ($partition_width + $channel_width)) / $macro_grid_x) * $macro_grid_x}]
  if {$row == 0} {
    place_macro -macro_name $name -location [list $x $upper_y] -orientation R0 -exact
  } else {
    place_macro -macro_name $name -location [list $x $lower_y] -orientation MX -exact
  }
  [$block findInst $name] setPlacementStatus LOCKED
  incr index
}

# ROWS IN THE SPINE ONLY
# Channels between the partitions and at the die edge stay plain, so the top
# logic and its rails live in the spine alone.
set spine_low [expr {$lower_y + $partition_height}]
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $spine_low * $dbu || [$box yMax] > $upper_y * $dbu} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts [format "spine: %.3f to %.3f um, %d rows kept, %d removed" \
  $spine_low $upper_y [llength [$block getRows]] $removed]

set stage_out macros
source flow/common/save.tcl
