source flow/settings/asap7.tcl

set handoff $::env(HANDOFF_DIR)
set level $::env(SDC_LEVEL)
set mode $::env(SDC_MODE)
set corner $::env(SDC_CORNER)
set design [dict get {partition decoder_partition top staircase_decoder} $level]
set sdc $handoff/$level/${design}_$corner.$mode.sdc
set label "handoff-load $level $mode $corner"

proc fail {reason} {
  global label
  puts "$label: FAIL: $reason"
  exit 1
}

# KIT LIBERTY
# The cells and SRAMs of this corner are the kit's own. Everything else
# comes from the hand-off folder.
set tag [dict get {slow SS typical TT fast FF} $corner]
foreach lib [concat [string map [list _SS_ _${tag}_] $corner_libs] $macro_libs] {
  read_liberty $lib
}

# HAND-OFF NETLIST AND PARASITICS
foreach file [list $handoff/$level/$design.v $handoff/$level/${design}_$corner.spef $sdc] {
  if {![file isfile $file]} {
    fail "$file is missing"
  }
}
if {$level eq "top"} {
  set partition_view $handoff/partition/decoder_partition_$corner.lib
  if {![file isfile $partition_view]} {
    fail "$partition_view is missing"
  }
  read_liberty $partition_view
}
read_verilog $handoff/$level/$design.v
link_design $design
read_spef $handoff/$level/${design}_$corner.spef

# SELF-CONTAINED
set stream [open $sdc]
set text [read $stream]
close $stream
set line_number 0
foreach line [split $text \n] {
  incr line_number
  if {![string match #* [string trim $line]] && [regexp {(^|[\[;\{])\s*source\s} $line]} {
    fail "$sdc line $line_number reads another file: $line"
  }
}

# CONSTRAINTS
# Every warning fails, among them a name that matches nothing. An unknown
# command or a file that cannot be opened ends read_sdc with an error.
sta::redirect_string_begin
set code [catch {read_sdc $sdc} message]
set log [sta::redirect_string_end]
if {$code != 0} {
  fail $message
}
set problems [regexp -all -inline -line {^.*(?:Warning|Error).*$} $log]
if {[llength $problems] > 0} {
  foreach problem $problems {
    puts "$label: $problem"
  }
  fail "[llength $problems] warning(s) while reading $sdc"
}
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {[llength $clocks] == 0} {
  fail "$sdc defines no clock"
}

set setup [expr {1e12 * [sta::worst_slack_cmd max]}]
set hold [expr {1e12 * [sta::worst_slack_cmd min]}]
puts [format "%s: %s read cleanly, clocks %s, setup %.1f ps, hold %.1f ps" $label $sdc [join $clocks {, }] $setup $hold]
