source flow/top/settings.tcl
set timing_corners $report_corners
set ::clock_tree_built 1
set stage_in route
source flow/top/open.tcl
source flow/common/corner_timing.tcl
time_scan_inputs

# FILL
filler_placement $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# HAND-OFF DATABASE
# Written ahead of extraction, which drops the router's patches.
set final_dir $build_dir/final
file mkdir $final_dir
write_db $final_dir/$design.odb
write_def $final_dir/$design.def
write_verilog -remove_cells $fill_cells $final_dir/$design.v
write_sdc -no_timestamp $final_dir/$design.sdc

# PARASITICS AND TIMING
extract_corners $final_dir/$design
report_corner_timing $final_dir/$design.timing.rpt
tee -file $final_dir/$design.timing.rpt -append -quiet {report_clock_skew -setup -include_internal_latency}
tee -file $final_dir/$design.timing.rpt -append -quiet {report_clock_skew -hold -include_internal_latency}
tee -file $final_dir/$design.timing.rpt -append -quiet {report_clock_latency -include_internal_latency}
tee -file $final_dir/$design.area.rpt -quiet {report_design_area}

# SUPPLY DROP
# The partitions' timing views carry no power, so this drop counts the
# spine's own cells alone. Sign-off adds each partition's power.
dict for {layer resistance} $strap_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
file delete $final_dir/$design.ir.rpt
foreach net_name {VDD VSS} {
  tee -file $final_dir/$design.ir.rpt -append [list analyze_power_grid -net $net_name -corner typical]
}

set stage_out final
source flow/common/checks.tcl

set setup_slack [worst_corner_slack max]
set hold_slack [worst_corner_slack min]
if {$setup_slack < 0 || $hold_slack < 0} {
  error [format "final: setup %.1f ps, hold %.1f ps over the corners" $setup_slack $hold_slack]
}
