# KIT
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set vt_flavors {R L SL}
set cell_lefs {}
foreach flavor $vt_flavors {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
set macro_lefs [list $lef_dir/fakeram_256x64.lef $lef_dir/fakeregfile_128x64.lef]

# LIBERTY, SLOW CORNER
set corner_libs {}
foreach flavor $vt_flavors {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend corner_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${flavor}VT_SS_nldm_2*.lib*]
  }
}
set macro_libs [list $lib_dir/fakeram_256x64.lib $lib_dir/fakeregfile_128x64.lib]

# SITES, TRACKS AND WIRES
set site asap7sc7p5t
set row_height 0.27
set tracks_tcl $platform_dir/openRoad/make_tracks.tcl
set rc_tcl $platform_dir/setRC.tcl
set clock_wire_layer M5

# Placement grid for macros: x on sites and M5 tracks, y on M4 tracks.
set macro_grid_x 0.432
set macro_grid_y 0.048

# CELLS
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set tap_reach 30
# Repairs follow synthesis: no RVT, which serves only cells instantiated by name.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* *_ASAP7_75t_R}
set scan_swap {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
}
