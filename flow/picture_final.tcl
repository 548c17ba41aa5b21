set level $::env(LEVEL)
source flow/$level/settings.tcl

set build_root build
if {[info exists ::env(BUILD_DIR)]} {
  set build_root $::env(BUILD_DIR)
}
set picture_dir doc/images
if {[info exists ::env(PICTURE_DIR)]} {
  set picture_dir $::env(PICTURE_DIR)
}

# VIEWS AND LAYOUT
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach hard_block $hard_blocks {
  read_lef $build_root/$hard_block/final/$hard_block.lef
}
read_def $build_root/$design/final/$design.def

# FRAME
# The margin around the die holds the pin markers and their labels.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] dx]) / $dbu}]
set die_height [expr {double([[$block getDieArea] dy]) / $dbu}]
set margin [expr {0.06 * $die_width}]
set area [list -$margin -$margin [expr {$die_width + $margin}] [expr {$die_height + $margin}]]
set pixels [dict get {partition 760 top 1000} $level]   ;# the partition's cells make a large PNG
set micron_per_pixel [expr {($die_width + 2 * $margin) / $pixels}]
set font_size 13

proc micron {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# The gui only warns when it cannot write an image.
proc save_picture {path} {
  global area pixels
  file delete $path
  save_image -area $area -width $pixels $path
  if {![file exists $path]} {
    error "picture: $path not written"
  }
  puts "picture: $path"
}

# Lines of one label, stacked about y.
proc add_label_lines {x y color lines {anchor center}} {
  global font_size micron_per_pixel
  set pitch [expr {1.5 * $font_size * $micron_per_pixel}]
  set y [expr {$y + ([llength $lines] - 1) * $pitch / 2}]
  foreach line $lines {
    add_label -position [list $x $y] -anchor $anchor -color $color -size $font_size $line
    set y [expr {$y - $pitch}]
  }
}

# MACROS
# In the gui, save_image fails until the view has been fitted once.
gui::fit
set band_top $die_height
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  set x [micron [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [micron [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$level eq "top"} {
    regexp {([0-9]+)$} $name -> index
    set lines [list "partition $index" "($name)"]
    if {[$inst getOrient] eq "R0"} {
      gui::highlight_inst $name 0
    } else {
      gui::highlight_inst $name 2
      lappend lines mirrored
    }
    add_label_lines $x $y black $lines
  } elseif {$master eq $row_store_master} {
    regexp {g_bank\\?\[([0-9]+)} $name -> bank
    gui::highlight_inst $name 0
    add_label_lines $x $y black [list "row store" "bank $bank"]
    set band_top [expr {min($band_top, [micron [$box yMin]] - [lindex $macro_halo 1])}]
  } elseif {$master eq $syndrome_master} {
    gui::highlight_inst $name 4
    set x [expr {[micron [$box xMax]] + [lindex $macro_halo 0] + 1}]
    add_label_lines $x $y black {syndrome memory} {left center}
  }
  puts [format "picture: %-40s %-20s %8.3f %8.3f %8.3f %8.3f" $name $master \
    [micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] [micron [$box yMax]]]
}

# REGIONS AND PINS
if {$level eq "partition"} {
  add_label_lines [expr {$die_width / 2}] [expr {0.8 * $die_height}] black {"standard cells"}
  add_label_lines [expr {$die_width / 5}] [expr {$band_top / 2}] black {"pin band"}
  add_label_lines [expr {$die_width / 2}] [expr {-0.7 * $margin}] white {"signal pins, M5"}
} else {
  add_label_lines [expr {$die_width / 2}] [expr {$die_height / 2}] black {"spine (top logic)"}
  foreach x [list [expr {-$margin / 2}] [expr {$die_width + $margin / 2}]] {
    add_label_lines $x [expr {0.7 * $die_height}] white {pins M4}
  }
}

# LAYOUT
# Supply wires are hidden. The partition hides its signal wires as well, so
# that its cells show, but keeps the signal nets on for their pin markers.
# At the top's scale the gui draws no standard cells, so the top keeps its
# signal wires, which mark the spine.
foreach control {Nets/Power Nets/Ground Misc/Instances/Names Misc/Instances/Pins} {
  gui::set_display_controls $control visible false
}
if {$level eq "partition"} {
  gui::set_display_controls {Shape Types/Routing/*} visible false
}
save_picture $picture_dir/${level}_macros.png

# PLACEMENT DENSITY
# Cell area over bins of ten rows, with fill cells left out and macros full.
# The frame widens to the east for the colour scale.
if {$level eq "partition"} {
  set scale_width [expr {3 * $margin}]
  lset area 2 [expr {[lindex $area 2] + $scale_width}]
  set pixels [expr {round($pixels + $scale_width / $micron_per_pixel)}]
  gui::clear_highlights -1
  gui::set_display_controls {Instances/StdCells/*} visible false
  gui::set_display_controls {Instances/Physical/*} visible false
  set bin [expr {10 * $row_height}]
  gui::set_heatmap Placement GridX $bin
  gui::set_heatmap Placement GridY $bin
  gui::set_heatmap Placement Filler 0
  gui::set_heatmap Placement ShowLegend 1
  gui::set_heatmap Placement rebuild
  gui::set_display_controls {Heat Maps/Placement Density} visible true
  save_picture $picture_dir/${level}_density.png
}
