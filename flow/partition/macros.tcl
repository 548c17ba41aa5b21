source flow/partition/settings.tcl
set stage_in floorplan
source flow/common/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

# MACRO QUERIES
set banks {}
set syndrome_ram {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $row_store_master} {
    lappend banks [$inst getName]
  } elseif {$master eq $syndrome_master} {
    lappend syndrome_ram [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 4 || [llength $syndrome_ram] != 1} {
  error "expected 4 x $row_store_master and 1 x $syndrome_master, found [llength $banks] and [llength $syndrome_ram]"
}
set bank_master [[ord::get_db] findMaster $row_store_master]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]

# ROW STORE STACKS
# The pins of these macros lie on their west edge, so the west stack is
# mirrored (MY) to turn them towards the core.
set west_x [expr {ceil($core_lx / $macro_grid_x) * $macro_grid_x}]
set east_x [expr {floor(($core_ux - $bank_width) / $macro_grid_x) * $macro_grid_x}]
set upper_y [expr {floor(($core_uy - $bank_height) / $macro_grid_y) * $macro_grid_y}]
set lower_y [expr {floor(($upper_y - $macro_stack_gap - $bank_height) / $macro_grid_y) * $macro_grid_y}]

place_macro -macro_name [lindex $banks 0] -location [list $west_x $upper_y] -orientation MY -exact
place_macro -macro_name [lindex $banks 1] -location [list $west_x $lower_y] -orientation MY -exact
place_macro -macro_name [lindex $banks 2] -location [list $east_x $upper_y] -orientation R0 -exact
place_macro -macro_name [lindex $banks 3] -location [list $east_x $lower_y] -orientation R0 -exact

# SYNDROME MEMORY
set ram_master [[ord::get_db] findMaster $syndrome_master]
set ram_width [expr {double([$ram_master getWidth]) / $dbu}]
set ram_x [expr {round((($core_lx + $core_ux) / 2 - $ram_width / 2) / $macro_grid_x) * $macro_grid_x}]
set ram_y [expr {ceil(($core_ly + $pin_band_share * ($core_uy - $core_ly)) / $macro_grid_y) * $macro_grid_y}]
place_macro -macro_name $syndrome_ram -location [list $ram_x $ram_y] -orientation R0 -exact

foreach name [concat $banks $syndrome_ram] {
  set inst [$block findInst $name]
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  puts [format "macro %-28s %-4s at %8.3f %8.3f" $name [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

set stage_out macros
source flow/common/save.tcl
