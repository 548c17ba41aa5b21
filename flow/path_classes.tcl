# Worst setup slack of each path class of the partition at SS, and hold at
# the macro pins at FF, at one stage of a build. CLASS_STAGE is place, cts,
# route or final. The final stage reads the extracted parasitics; the others
# are estimated from placement. Written to $build/$design/classes.STAGE.rpt.
source flow/partition/settings.tcl
set stage $::env(CLASS_STAGE)
set timing_corners {slow fast}
source flow/common/setup.tcl
source flow/common/constraints.tcl

if {$stage eq "final"} {
  read_db $build_dir/final/$design.odb
} else {
  read_db $build_dir/$stage.odb
}
# Port budgets count from the tree's mean arrival once it is built.
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
read_constraints $driver_sdc $mode_sdc
if {$stage ne "place"} {
  set_propagated_clock [all_clocks]
}
if {$stage eq "final"} {
  foreach corner $timing_corners {
    read_spef -corner $corner $build_dir/final/${design}_$corner.spef
  }
} else {
  source $rc_tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}

# CLASSES
# Each class is a name with a start and an end pattern (regular
# expressions over instance or pin names, empty for any register), and an
# optional pattern of endpoints that it leaves to another class.
set regfile {u_syndrome_memory\..*u_macro}
set banks {u_row_store\.g_bank.*u_macro}
set classes [list \
  [list receive_to_syndrome_update cells {u_message_rx\.head.*} cells {u_syndrome_memory\.stage_b_delta.*} {}] \
  [list ribm_step cells {u_key_equation_solver\..*} cells {u_key_equation_solver\..*} {}] \
  [list chien_step cells {u_chien_forney\..*} cells {u_chien_forney\..*} {forney_|out_}] \
  [list forney_inverse cells {u_chien_forney\..*} cells {u_chien_forney\.forney_inverse.*} {}] \
  [list forney_product cells {u_chien_forney\..*} cells {u_chien_forney\.out_values.*} {}] \
  [list syndrome_read_modify_write any {} pins "$regfile/wdata_in.*" {}] \
  [list syndrome_memory_read cells $regfile cells {.*} {}] \
  [list row_store_bank_inputs any {} pins "$banks/(addr_in|wd_in|we_in|ce_in).*" {}] \
  [list ingest_syndrome any {} cells {u_syndrome_engine\.row_syndrome.*} {}] \
  [list sram_gate_enables any {} pins {(u_row_store\.g_bank.*|u_syndrome_memory\..*)u_icg/ENA} {}] \
  [list input_ports ports {.*} any {} {}] \
  [list output_ports any {} ports {.*} {}] \
]

proc class_objects {kind pattern} {
  switch $kind {
    cells { return [get_cells -quiet -regexp $pattern] }
    pins { return [get_pins -quiet -regexp $pattern] }
    ports {
      set ports {}
      foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
        if {[regexp "^$pattern\$" [get_full_name $port]]} {
          lappend ports $port
        }
      }
      return $ports
    }
  }
}

set report [open $build_dir/classes.$stage.rpt w]
set failures 0
foreach class $classes {
  lassign $class name from_kind from_pattern to_kind to_pattern exclude
  set options [list -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 -sort_by_slack]
  foreach {flag kind pattern} [list -from $from_kind $from_pattern -to $to_kind $to_pattern] {
    if {$kind eq "any"} {
      continue
    }
    set objects [class_objects $kind $pattern]
    if {[llength $objects] == 0} {
      puts "classes: FAIL $name: nothing matches $pattern"
      incr failures
      continue
    }
    lappend options $flag $objects
  }
  set worst ""
  foreach path [find_timing_paths {*}$options] {
    set endpoint [get_full_name [get_property $path endpoint]]
    if {$exclude ne "" && [regexp $exclude $endpoint]} {
      continue
    }
    set worst $path
    break
  }
  if {$worst eq ""} {
    puts "classes: FAIL $name: no timed path"
    incr failures
    continue
  }
  set line [format "%-28s setup SS %7.1f ps  %s -> %s" $name [get_property $worst slack] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
  puts "classes: $line"
  puts $report $line
}

# EACH SRAM CLOCK GATE'S ENABLE
foreach pin [get_pins -quiet -regexp {(u_row_store\.g_bank.*|u_syndrome_memory\..*)u_icg/ENA}] {
  set worst [lindex [find_timing_paths -path_delay max -scenes slow -to $pin -sort_by_slack] 0]
  if {$worst eq ""} {
    puts "classes: FAIL [get_full_name $pin]: no timed path"
    incr failures
    continue
  }
  set line [format "%-28s setup SS %7.1f ps  %s -> %s" gate_enable [get_property $worst slack] \
    [get_full_name [get_property $worst startpoint]] [get_full_name $pin]]
  puts "classes: $line"
  puts $report $line
}

# HOLD AT THE MACRO PINS
set macro_inputs [get_pins -quiet -regexp "($regfile|$banks)/.*_in.*"]
set worst [lindex [find_timing_paths -path_delay min -scenes fast -to $macro_inputs -sort_by_slack] 0]
if {$worst eq ""} {
  puts "classes: FAIL macro pin hold: no timed path"
  incr failures
} else {
  set line [format "%-28s hold FF  %7.1f ps  %s -> %s" macro_pin_hold [get_property $worst slack] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
  puts "classes: $line"
  puts $report $line
}
close $report
if {$failures > 0} {
  error "classes: $failures class(es) without a result"
}
