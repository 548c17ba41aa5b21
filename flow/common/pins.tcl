set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# PORTS BY GROUP
set ports_by_group [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  regsub {\[[0-9]+\]$} $name {} group
  dict lappend ports_by_group $group $name
}
set placed_groups {}

# PIN ROWS, ONE PER EDGE
dict for {edge groups} $pin_groups {
  set ordered {}
  foreach group $groups {
    if {![dict exists $ports_by_group $group]} {
      error "pin group $group matches no port"
    }
    lappend ordered {*}[lsort -dictionary [dict get $ports_by_group $group]]
    lappend placed_groups $group
  }

  set layer_name [dict get $pin_layers $edge]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set track [expr {double([$layer getPitch]) / $dbu}]
  set pin_width [expr {double([$layer getWidth]) / $dbu}]
  set pin_depth [expr {4 * $track}]
  if {$edge in {bottom top}} {
    set low [expr {double([$core xMin]) / $dbu}]
    set high [expr {double([$core xMax]) / $dbu}]
  } else {
    set low [expr {double([$core yMin]) / $dbu}]
    set high [expr {double([$core yMax]) / $dbu}]
  }
  set span [expr {[dict get $pin_span $edge] * ($high - $low)}]
  set pitch_tracks [expr {int(floor($span / [llength $ordered] / $track))}]
  if {$pitch_tracks < $pin_min_pitch_tracks} {
    error "$edge edge: [llength $ordered] pins need [expr {[llength $ordered] * $pin_min_pitch_tracks * $track}] um, span is $span um"
  }
  set pitch [expr {$pitch_tracks * $track}]
  set start [expr {($low + $high) / 2 - $pitch * ([llength $ordered] - 1) / 2.0}]
  set grid [$block findTrackGrid $layer]
  if {$edge in {bottom top}} {
    set first_track [expr {double([lindex [$grid getGridX] 0]) / $dbu}]
  } else {
    set first_track [expr {double([lindex [$grid getGridY] 0]) / $dbu}]
  }
  set start [expr {$first_track + round(($start - $first_track) / $track) * $track}]
  puts [format "pins: %d on the %s edge, %s, pitch %.3f um from %.3f" [llength $ordered] $edge $layer_name $pitch $start]

  set index 0
  foreach name $ordered {
    set along [expr {$start + $index * $pitch}]
    switch $edge {
      bottom { set location [list $along [expr {double([$die yMin]) / $dbu + $pin_depth / 2}]] }
      top { set location [list $along [expr {double([$die yMax]) / $dbu - $pin_depth / 2}]] }
      left { set location [list [expr {double([$die xMin]) / $dbu + $pin_depth / 2}] $along] }
      right { set location [list [expr {double([$die xMax]) / $dbu - $pin_depth / 2}] $along] }
    }
    if {$edge in {bottom top}} {
      set size [list $pin_width $pin_depth]
    } else {
      set size [list $pin_depth $pin_width]
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size
    incr index
  }
}

# EVERY PORT PLACED
dict for {group names} $ports_by_group {
  if {$group ni $placed_groups} {
    error "port group $group has no edge in pin_groups"
  }
}
