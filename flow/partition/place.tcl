source flow/partition/settings.tcl
set stage_in scan
source flow/common/open.tcl

# FIRST PLACEMENT, THEN CHAINS BY LOCATION
global_placement -timing_driven -routability_driven -density $place_density
source flow/common/scan_stitch.tcl

# REPAIR AND LEGALIZE
estimate_parasitics -placement
repair_design
detailed_placement -max_displacement $detail_max_displacement

set stage_out place
source flow/common/save.tcl

source flow/common/timing.tcl
source flow/common/checks.tcl
