source flow/partition/settings.tcl
source flow/common/setup.tcl

# FROZEN DATABASE AND PATCH
set eco_dir $build_dir/eco
file mkdir $eco_dir
read_db $::env(FROZEN_DIR)/$design.odb
set block [ord::get_db_block]
source $::env(ECO_PATCH)

source flow/eco/moves.tcl
eco_connect_spares $block $eco_spares
eco_move_pins $block $eco_moves

write_db $eco_dir/pins.odb
write_def $eco_dir/pins.def
