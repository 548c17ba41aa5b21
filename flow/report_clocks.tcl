source flow/settings/asap7.tcl

set level $::env(LEVEL)
set corner $::env(CORNER)
set design [dict get {partition decoder_partition top staircase_decoder} $level]
set tag [dict get {slow SS typical TT fast FF} $corner]
set partition decoder_partition
set build_root [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
# The release's constraints (release 1.3 has its own folder)
set constraints_dir [expr {[info exists ::env(CONSTRAINTS_DIR)] ? $::env(CONSTRAINTS_DIR) : "constraints"}]
set final_dir $build_root/$design/final

# LIBRARIES AND DATABASE
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat [string map [list _SS_ _${tag}_] $corner_libs] $macro_libs] {
  read_liberty $lib
}
if {$level eq "top"} {
  read_lef $build_root/$partition/final/$partition.lef
  read_liberty $build_root/$partition/final/${partition}_$corner.lib
}
read_db $final_dir/$design.odb
read_spef $final_dir/${design}_$corner.spef

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc constraints/drivers.sdc
read_sdc $constraints_dir/$design.func.sdc
set_propagated_clock [all_clocks]

# CLOCK TREES
# Each tree is walked from its source port through every cell that passes
# the clock on (buffers, inverters, clock gates). The loads met on the way
# are the tree's pins. Registers are its sinks, while the clock pins of
# macros and partitions are reported apart, as the sign-off measure leaves
# them out of the insertion delay.
set failures {}
set measured 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set head "($name ^) r "
  set tree_pins {}
  set sinks {}
  set macro_pins {}
  set nets [get_nets -of_objects [get_ports $name]]
  set seen_nets {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set net_name [get_full_name $net]
    if {[dict exists $seen_nets $net_name]} continue
    dict set seen_nets $net_name 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      lappend tree_pins $pin
      # The timer's is_macro is 0 for the SRAMs, so the database decides.
      set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
      if {[$master isBlock]} {
        lappend macro_pins $pin
        continue
      }
      if {[get_property $pin is_register_clock]} {
        lappend sinks $pin
        continue
      }
      foreach out [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
        if {[sta::is_clock $out]} {
          lappend nets {*}[get_nets -quiet -of_objects $out]
        }
      }
    }
  }

  # INSERTION DELAY
  # The arrival at a sink is taken midway between its early and late values.
  set rise [lindex [$clock waveform] 0]
  set arrivals {}
  set macro_arrivals {}
  set macro_figures [dict create]
  foreach pin [concat $sinks $macro_pins] {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      lappend failures "$name: no arrival at [get_full_name $pin]"
      continue
    }
    set arrival [expr {($early + $late) / 2.0 - $rise}]
    if {$pin in $macro_pins} {
      lappend macro_arrivals $arrival
      dict set macro_figures [get_full_name $pin] $arrival
    } else {
      lappend arrivals $arrival
    }
  }

  # CLOCK PIN SLEW
  set worst_slew ""
  set worst_pin ""
  foreach pin $tree_pins {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      lappend failures "$name: no slew at [get_full_name $pin]"
      continue
    }
    if {[dict exists $macro_figures [get_full_name $pin]]} {
      dict lappend macro_figures [get_full_name $pin] $slew
    }
    if {$worst_slew eq "" || $slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }

  if {[llength $arrivals] == 0 || $worst_slew eq ""} {
    lappend failures "$name: [llength $sinks] sinks and [llength $tree_pins] tree pins found, nothing measured"
    continue
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "clocks %s %s %s: sinks %d insertion min/mean/max %.1f/%.1f/%.1f ps skew %.1f ps worst clock-pin slew %.1f ps" \
    $level $corner $name [llength $arrivals] $low $mean $high [expr {$high - $low}] $worst_slew]
  puts [format "clocks %s %s %s: %d tree pins, worst slew at %s" $level $corner $name [llength $tree_pins] $worst_pin]
  if {[llength $macro_arrivals] > 0} {
    puts [format "clocks %s %s %s: %d macro clock pins, arrival min/max %.1f/%.1f ps" $level $corner $name \
      [llength $macro_arrivals] [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals]]
  }
  dict for {pin figures} $macro_figures {
    if {[llength $figures] != 2} {
      continue
    }
    lassign $figures arrival slew
    puts [format "clocks %s %s %s: macro clock pin %s arrival %.1f ps slew %.1f ps" $level $corner $name $pin $arrival $slew]
  }

  # GATED MACRO CLOCKS
  # A gated SRAM clock is traced back to its gate through the tree buffer
  # beside the macro. The gate's enable must meet setup, and the macro's
  # inputs hold, with the gate's delay in the macro's clock.
  foreach pin $macro_pins {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set enable ""
    for {set depth 0} {$depth < 4 && [llength $driver] == 1} {incr depth} {
      set cell [get_cells -of_objects $driver]
      set enable [get_pins -quiet -of_objects $cell -filter "lib_pin_name == ENA"]
      if {[llength $enable] == 1} {
        break
      }
      set input [get_pins -quiet -of_objects $cell -filter "direction == input"]
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
    }
    if {[llength $enable] != 1} {
      continue
    }
    set macro [get_cells -of_objects $pin]
    set hold ""
    foreach data [get_pins -of_objects $macro -filter "direction == input"] {
      if {[sta::is_clock $data]} {
        continue
      }
      set slack [get_property $data slack_min]
      if {$slack ne "" && $slack < 1e6 && ($hold eq "" || $slack < $hold)} {
        set hold $slack
      }
    }
    set setup [get_property $enable slack_max]
    if {$setup eq "" || $hold eq ""} {
      lappend failures "$name: no slack at [get_full_name $enable] or the inputs of [get_full_name $macro]"
      continue
    }
    puts [format "clocks %s %s %s: gated macro clock %s, setup at %s %.1f ps, hold at the macro inputs %.1f ps" \
      $level $corner $name [get_full_name $pin] [get_full_name $enable] $setup $hold]
  }
  incr measured
}

if {$measured == 0} {
  lappend failures "no clock measured"
}
if {[llength $failures] > 0} {
  puts [join [lrange $failures 0 19] \n]
  puts "clocks $level $corner: FAIL, [llength $failures] figure(s) could not be read"
  exit 1
}
