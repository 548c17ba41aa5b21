source flow/top/settings.tcl
set timing_corners $repair_corners
set stage_in place
source flow/top/open.tcl
source flow/common/corner_timing.tcl
time_scan_inputs

# PORT BUFFERS
# buffer_ports leaves out the ports held constant by case analysis, so the
# test inputs get theirs one at a time.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach port [get_ports -filter "direction == input"] {
  if {[get_full_name $port] in $clock_ports} {
    continue
  }
  set net [get_nets -of_objects $port]
  set logic 0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {![get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_buffer]} {
      set logic 1
    }
  }
  if {$logic} {
    insert_buffer -buffer_cell $port_buffer -net $net -buffer_name port_buffer -net_name port_net
  }
}
global_connect
detailed_placement -max_displacement $detail_max_displacement

# TREES
# The partitions' clock pins carry their inner latency in their Liberty
# (max_clock_tree_path), and the tree builder balances the spine's
# registers against it.
clock_tree_synthesis -root_buf $cts_buffer -buf_list $cts_buffer -apply_ndr $cts_ndr {*}$cts_options
global_connect

# SCAN CHAINS BY CLOCK LEAF
if {$scan_reorder} {
  source flow/common/scan_reorder.tcl
}

# CONSTRAINTS AGAINST THE BUILT TREE
set ::clock_tree_built 1
read_constraints $driver_sdc $mode_sdc
set_propagated_clock [all_clocks]
time_scan_inputs
estimate_parasitics -placement
report_corner_timing $build_dir/cts.pre_repair.rpt

# REPAIR AT BOTH CORNERS
# The kit's delay cells are barred for synthesis with the other weak cells,
# and are freed here for hold repair alone.
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
set_dont_use $dont_use
detailed_placement -max_displacement $detail_max_displacement
check_placement -verbose -report_file_name $build_dir/cts.placement.rpt

# SCAN ENABLE TREE
# Both modes hold scan_en constant, so no timing check looks at its tree.
# Every load must hang on buffers alone.
set block [ord::get_db_block]
set nets [list [list [[$block findBTerm $scan_enable] getNet] 0]]
set sinks 0
set buffers 0
set depth 0
set widest 0
while {[llength $nets] > 0} {
  set nets [lassign $nets next]
  lassign $next net level
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[get_property [lindex [get_lib_cells [$master getName]] 0] is_buffer]} {
      incr buffers
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend nets [list [$output getNet] [expr {$level + 1}]]
        }
      }
    } elseif {[[$iterm getMTerm] getName] in [list SE $scan_enable]} {
      incr sinks
      set depth [expr {max($depth, $level)}]
    } else {
      error "scan enable: [$inst getName]/[[$iterm getMTerm] getName] ([$master getName]) lies in its tree"
    }
  }
  set widest [expr {max($widest, $loads)}]
}
puts "scan enable: $sinks loads behind $buffers buffers, $depth levels, fanout up to $widest"

set stage_out cts
source flow/common/save.tcl

# REPORTS
estimate_parasitics -placement
report_corner_timing $build_dir/cts.timing.rpt
report_cts -out_file $build_dir/cts.tree.rpt
tee -file $build_dir/cts.timing.rpt -append -quiet {report_clock_skew -setup -include_internal_latency}
tee -file $build_dir/cts.timing.rpt -append -quiet {report_clock_skew -hold -include_internal_latency}
tee -file $build_dir/cts.timing.rpt -append -quiet {report_clock_latency -include_internal_latency}
