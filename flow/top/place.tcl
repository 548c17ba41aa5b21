source flow/top/settings.tcl
set stage_in scan
source flow/common/open.tcl

# FIRST PLACEMENT, THEN CHAINS BY LOCATION
global_placement -timing_driven -routability_driven -density $place_density
source flow/common/scan_stitch.tcl

# A partition's last chain output drives the top's first flop of its chain
# and keeps the net that the RTL gave the scan output port. That name would
# read as a second driver of the port in the written netlist.
set block [ord::get_db_block]
foreach port [$block getBTerms] {
  set inner [$block findNet [$port getName]]
  if {$inner ne "NULL" && $inner ne [$port getNet]
      && [regexp {^(.*)\[([0-9]+)\]$} [$port getName] -> base index] && $base eq $scan_out_port} {
    $inner rename "partition_${scan_out_port}_$index"
    puts "scan: net [$port getName] renamed partition_${scan_out_port}_$index"
  }
}

# REPAIR AND LEGALIZE
estimate_parasitics -placement
repair_design
detailed_placement -max_displacement $detail_max_displacement

set stage_out place
source flow/common/save.tcl

source flow/common/timing.tcl
source flow/common/checks.tcl
