# The top's stream ports and spine at one corner of the routed top, on the
# partitions' final views: setup at SS or hold at FF of each class, and the
# spread of the clock at the stream ports' registers against the tree's mean.
# CLASS_CORNER is slow or fast.
source flow/top/settings.tcl
set corner $::env(CLASS_CORNER)
set timing_corners [list $corner]
set placed_blocks $hard_blocks
set hard_blocks {}
source flow/common/setup.tcl
foreach hard_block $placed_blocks {
  read_liberty -corner $corner $build_root/$hard_block/final/${hard_block}_$corner.lib
}
source flow/common/constraints.tcl
read_db $build_dir/final/$design.odb
set ::clock_tree_built 1
read_sdc $driver_sdc
read_sdc $mode_sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/final/${design}_$corner.spef

set check [dict get {slow max fast min} $corner]
set check_name [dict get {slow "setup SS" fast "hold FF"} $corner]
set stream_inputs [get_ports {in_valid in_start in_data*}]
set stream_outputs [get_ports {out_valid out_start out_data*}]
set partitions [get_cells -filter "ref_name == decoder_partition"]
set partition_inputs [get_pins -of_objects $partitions -filter "direction == input"]
set partition_outputs [get_pins -of_objects $partitions -filter "direction == output"]

# CLASSES
set failures 0
foreach {name options} [list \
  in_ports [list -from $stream_inputs] \
  out_ports [list -to $stream_outputs] \
  spine_into_partitions [list -to $partition_inputs] \
  spine_from_partitions [list -from $partition_outputs] \
  any [list] \
] {
  set worst [lindex [find_timing_paths -path_delay $check -scenes $corner -sort_by_slack {*}$options] 0]
  if {$worst eq ""} {
    puts "classes: FAIL $name: no timed path"
    incr failures
    continue
  }
  puts [format "classes: %-22s %s %7.1f ps  %s -> %s" $name $check_name [get_property $worst slack] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}

# STREAM PORT REGISTERS
# The registers next to the stream ports, and their clock arrival against
# the mean of every register of clk.
proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}
set port_clock_pins {}
foreach register [concat [get_fanout -from $stream_inputs -endpoints_only -only_cells] \
                         [get_fanin -to $stream_outputs -startpoints_only -only_cells]] {
  foreach pin [get_pins -quiet -of_objects $register -filter "is_register_clock == 1"] {
    lappend port_clock_pins $pin
  }
}
set all_arrivals {}
foreach pin [get_pins -hierarchical * -filter "is_register_clock == 1"] {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "decoder_partition"} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {[lsearch -exact [lmap clock $clocks {get_name $clock}] clk] < 0} {
    continue
  }
  lappend all_arrivals [clock_arrival $pin]
}
set mean [expr {[tcl::mathop::+ {*}$all_arrivals] / [llength $all_arrivals]}]
set port_arrivals [lmap pin $port_clock_pins {clock_arrival $pin}]
if {[llength $port_arrivals] == 0} {
  puts "classes: FAIL no stream port register found"
  incr failures
} else {
  set low [tcl::mathfunc::min {*}$port_arrivals]
  set high [tcl::mathfunc::max {*}$port_arrivals]
  puts [format "classes: stream port registers %d, clock arrival %.1f to %.1f ps against a mean of %.1f ps over %d registers (spread %.1f ps, largest offset %.1f ps)" \
    [llength $port_arrivals] $low $high $mean [llength $all_arrivals] [expr {$high - $low}] \
    [expr {max($high - $mean, $mean - $low)}]]
}
if {$failures > 0} {
  error "classes: $failures class(es) without a result"
}
