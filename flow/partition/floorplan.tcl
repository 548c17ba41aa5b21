source flow/partition/settings.tcl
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

# CORE SIZE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_side [expr {sqrt(($cell_area + $macro_area) / $core_utilization)}]
set core_side [expr {round($core_side / $core_step) * $core_step}]
# A release may keep an earlier outline while its cells stay within the
# floorplan check's band around the target utilization.
if {[info exists kept_core_side]} {
  set core_side $kept_core_side
}
set die_side [expr {$core_side + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f um square, utilization %.1f%%" \
  $cell_area $macro_area $core_side [expr {100 * ($cell_area + $macro_area) / $core_side / $core_side}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_side}] [expr {$core_margin + $core_side}]]
source $tracks_tcl

set stage_out floorplan
source flow/common/save.tcl
