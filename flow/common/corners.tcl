# Each corner takes the slow corner's files under its own process tag. The
# SRAM models have a single view, which is read at every corner.
define_corners {*}$timing_corners
foreach corner $timing_corners {
  set tag [dict get $corner_tags $corner]
  foreach lib [concat [string map [list _SS_ _${tag}_] $corner_libs] $macro_libs] {
    read_liberty -corner $corner $lib
  }
}
