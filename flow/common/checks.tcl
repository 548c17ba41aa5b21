set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set check_report $build_dir/$stage_out.checks.rpt
set report [open $check_report w]
set failed {}

# PLACEMENT
puts $report "== placement"
if {[catch {check_placement -verbose -report_file_name $build_dir/$stage_out.placement.rpt} message]} {
  puts $report $message
  puts $report "result: fail"
  lappend failed placement
} else {
  set unplaced 0
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
  puts $report "unplaced instances: $unplaced"
  puts $report "result: [expr {$unplaced == 0 ? {pass} : {fail}}]"
  if {$unplaced > 0} {
    lappend failed placement
  }
}

# MACROS
puts $report "== macros"
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macro_boxes {}
set macro_faults 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  set faults {}
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend faults "off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "not fixed ([$inst getPlacementStatus])"
  }
  foreach other $macro_boxes {
    lassign $other other_name lx ly ux uy
    if {[$box xMin] < $ux && $lx < [$box xMax] && [$box yMin] < $uy && $ly < [$box yMax]} {
      lappend faults "overlaps $other_name"
    }
  }
  lappend macro_boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  puts $report [format "%s %s %s %.3f %.3f %s" $name [[$inst getMaster] getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [expr {[llength $faults] ? [join $faults {, }] : {ok}}]]
  incr macro_faults [llength $faults]
}
puts $report "macros: [llength $macro_boxes], faults: $macro_faults"
puts $report "result: [expr {$macro_faults == 0 ? {pass} : {fail}}]"
if {$macro_faults > 0} {
  lappend failed macros
}

# SUPPLY PINS
puts $report "== supply_pins"
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      if {$open_pins < 20} {
        puts $report "open: [$inst getName]/[[$iterm getMTerm] getName]"
      }
      incr open_pins
    }
  }
}
puts $report "unconnected supply pins: $open_pins"
puts $report "result: [expr {$open_pins == 0 ? {pass} : {fail}}]"
if {$open_pins > 0} {
  lappend failed supply_pins
}

# POWER GRID
foreach net_name {VDD VSS} {
  puts $report "== power_grid $net_name"
  if {[catch {check_power_grid -net $net_name -error_file $build_dir/$stage_out.grid_$net_name.rpt} message]} {
    puts $report $message
    puts $report "result: fail"
    lappend failed "power_grid $net_name"
  } else {
    puts $report "result: pass"
  }
}
close $report

# The floorplan check reads each section's result line and fails on a missing
# section as on a fault.

if {[llength $failed] > 0} {
  error "layout checks failed: [join $failed {, }] (see $check_report)"
}
puts "checks: placement, macros, supply pins and power grid pass"
