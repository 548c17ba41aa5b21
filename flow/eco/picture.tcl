source flow/partition/settings.tcl

# VIEWS AND LAYOUT
# One picture of the change's area in the start layout and one in the final
# layout, with the two changed nets highlighted.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

gui::fit
# Only the highlighted nets' wiring shows, over the cells' outlines and pins.
gui::set_display_controls {Nets/*} visible false
gui::set_display_controls {Shape Types/Routing/*} visible false
gui::set_display_controls {Instances/Physical/*} visible false
gui::set_display_controls {Misc/Instances/*} visible false

set group 0
foreach net_name $::env(PICTURE_NETS) {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "picture: no net $net_name"
  }
  gui::highlight_net $net_name $group
  incr group
}

set inst [$block findInst $::env(PICTURE_CELL)]
if {$inst eq "NULL"} {
  error "picture: no cell $::env(PICTURE_CELL)"
}
set box [$inst getBBox]
set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
set half 0.6
set path $::env(PICTURE_OUT)
file delete $path
save_image -area [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]] -width 700 $path
if {![file exists $path]} {
  error "picture: $path not written"
}
puts "picture: $path"
