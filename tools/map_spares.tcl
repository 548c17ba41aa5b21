# Maps one cone, written as assignments, onto the given cells alone.
set options [dict create -libs {} -cells {} -cone {} -out {}]
foreach {key value} $argv {
  if {$key ni {-libs -cells -cone -out}} {
    error "map_spares.tcl: unknown option $key"
  }
  dict set options $key $value
}
foreach key {-libs -cells -cone -out} {
  if {[dict get $options $key] eq ""} { error "map_spares.tcl: $key is required" }
}

set_thread_count 1
foreach lib [dict get $options -libs] {
  read_liberty $lib
}
set_dont_use *
unset_dont_use [dict get $options -cells]
read_rtl -top eco_cone [dict get $options -cone]

# No clock: the cone is built for area, as few spares as the cells allow.
synthesize
write_netlist [dict get $options -out]
