set_thread_count 8

# RUN FOLDER AND INPUTS
set build_root build
if {[info exists ::env(BUILD_DIR)]} {
  set build_root $::env(BUILD_DIR)
}
set build_dir $build_root/$design
file mkdir $build_dir
if {[info exists ::env(SDC)]} {
  set mode_sdc $::env(SDC)
}

# TOOL OPTIONS
# Options that only the chosen tools take are kept with the tools, in the file
# that PNR_OPTIONS names. Without it the steps run with their common options.
set cts_options {}
set hold_repair_options {}
if {[info exists ::env(PNR_OPTIONS)]} {
  source $::env(PNR_OPTIONS)
}

# LIBRARIES
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
if {[info exists timing_corners]} {
  source flow/common/corners.tcl
} else {
  foreach lib [concat $corner_libs $macro_libs] {
    read_liberty $lib
  }
}

# HARDENED BLOCKS, FROM THEIR OWN RUNS
foreach hard_block $hard_blocks {
  read_lef $build_root/$hard_block/$hard_block.lef
  read_liberty $build_root/$hard_block/${hard_block}_ss.lib
}
