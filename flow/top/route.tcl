source flow/top/settings.tcl
set timing_corners $repair_corners
set ::clock_tree_built 1
set stage_in cts
source flow/top/open.tcl
source flow/common/corner_timing.tcl
time_scan_inputs

# GLOBAL ROUTE
# The router lets an edge exceed its adjusted capacity where real tracks are
# free, and writes the congestion report only then. Any entry in it stops
# the run before detailed routing.
proc check_overflow {report_file} {
  if {![file exists $report_file]} {
    return
  }
  set report [open $report_file]
  set count [regexp -all -line {^violation type} [read $report]]
  close $report
  if {$count > 0} {
    error "global route: $count gcells over capacity (see $report_file)"
  }
}

dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file delete $build_dir/route.congestion.rpt $build_dir/route.congestion_repair.rpt
global_route -congestion_report_file $build_dir/route.congestion.rpt -verbose
check_overflow $build_dir/route.congestion.rpt
estimate_parasitics -global_routing
report_corner_timing $build_dir/groute.timing.rpt

# REPAIR ON THE GLOBAL ROUTES
# Slew and capacitance are repaired again on the routed wires. The scan
# enable's branches at the spine's east end met the slew limit at placement
# and missed it once routed.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $route_hold_margin {*}$hold_repair_options
set_dont_use $dont_use
detailed_placement -max_displacement $detail_max_displacement
global_route -end_incremental -congestion_report_file $build_dir/route.congestion_repair.rpt
check_overflow $build_dir/route.congestion_repair.rpt
estimate_parasitics -global_routing
report_corner_timing $build_dir/groute_repair.timing.rpt
if {[worst_corner_slack max] < $groute_setup_floor} {
  error "global route: setup misses by [format %.1f [expr {-[worst_corner_slack max]}]] ps, too far for detailed routing"
}

# ANTENNAS
set antenna_violations [check_antennas -report_file $build_dir/route.antenna_global.rpt]
if {$antenna_violations > 0} {
  repair_antennas -ratio_margin 10
  set antenna_violations [check_antennas -report_file $build_dir/route.antenna_global.rpt]
}
puts "antenna: $antenna_violations violations on the global routes"

# DETAILED ROUTE
file delete $build_dir/route.drc.rpt
detailed_route -output_drc $build_dir/route.drc.rpt \
  -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer

# HOLD ON THE EXTRACTED WIRES
extract_corners $build_dir/route
report_corner_timing $build_dir/route_extracted.timing.rpt
if {[worst_corner_slack min] < $eco_hold_margin} {
  global_route -start_incremental
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_repair_options
  set_dont_use $dont_use
  detailed_placement -max_displacement $detail_max_displacement
  global_route -end_incremental
  detailed_route -output_drc $build_dir/route.drc.rpt \
    -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer
}

# MARKERS LEFT BY THE INCREMENTAL ROUTE
# The incremental route around new hold buffers can circle between a few
# spacing markers on M2. The nets named in the markers lose their wires and
# are routed again, up to twice.
for {set round 0} {$round < 2} {incr round} {
  set report [open $build_dir/route.drc.rpt]
  set marker_nets [lsort -unique [regexp -all -inline {net:[^ \n]+} [read $report]]]
  close $report
  if {[llength $marker_nets] == 0} {
    break
  }
  foreach item $marker_nets {
    set net [[ord::get_db_block] findNet [string range $item 4 end]]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "route: round [expr {$round + 1}], [llength $marker_nets] nets in markers routed again"
  detailed_route -output_drc $build_dir/route.drc.rpt \
    -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer
}

set stage_out route
source flow/common/save.tcl

# TIMING OF THE SAVED ROUTE
extract_corners $build_dir/route
report_corner_timing $build_dir/route.timing.rpt

# RESULT
# The router writes its report even when it is empty.
if {![file exists $build_dir/route.drc.rpt]} {
  error "route: no DRC report from the router"
}
set drc_file [open $build_dir/route.drc.rpt]
set drc_count [regexp -all -line {^\s*violation type} [read $drc_file]]
close $drc_file
set antenna_violations [check_antennas -report_file $build_dir/route.antenna.rpt]
puts "route: $drc_count DRC violations, $antenna_violations antenna violations"
if {$drc_count > 0 || $antenna_violations > 0} {
  error "route: $drc_count DRC and $antenna_violations antenna violations left (see $build_dir/route.drc.rpt)"
}
