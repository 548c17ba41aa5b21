# Flat timing of the whole decoder: the top's and the partitions' routed
# netlists with their extracted parasitics, one corner and mode a session.
# FLAT_CORNER is slow or fast, FLAT_MODE func or shift. The run fails on a
# negative setup or hold slack and on any net left without parasitics.
source flow/settings/asap7.tcl

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set tag [dict get {slow SS fast FF} $corner]
set top staircase_decoder
set partition decoder_partition
set build_root [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
# The release's constraints (release 1.3 has its own folder)
set constraints_dir [expr {[info exists ::env(CONSTRAINTS_DIR)] ? $::env(CONSTRAINTS_DIR) : "constraints"}]
set top_final $build_root/$top/final
set partition_final $build_root/$partition/final
set report_dir $build_root/flat/$mode.$corner
if {[info exists ::env(FLAT_PARTITION_FINAL)]} {
  set partition_final $::env(FLAT_PARTITION_FINAL)
  set report_dir $::env(FLAT_REPORT_DIR)/$mode.$corner
}
if {[info exists ::env(FLAT_TOP_FINAL)]} {
  set top_final $::env(FLAT_TOP_FINAL)
}
file mkdir $report_dir

# LIBRARIES
foreach lib [concat [string map [list _SS_ _${tag}_] $corner_libs] $macro_libs] {
  read_liberty $lib
}

# NETLISTS
read_verilog $partition_final/$partition.v
read_verilog $top_final/$top.v
link_design $top

# PARASITICS
read_spef $top_final/${top}_$corner.spef
foreach instance [get_cells -filter "ref_name == $partition"] {
  read_spef -path [get_full_name $instance] $partition_final/${partition}_$corner.spef
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc constraints/drivers.sdc
read_sdc $constraints_dir/$top.$mode.sdc
set_propagated_clock [all_clocks]

# ANNOTATION
# A driver whose net has no load (the unused carry output of a full adder,
# say) has no wire to extract and no timing; every other driver must be
# annotated.
set annotation_report $report_dir/annotation.rpt
report_parasitic_annotation -report_unannotated > $annotation_report
set unannotated 0
set unloaded 0
set annotation_read 0
set unloaded_kinds [dict create]
set annotation [open $annotation_report]
while {[gets $annotation line] >= 0} {
  if {[regexp {Found\s+\d+\s+unannotated} $line]} {
    set annotation_read 1
  } elseif {[regexp {^\s+(\S+)$} $line -> pin_name]} {
    set net [get_nets -quiet -of_objects [get_pins $pin_name]]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set ports [get_ports -quiet -of_objects $net]
    if {[llength $loads] == 0 && [llength $ports] == 0} {
      incr unloaded
      set pin [get_pins $pin_name]
      set kind [get_property [get_cells -of_objects $pin] ref_name]/[get_property $pin lib_pin_name]
      dict incr unloaded_kinds $kind
    } else {
      incr unannotated
    }
  }
}
close $annotation

# Drivers without a load, counted by library cell and pin.
set unloaded_report [open $report_dir/unloaded.rpt w]
foreach kind [lsort [dict keys $unloaded_kinds]] {
  puts $unloaded_report [format "%7d %s" [dict get $unloaded_kinds $kind] $kind]
}
close $unloaded_report

# SLACK
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report_dir/hold.rpt
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
# The timer returns seconds.
set setup_ps [format %.1f [expr {$setup * 1e12}]]
set hold_ps [format %.1f [expr {$hold * 1e12}]]
puts "flat $mode $corner: setup $setup_ps ps, hold $hold_ps ps, unannotated drivers $unannotated (and $unloaded with no load)"
dict for {kind count} $unloaded_kinds {
  puts "flat $mode $corner: no load on $count $kind"
}

set failures {}
if {!$annotation_read} {
  lappend failures "the annotation report has no count of unannotated nets"
}
if {$unannotated > 0} {
  lappend failures "$unannotated loaded drivers without parasitics"
}
if {$setup < 0} {
  lappend failures "negative setup slack"
}
if {$hold < 0} {
  lappend failures "negative hold slack"
}
if {[llength $failures] > 0} {
  puts "flat $mode $corner: FAIL: [join $failures {; }]"
  exit 1
}
puts "flat $mode $corner: pass"
