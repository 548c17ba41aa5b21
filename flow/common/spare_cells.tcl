set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_step [expr {round($row_height * $dbu)}]

# MASTERS AND NETS
set spare_master_list {}
foreach name $spare_masters {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spare cells: no master $name"
  }
  lappend spare_master_list $master
}
set tie_master [$db findMaster $spare_tie]
if {$tie_master eq "NULL"} {
  error "spare cells: no master $spare_tie"
}
set spare_clock_net [[$block findBTerm [lindex $clock_ports 0]] getNet]

# SCAN ENABLE TAPS
# The placer has already buffered scan_en, which case analysis holds still,
# so no later repair sees its slew. A spare flop takes the enable net of the
# nearest scan flop instead of the port's own net. Clock gates also have an
# SE pin, on test_mode, and are passed over.
set enable_taps {}
foreach inst [$block getInsts] {
  set enable [$inst findITerm SE]
  if {$enable ne "NULL" && [$enable getNet] ne "NULL" && [regexp {^SDF} [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend enable_taps [list $x $y [$enable getNet]]
  }
}
if {[llength $enable_taps] == 0} {
  error "spare cells: no scan flop to take $scan_enable from"
}

# CLUSTER COUNT
# The share is taken of the standard cells placed so far, taps aside.
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
    incr logic_cells
  }
}
set cluster_count [expr {max(1, round($spare_share * $logic_cells / [llength $spare_masters]))}]

# SITES OFF THE MACROS
# A cluster centre keeps the halo and a keep-out beyond it from every macro.
set keepout_x [expr {round(([lindex $macro_halo 0] + $spare_keepout) * $dbu)}]
set keepout_y [expr {round(([lindex $macro_halo 1] + $spare_keepout) * $dbu)}]
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $keepout_x}] [expr {[$box yMin] - $keepout_y}] \
      [expr {[$box xMax] + $keepout_x}] [expr {[$box yMax] + $keepout_y}]]
  }
}
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
for {set side [expr {int(ceil(sqrt($cluster_count)))}]} {1} {incr side} {
  set sites {}
  for {set row 0} {$row < $side} {incr row} {
    set y [expr {[$core yMin] + round(($row + 0.5) * $core_height / $side)}]
    set columns {}
    for {set column 0} {$column < $side} {incr column} {
      lappend columns [expr {[$core xMin] + round(($column + 0.5) * $core_width / $side)}]
    }
    if {$row % 2} {
      set columns [lreverse $columns]
    }
    foreach x $columns {
      set free 1
      foreach box $blocked {
        lassign $box lx ly ux uy
        if {$x > $lx && $x < $ux && $y > $ly && $y < $uy} {
          set free 0
          break
        }
      }
      if {$free} {
        lappend sites [list $x $y]
      }
    }
  }
  if {[llength $sites] >= $cluster_count} {
    break
  }
}

# CLUSTERS
# Each cluster sits on two rows at its site. The placer legalizes it with the
# rest, and the rows stop at the macro halos, so no spare lands inside one.
set rows_at [dict create]
foreach row [$block getRows] {
  dict set rows_at [lindex [$row getOrigin] 1] [$row getOrient]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set spare_area 0.0
set spare_cells 0
for {set index 0} {$index < $cluster_count} {incr index} {
  lassign [lindex $sites [expr {$index * [llength $sites] / $cluster_count}]] x y
  set y [expr {[$core yMin] + min(($core_height / $row_step) - 2, round(double($y - [$core yMin]) / $row_step)) * $row_step}]

  set tie [odb::dbInst_create $block $tie_master ${spare_prefix}_${index}_tie]
  set tie_net [odb::dbNet_create $block ${spare_prefix}_${index}_low]
  [$tie getFirstOutput] connect $tie_net
  set members [list $tie]
  foreach master $spare_master_list {
    regexp {^([A-Za-z0-9]+)_} [$master getName] -> base
    set inst [odb::dbInst_create $block $master ${spare_prefix}_${index}_[string tolower $base]]
    lappend members $inst
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr spare_cells
    if {[$master findMTerm SI] ne "NULL"} {
      [$inst findITerm CLK] connect $spare_clock_net
      set best_distance -1
      foreach tap $enable_taps {
        lassign $tap tap_x tap_y net
        set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best_distance $distance
          set enable_net $net
        }
      }
      [$inst findITerm SE] connect $enable_net
      [$inst findITerm D] connect $tie_net
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    $inst setDoNotTouch 1
  }
  $tie setDoNotTouch 1

  # TWO ROWS
  set half [expr {([llength $members] + 1) / 2}]
  foreach part [list [lrange $members 0 [expr {$half - 1}]] [lrange $members $half end]] {
    set width 0
    foreach inst $part {
      incr width [[$inst getMaster] getWidth]
    }
    set cursor [expr {(($x - $width / 2) / $site_width) * $site_width}]
    set orient [expr {[dict exists $rows_at $y] ? [dict get $rows_at $y] : "R0"}]
    foreach inst $part {
      $inst setOrient $orient
      $inst setLocation $cursor $y
      $inst setPlacementStatus PLACED
      incr cursor [[$inst getMaster] getWidth]
    }
    incr y $row_step
  }
}
global_connect
puts [format "spare cells: %d in %d clusters of %d, with %d ties, %.1f um2 (%.2f%% of %d cells)" \
  $spare_cells $cluster_count [llength $spare_masters] $cluster_count $spare_area \
  [expr {100.0 * $spare_cells / $logic_cells}] $logic_cells]
