set level $::env(LEVEL)
set stage $::env(STAGE)
source flow/$level/settings.tcl

set build_root build
if {[info exists ::env(BUILD_DIR)]} {
  set build_root $::env(BUILD_DIR)
}
set build_dir $build_root/$design

# VIEWS AND LAYOUT
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach hard_block $hard_blocks {
  read_lef $build_root/$hard_block/$hard_block.lef
}
read_def $build_dir/$stage.def

# PICTURES, ABOUT 1600 PIXELS WIDE UNLESS PIXELS SAYS OTHERWISE
set pixels 1600
if {[info exists ::env(PIXELS)]} {
  set pixels $::env(PIXELS)
}
set block [ord::get_db_block]
set width_um [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron]}]
set resolution [expr {$width_um / double($pixels)}]
save_image -resolution $resolution $build_dir/$stage.png
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build_dir/$stage.cells.png
if {[info exists ::env(PICTURE_OUT)]} {
  save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(PICTURE_OUT)
}
puts "picture: $build_dir/$stage.png and $stage.cells.png"
